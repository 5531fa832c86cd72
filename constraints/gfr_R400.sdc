# ============================================================================
# gfr_R400.sdc : gfr constraints, R400 mode (core on pll_a)
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
create_clock -name pll_a   -period 853.333  [get_ports pll_a_clk]
create_clock -name pll_b   -period 1706.667 [get_ports pll_b_clk]
create_clock -name cp_clk  -period 2000     [get_ports cp_clk]
create_clock -name reg_clk -period 10000    [get_ports reg_clk]

set_clock_uncertainty -setup 25.6  [get_clocks pll_a]
set_clock_uncertainty -setup 51.2  [get_clocks pll_b]
set_clock_uncertainty -setup 60.0  [get_clocks cp_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: the scan muxes pass the functional clocks and every
# scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The pll_b leg of the rate switch is off in R400.  Its gate enable is held
# low so that the core tree carries pll_a alone, while the switch's own pll_b
# flops stay timed.
set_case_analysis 0 [get_pins u_clkctl.u_leg_b.u_gate.u_icg/ENA]

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_period 853.333
set cp_period   2000.0
set reg_period  10000.0
set core_arrival [at_mean_arrival pll_a]
set cp_arrival   [at_mean_arrival cp_clk]
set reg_arrival  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# MAC input, west edge
# ----------------------------------------------------------------------------
set mac_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_arrival -max [expr {0.40 * $core_period}] $mac_inputs
set_input_delay  {*}$core_arrival -min 0 $mac_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Analytics output, east edge
# ----------------------------------------------------------------------------
set analytics_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $analytics_outputs
set_output_delay {*}$core_arrival -min 0 $analytics_outputs

# ----------------------------------------------------------------------------
# Control-plane port, north edge
# ----------------------------------------------------------------------------
set cp_inputs [get_ports {cp_data[*] cp_valid}]
set_input_delay  {*}$cp_arrival -max [expr {0.50 * $cp_period}] $cp_inputs
set_input_delay  {*}$cp_arrival -min 0 $cp_inputs
set_output_delay {*}$cp_arrival -max [expr {0.50 * $cp_period}] [get_ports cp_ready]
set_output_delay {*}$cp_arrival -min 0 [get_ports cp_ready]

# ----------------------------------------------------------------------------
# Register port, north edge
# ----------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay  {*}$reg_arrival -max [expr {0.55 * $reg_period}] $reg_inputs
set_input_delay  {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max [expr {0.55 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# ----------------------------------------------------------------------------
# Resets and scan, mid-south
# ----------------------------------------------------------------------------
# Each reset comes from its own domain with that interface's budget.  The
# budget only places the arrival; the paths are bounded as asynchronous
# inputs under Crossings below.
set core_reset_budget [expr {0.40 * $core_period}]
set cp_reset_budget   [expr {0.50 * $cp_period}]
set reg_reset_budget  [expr {0.55 * $reg_period}]
set_input_delay {*}$core_arrival -max $core_reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$cp_arrival -max $cp_reset_budget [get_ports cp_rst_n]
set_input_delay {*}$cp_arrival -min 0 [get_ports cp_rst_n]
set_input_delay {*}$reg_arrival -max $reg_reset_budget [get_ports reg_rst_n]
set_input_delay {*}$reg_arrival -min 0 [get_ports reg_rst_n]

# Each scan chain links the flops of one tree (core, cp or reg), so its
# scan_in and scan_out take 40% of the period of the clock that the tree
# carries in this mode.  The clock is found by walking from the port
# through buffers to the chain's first or last flop.  In the synthesis
# netlist, before the chains are stitched, a port reaches no flop and
# takes the core clock.
proc scan_chain_clock {port fallback} {
    set output [expr {[get_property $port direction] eq "output"}]
    set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
    for {set depth 0} {$depth < 16 && [llength $pins]} {incr depth} {
        set next {}
        foreach pin $pins {
            if {[get_property $pin direction] ne [expr {$output ? "output" : "input"}]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[get_property $pin lib_pin_name] in [expr {$output ? {Q QN} : {SI}}]} {
                set clocks [get_property [get_pins $cell/CLK] clocks]
                return [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : $fallback}]
            }
            lappend next {*}[get_pins -quiet $cell/[expr {$output ? "A" : "Y"}]]
        }
        set pins {}
        foreach pin $next {
            lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]
        }
    }
    return $fallback
}
set scan_budgets [dict create pll_a [list $core_arrival $core_period] \
    cp_clk [list $cp_arrival $cp_period] reg_clk [list $reg_arrival $reg_period]]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    lassign [dict get $scan_budgets [scan_chain_clock $port pll_a]] arrival period
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$arrival -max [expr {0.40 * $period}] $port
        set_input_delay  {*}$arrival -min 0 $port
    } else {
        set_output_delay {*}$arrival -max [expr {0.40 * $period}] $port
        set_output_delay {*}$arrival -min 0 $port
    }
}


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
# Reset inputs.  Each is asynchronous to every clock: it sets its reset
# synchronizers and the switch's flops through their asynchronous pins at
# any time, and every release is synchronized again in its own domain.
# Through the synchronizers' set arcs the assertion reaches only the flops
# that each copy clears and the one register that retimes a copy for other
# logic, so none of these paths is timed against a clock edge.  Each is
# bounded instead to one core period after the port's budgeted arrival.
set_max_delay [expr {$core_reset_budget + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is meaningless for an asynchronous assertion; the setup bound stays.
set_false_path -hold -from [get_ports core_rst_n]
# cp_rst_n as core_rst_n, from its cp_clk budget
set_max_delay [expr {$cp_reset_budget + $core_period}] -ignore_clock_latency -from [get_ports cp_rst_n]
# Hold is meaningless for an asynchronous assertion; the setup bound stays.
set_false_path -hold -from [get_ports cp_rst_n]
# reg_rst_n as core_rst_n, from its reg_clk budget
set_max_delay [expr {$reg_reset_budget + $core_period}] -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold is meaningless for an asynchronous assertion; the setup bound stays.
set_false_path -hold -from [get_ports reg_rst_n]

# Event FIFO and reset flags between cp_clk and the core: gray pointers and
# synchronized levels, so one core period bounds the skew between their bits.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks cp_clk] -to [get_clocks pll_a]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks cp_clk] -to [get_clocks pll_a]
# Return direction of the event FIFO (read pointer, core reset flag)
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks cp_clk]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks cp_clk]

# Register handshake between reg_clk and the core: toggles and held data,
# sampled only after the toggle is synchronized, bounded by one core period.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pll_a]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pll_a]
# Return direction of the register handshake
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks reg_clk]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks reg_clk]

# Rate switch: the select and each leg's enable are synchronized into the
# other PLL's domain.  One pll_a period bounds them.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# Leg b's enable seen back in the pll_a domain and by the register file
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# Leg b's enable read by the register port in the reg_clk domain
set_max_delay 1706.667 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks reg_clk]
# Hold is meaningless across the asynchronous boundary; the setup bound stays.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks reg_clk]
