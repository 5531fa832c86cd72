# ============================================================================
# settings.tcl : floorplan and scan targets shared by flow and check
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set target_util  [expr {[info exists ::env(GFR_UTIL)] ? $::env(GFR_UTIL) : 0.54}]
set aspect       1.3
set util_margin  0.01
set row_height   0.270
set site_width   0.054
set die_margin   2.16

# Frozen at RTL freeze: the outline that 54% and 1.3:1 give for the frozen
# netlist (24,942 um2 of cells with scan flops, 11,236 um2 of macros).  An
# experiment that sets GFR_UTIL derives its own.
set frozen_core  {295.110 227.070}

# ----------------------------------------------------------------------------
# Macro row, west to east: the instance that holds each macro, and the
# macro's orientation
# ----------------------------------------------------------------------------
set macro_row {
    u_reasm.u_buf0       MY
    u_reasm.u_buf1       R0
    u_reasm.u_buf2       MY
    u_reasm.u_buf3       R0
    u_teid.u_bucket0     MY
    u_teid.u_bucket1     R0
    u_record.u_bank0     MY
    u_record.u_bank1     R0
}
set macro_width  16.720
set macro_height 84.000
set channel      15.0
set min_channel  14.0
set macro_halo   1.08

# The one macro below a holding instance
proc find_macro {holder} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $holder.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros below $holder, one expected"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
set pin_edges {
    west  {s_axis_*}
    east  {m_axis_*}
    north {cp_data* cp_valid cp_ready reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack}
    south {pll_a_clk pll_b_clk cp_clk reg_clk scan_clk core_rst_n cp_rst_n reg_rst_n
           scan_mode scan_en scan_in* scan_out*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers   {M5}

# ----------------------------------------------------------------------------
# Scan and layers
# ----------------------------------------------------------------------------
set scan_chains      16
set top_signal_layer M7
set clock_tree_layer M6
set supply_pin_layer M9
