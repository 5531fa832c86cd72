# ============================================================================
# gfr.toml : sign-off configuration of the gfr block
# ============================================================================

include = "signoff/gfr.limits.toml"
design  = "design.json"

# A flat block of about 185,000 cells after repair and eight macros
patience = 4

[files]
synth = "build/flow/gfr/1_synth.v"
odb   = "build/flow/gfr/final.odb"
gds   = "build/flow/gfr/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "R400"
sdc  = ["constraints/gfr_R400.sdc"]

[[mode]]
name = "R200"
sdc  = ["constraints/gfr_R200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gfr_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ============================================================================
# Structure
# ============================================================================

# Reserved TUSER bits
[[allow]]
what   = "constant_output"
names  = [
    "m_axis_tuser[58]", "m_axis_tuser[59]", "m_axis_tuser[60]", "m_axis_tuser[61]", "m_axis_tuser[62]", "m_axis_tuser[63]",
]
reason = "TUSER bits 63:58 are reserved and are always 0 (interface specification, section 4.2)"

# Ignored event and register bits
[[allow]]
what   = "unread_input"
names  = [
    "cp_data[42]", "cp_data[43]", "cp_data[44]", "cp_data[45]", "cp_data[46]", "cp_data[47]", "cp_data[48]", "cp_data[49]",
    "cp_data[50]", "cp_data[51]", "cp_data[52]", "cp_data[53]", "cp_data[54]", "cp_data[55]", "cp_data[56]", "cp_data[57]",
    "cp_data[58]", "cp_data[59]", "cp_data[60]", "cp_data[61]", "cp_data[62]", "cp_data[63]", "cp_data[64]", "cp_data[65]",
    "cp_data[66]", "cp_data[67]", "cp_data[68]", "cp_data[69]", "cp_data[70]", "cp_data[71]", "cp_data[72]", "cp_data[73]",
    "cp_data[74]", "cp_data[75]", "cp_data[76]", "cp_data[77]", "cp_data[78]", "cp_data[79]", "cp_data[80]", "cp_data[81]",
    "cp_data[82]", "cp_data[83]", "cp_data[84]", "cp_data[85]", "cp_data[86]", "cp_data[87]", "cp_data[88]", "cp_data[89]",
    "cp_data[90]", "cp_data[91]", "cp_data[92]", "cp_data[93]", "cp_data[94]", "cp_data[95]", "cp_data[96]", "cp_data[97]",
    "cp_data[98]", "cp_data[99]", "cp_data[100]", "cp_data[101]", "cp_data[102]", "cp_data[103]", "cp_data[104]", "cp_data[105]",
    "cp_data[106]", "cp_data[107]", "cp_data[108]", "cp_data[109]", "cp_data[110]", "cp_data[111]", "cp_data[112]", "cp_data[113]",
    "cp_data[114]", "cp_data[115]", "cp_data[116]", "cp_data[117]", "cp_data[118]", "cp_data[119]", "cp_data[120]", "cp_data[121]",
    "cp_data[122]", "cp_data[123]",
    "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
    "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
    "reg_addr[0]", "reg_addr[1]",
]
reason = "The event format ignores cp_data bits 123:42 (interface specification, section 6.1). The register port ignores reg_addr bits 1:0, because registers are word-aligned, and reg_wdata bits 31:16, because no writable register is wider than 16 bits (interface specification, section 1)."

# ============================================================================
# Crossings
# ============================================================================

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cp_rst_n", "reg_rst_n"]
to     = ["u_clkctl.u_core_rst.*", "u_clkctl.u_core_por.*", "u_clkctl.u_cp_rst.*", "u_clkctl.u_reg_rst.*", "u_clkctl.u_cp_rst_core.*", "u_clkctl.u_core_rst_cp.*", "u_clkctl.u_reg_rst_core.*", "u_clkctl.u_core_rst_reg.*", "u_clkctl.u_core_rst_port.*", "u_clkctl.u_reg_por.*"]
reason = "Each reset input asserts its gfr_rst_sync copies asynchronously, and each copy releases after two edges of its own clock (specification, section 6.1)."

# Rate switch power-on
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
to     = ["u_clkctl.u_leg_a.select_meta", "u_clkctl.u_leg_a.select_sync", "u_clkctl.u_leg_a.other_meta", "u_clkctl.u_leg_a.other_sync", "u_clkctl.u_leg_b.select_meta", "u_clkctl.u_leg_b.select_sync", "u_clkctl.u_leg_b.other_meta", "u_clkctl.u_leg_b.other_sync"]
reason = "The power-on reset (core_rst_n and reg_rst_n low together) clears the select and interlock synchronizers of both legs asynchronously, so that the switch returns to pll_a even with core_clk stopped. At the release every D input already equals its reset value (specification, section 5.2)."

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
to     = ["u_clkctl.u_leg_a.enable", "u_clkctl.u_leg_b.enable"]
reason = "The power-on reset forces the leg enables (en_a = 1, en_b = 0) asynchronously and without a reset synchronizer, because core_clk may be stopped when it arrives. At the release both legs hold select_sync at 0 and other_sync off, so each enable already sees its reset value on D and keeps it (specification, section 5.2)."

# Rate switch
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.rate_sel", "u_clkctl.u_leg_a.enable", "u_clkctl.u_leg_b.enable"]
to     = ["u_clkctl.u_leg_a.select_meta", "u_clkctl.u_leg_b.select_meta", "u_clkctl.u_leg_a.other_meta", "u_clkctl.u_leg_b.other_meta"]
reason = "The core-domain rate_sel is synchronized into each PLL domain by two flops on that PLL's clock, and each leg sees the other leg's enable through two flops of its own before it turns on (specification, section 5.2)."

# Leg state and hold read back on the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_clkctl.u_leg_a.enable", "u_clkctl.u_leg_b.enable", "u_regs.u_core.rate_hold"]
to     = ["u_regs.u_port.u_sync.stage1"]
reason = "RATE_SEL reads the raw leg enables and rate_hold as levels through the two-flop synchronizer of the reg half (specification, section 3.10)."

# Register handshake toggles and requested rate
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port.access_toggle", "u_regs.u_port.rate_request", "u_regs.u_core.done_toggle"]
reason = "The access and done toggles of the register handshake and the requested rate are levels, and each passes a two-flop gfr_sync in the receiving half (specification, section 3.9)."

# Event FIFO pointers and core open flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_update.u_fifo.wr_gray", "u_update.u_fifo.rd_gray", "u_update.core_open"]
reason = "The Gray-coded pointers of the event FIFO and the core-open level behind cp_ready each pass a two-flop gfr_sync into the other domain (specification, section 3.6)."

# Register access held by the reg half
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.access_we", "u_regs.u_port.access_addr", "u_regs.u_port.access_wdata"]
to     = ["u_regs.u_core.cap_we", "u_regs.u_core.cap_addr", "u_regs.u_core.cap_wdata"]
reason = "The host keeps the access stable until reg_ack, so the input registers of the reg half hold it while the core half captures it. The capture follows the access toggle through u_regs.u_core.u_sync (specification, section 3.9)."

# Read data held by the core half
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.done_rdata"]
to     = ["u_regs.u_port.reg_rdata"]
reason = "done_rdata is written before done_toggle flips and is held until the next access. The reg half loads reg_rdata from it only when the done toggle, seen through u_regs.u_port.u_sync, matches its own access toggle (specification, section 3.9)."

# Event FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_update.u_fifo.entry"]
to     = ["u_update.event_op", "u_update.event_sub", "u_update.event_teid", "u_update.st_event_bad", "u_update.state"]
reason = "An entry is written at the same cp_clk edge as the write pointer moves past it. The core side uses it only at a pop, which needs the FIFO to be non-empty by the Gray write pointer seen through u_update.u_fifo.u_wr_gray_sync (specification, section 3.6)."
