include = ["signoff/pmud_compact.limits.toml", "signoff/pmud_compact.power.toml", "signoff/pmud_compact_metal.count.toml"]
name = "pmud-compact-metal"
design = "$cmetal/src/design.json"

[vars]
build = "build/pmud"
metal = "build/pmud_metal"
compact = "build/pmud_compact"
cmetal = "build/pmud_compact_metal"

# Release 2.1 changes the function, so the equivalence check holds the layout netlist against the
# resynthesized 2.1 copy, and the RTL check against the 2.1 RTL.
[files]
synth = "$cmetal/synth/pmud.v"
def = "$cmetal/6_final.def"
gds = "$cmetal/6_final.gds"

[frozen]
start = "$compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the walk patch is routed on M2 to M5 with every other wire held, so V5 and the layers above it are those of 2.0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "bench_prb_cycles"
min = 128
max = 128

[[goal]]
figure = "bench_latency_cycles"
max = 20

# release 2.0's sign-off figures of run r33 (+22.0 ps setup at SS, +14.9 ps hold at FF), less 3 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0190

[[goal]]
figure = "hold_slack_ns"
min = 0.0119

# the nets_rerouted goal, written with the mapping table's count of nets by make compact-metal-netlist
[[rebuilt]]
committed = "signoff/pmud_compact_metal.count.toml"
built = "$cmetal/metal_count.toml"

[[rebuilt]]
committed = "views/compact_metal/pmud.lef"
built = "$cmetal/views/pmud.lef"

[[rebuilt]]
committed = "views/compact_metal/pmud_ss.lib"
built = "$cmetal/views/pmud_ss.lib"

[[rebuilt]]
committed = "views/compact_metal/pmud_ff.lib"
built = "$cmetal/views/pmud_ff.lib"

# the base layers of 2.1, which the stage holds equal to 2.0's and [frozen] base_layers compares
[[rebuilt]]
committed = "views/compact_metal/pmud.base"
built = "$cmetal/views/pmud.base"

[[extra_bench]]
top = "pmud_tb"
files = ["$cmetal/src/tb/models/fakeram7_64x256.sv", "$cmetal/src/tb/models/fakeram_256x128.sv",
         "$cmetal/src/tb/pmud_check_pkg.sv", "$cmetal/src/tb/pmud_checks.sv", "$cmetal/src/tb/pmud_tb.sv"]
plusargs = ["+test=workload +cases=$cmetal/src/tests/cases", "+test=context +cases=$cmetal/src/tests/cases",
            "+test=commit +cases=$cmetal/src/tests/cases", "+test=noise +cases=$cmetal/src/tests/cases",
            "+test=params +cases=$cmetal/src/tests/cases", "+test=creset +cases=$cmetal/src/tests/cases",
            "+test=hreset +cases=$cmetal/src/tests/cases", "+test=frame +cases=$cmetal/src/tests/cases",
            "+test=ahb +cases=$cmetal/src/tests/cases", "+test=walk_jobs +cases=$cmetal/src/tests/cases",
            "+test=boundary +cases=$cmetal/src/tests/cases", "+test=status +cases=$cmetal/src/tests/cases"]

# The check that holds the assumption of the frame_error_seen survivor's proof (make prove-survivors);
# a start after a dropped one still comes with frame_error, which the drop now sets
[[extra_bench]]
top = "pmud_tb"
files = ["$cmetal/src/tb/models/fakeram7_64x256.sv", "$cmetal/src/tb/models/fakeram_256x128.sv",
         "$cmetal/src/tb/pmud_check_pkg.sv", "$cmetal/src/tests/cases/start_error/pmud_start_error_check.sv",
         "$cmetal/src/tb/pmud_tb.sv"]
plusargs = ["+test=workload +cases=$cmetal/src/tests/cases", "+test=context +cases=$cmetal/src/tests/cases",
            "+test=commit +cases=$cmetal/src/tests/cases", "+test=noise +cases=$cmetal/src/tests/cases",
            "+test=params +cases=$cmetal/src/tests/cases", "+test=creset +cases=$cmetal/src/tests/cases",
            "+test=hreset +cases=$cmetal/src/tests/cases", "+test=frame +cases=$cmetal/src/tests/cases",
            "+test=ahb +cases=$cmetal/src/tests/cases", "+test=walk_jobs +cases=$cmetal/src/tests/cases",
            "+test=boundary +cases=$cmetal/src/tests/cases", "+test=status +cases=$cmetal/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/pmud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["$cmetal/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$cmetal/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; with scan_en low each one loads its D input"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave accepts and ignores the burst and protection signals, and takes an address phase on htrans[1] alone, which marks NONSEQ and SEQ (PMUD interface, AHB-Lite slave)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[31]"]
reason = "no fabric register uses bit 31, which reads as zero (PMUD interface, registers)"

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
workload = "test=workload,cases=cases"

[[retimed]]
registers = ["u_context.rec_valid", "u_decide.s1_valid", "u_decide.record_valid"]
reason = "their next state reads registers that synthesis merged or rebuilt (the decision's four noise-mask copies and the s1_noise rows, which have no partner in the netlist), so a register-by-register comparison sees free inputs; the equivalence checker proves the layout netlist equal to the RTL (make equiv), and the bench passes on both netlists in gate simulation"

# Faults of the release 2.1 layout and its own checks, each damaging the sign-off's copy of the build
[[fault]]
name = "compact_metal_drop_back"
build = "python3 tests/faults/walk_drop_back.py build/pmud_compact_metal/src/rtl/pmud_context.sv"
fails = "bench"
needs = ["build/pmud_compact_metal/src/design.json", "build/pmud_compact_metal/src/rtl/pmud_context.sv",
         "build/pmud_compact_metal/src/tests/cases/walk_jobs/expect.hex"]

[[fault]]
name = "compact_metal_spare_unlisted"
build = "python3 tests/faults/used_spare_unlisted.py build/pmud_compact_metal/used_spares.json"
command = "make check-spare-map-compact-metal"
says = "a used spare that is not in the used list"
needs = ["build/pmud_compact_metal/6_final.def", "build/pmud_compact_metal/6_final.v",
         "build/pmud_compact_metal/used_spares.json", "build/pmud_compact/spare_map.json"]

[[fault]]
name = "compact_metal_cell_moved"
build = "python3 tests/faults/gds_cell_moved.py build/pmud_compact_metal/6_final.gds"
command = "make compare-masks-compact-metal"
says = "base layers differ"
needs = ["build/pmud_compact/6_final.gds", "build/pmud_compact_metal/6_final.gds"]
