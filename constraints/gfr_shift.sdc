# ============================================================================
# gfr_shift.sdc : gfr constraints, scan shift (every chain on scan_clk)
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
create_clock -name pll_a   -period 853.333  [get_ports pll_a_clk]
create_clock -name pll_b   -period 1706.667 [get_ports pll_b_clk]
create_clock -name cp_clk  -period 2000     [get_ports cp_clk]
create_clock -name reg_clk -period 10000    [get_ports reg_clk]
create_clock -name scan_clk -period 10000   [get_ports scan_clk]

set_clock_uncertainty -setup 25.6  [get_clocks pll_a]
set_clock_uncertainty -setup 51.2  [get_clocks pll_b]
set_clock_uncertainty -setup 60.0  [get_clocks cp_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Shift: the scan muxes put scan_clk on the core, cp and reg trees, and
# every scan flop and stage clock gate follows scan_en.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The resets are held inactive while the chains shift, as the tester does.
set_case_analysis 1 [get_ports {core_rst_n cp_rst_n reg_rst_n}]

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_period  10000.0
set scan_arrival [at_mean_arrival scan_clk]

# Every port is timed against scan_clk while the chains shift
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid
                            cp_data[*] cp_valid reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay  {*}$scan_arrival -max [expr {0.40 * $scan_period}] $data_inputs
set_input_delay  {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Crossings
# ============================================================================
# The rate select leaves the register file on scan_clk and is synchronized
# into each PLL domain.  The switch does not run during shift, so the scan
# period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pll_a]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pll_a]
# Rate select into the pll_b leg
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pll_b]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pll_b]
# Leg a's enable seen by the register file
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks scan_clk]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks scan_clk]
# Leg b's enable seen by the register file
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks scan_clk]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks scan_clk]

# Inside the switch, each leg's enable is synchronized into the other PLL's
# domain.  One pll_a period bounds them.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# Leg b's enable seen back in the pll_a domain
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
