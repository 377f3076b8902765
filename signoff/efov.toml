# ------------------------------------------------------------------------------
# efov.toml : sign-off configuration of the efov block
# ------------------------------------------------------------------------------
include = "signoff/efov.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- views
[files]
synth = "build/flow/synth/efov.v"
def   = "build/flow/final/efov.def"
gds   = "build/flow/final/efov.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/efov_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efov_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
