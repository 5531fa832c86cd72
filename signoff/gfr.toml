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
