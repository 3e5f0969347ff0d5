include = "signoff/pmud.limits.toml"
design = "design.json"

[vars]
layout = "6_final"

[files]
synth = "build/pmud/synth/pmud.v"
def = "build/pmud/$layout.def"
gds = "build/pmud/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; with scan_en low each one loads its D input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.u_sync.stage1", "u_reset_clk.u_sync.stage2", "u_reset_clk_on_hclk.u_sync.stage1", "u_reset_clk_on_hclk.u_sync.stage2"]
modes = ["func"]
reason = "the compute reset enters only its two reset synchronizers, one on each clock, which assert at once and release on their own clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_hclk.u_sync.stage1", "u_reset_hclk.u_sync.stage2", "u_reset_hclk_on_clk.u_sync.stage1", "u_reset_hclk_on_clk.u_sync.stage2"]
modes = ["func"]
reason = "the fabric reset enters only its two reset synchronizers, one on each clock, which assert at once and release on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request", "u_cdc.command_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes, each taken by a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_hold"]
to = ["u_cdc.cmd_data"]
reason = "the command payload holds still while command_request is up, and cmd_data loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.hstatus"]
reason = "the status payload holds still while status_request is up, and hstatus loads only on the synchronized request"

[power]
workload = "test=workload"
