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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["tli_tlast"]
reason = "a tile is always 128 beats, counted by the block; the adapter's last-beat flag carries nothing more and is checked only by a testbench assertion"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req_level", "u_bridge.ack_level", "u_regs.irq_level"]
reason = "register request to clk, acknowledge to rclk and interrupt level to rclk, each a level held until the other side answers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.u_sync.sync_stage1"]
modes  = ["func"]
reason = "compute reset, asynchronous at the pin, synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from   = ["rrst_n"]
to     = ["u_rrst_clk_sync.u_sync.sync_stage1", "u_rrst_sync.u_sync.sync_stage1"]
modes  = ["func"]
reason = "register-side reset, synchronized separately into the rclk and clk domains"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_addr", "u_bridge.hold_wr", "u_bridge.hold_wdata"]
to     = ["u_bridge.acc_addr", "u_bridge.acc_wr", "u_bridge.acc_wdata"]
reason = "address and data held on rclk while the request level is high; clk loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.read_hold"]
to     = ["u_bridge.reg_rdata"]
reason = "read data held on clk while the acknowledge level is high; rclk loads it only after the synchronized acknowledge"
