# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

source flow/setup.tcl
read_db $flow_db/2_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M5 and M6 run over the macros as well, so each M5 strap crosses the SRAM
# M4 rails.  M8 and M9 carry power alone and M9 holds the block's pins.
# The thin M7 straps are needed because pdngen builds no via stack from M6
# to M8 without a strap on M7 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 5.0

# The M1 and M2 rails lie on each other, and pdngen fills their overlap
# with cuts at the minimum pitch (36 nm), 5.6 of the 6.25 million V1
# shapes that the detailed router loads into every clip.  At a cut every
# 216 nm the router's first step held 29.4 GB at 20% and 30.9 GB at 30%
# without swap, against 42.7 and 43.9 GB on the same global route with the
# denser cuts (runs v1_pitch and v1_base, runs/stage_times.rst).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.216 0.216}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays on V6 and V8 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# SRAM connection
# ============================================================================
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
