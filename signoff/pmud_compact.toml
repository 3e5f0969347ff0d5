include = ["signoff/pmud_compact.limits.toml", "signoff/pmud_compact.power.toml"]
name = "pmud-compact"
design = "$metal/src/design.json"

[vars]
build = "build/pmud"
metal = "build/pmud_metal"
compact = "build/pmud_compact"

# Release 2.0 lays out the resynthesized 1.3 copy again, so the equivalence check holds the layout
# netlist against that netlist, and the RTL check against the 1.3 RTL. Every layer is new, so there
# is no frozen start.
[files]
synth = "$metal/synth/pmud.v"
def = "$compact/6_final.def"
gds = "$compact/6_final.gds"

[power]
workload = "test=workload,cases=cases"

[[rebuilt]]
committed = "views/compact/pmud.lef"
built = "$compact/views/pmud.lef"

[[rebuilt]]
committed = "views/compact/pmud_ss.lib"
built = "$compact/views/pmud_ss.lib"

[[rebuilt]]
committed = "views/compact/pmud_ff.lib"
built = "$compact/views/pmud_ff.lib"

# the base layers of 2.0: master and place of every instance, fill and taps included
[[rebuilt]]
committed = "views/compact/pmud.base"
built = "$compact/views/pmud.base"

# the feed points follow the compact outline's M9 straps
[[rebuilt]]
committed = "signoff/pmud_compact.power.toml"
built = "$compact/feed_points.toml"

[[extra_bench]]
top = "pmud_tb"
files = ["$metal/src/tb/models/fakeram7_64x256.sv", "$metal/src/tb/models/fakeram_256x128.sv",
         "$metal/src/tb/pmud_check_pkg.sv", "$metal/src/tb/pmud_checks.sv", "$metal/src/tb/pmud_tb.sv"]
plusargs = ["+test=workload +cases=$metal/src/tests/cases", "+test=context +cases=$metal/src/tests/cases",
            "+test=commit +cases=$metal/src/tests/cases", "+test=noise +cases=$metal/src/tests/cases",
            "+test=params +cases=$metal/src/tests/cases", "+test=creset +cases=$metal/src/tests/cases",
            "+test=hreset +cases=$metal/src/tests/cases", "+test=frame +cases=$metal/src/tests/cases",
            "+test=ahb +cases=$metal/src/tests/cases", "+test=walk +cases=$metal/src/tests/cases",
            "+test=boundary +cases=$metal/src/tests/cases", "+test=status +cases=$metal/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/pmud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["$metal/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$metal/src/tb/models/fakeram_256x128.sv"]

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

[[retimed]]
registers = ["u_context.rec_valid", "u_decide.s1_valid", "u_decide.record_valid"]
reason = "their next state reads registers that synthesis merged or rebuilt (the decision's four noise-mask copies and the s1_noise rows, which have no partner in the netlist), so a register-by-register comparison sees free inputs; the equivalence checker proves the layout netlist equal to the RTL (make equiv), and the bench passes on both netlists in gate simulation"

# Faults of the compact layout's own checks, each damaging the sign-off's copy of the build
[[fault]]
name = "compact_table_turned"
build = "python3 tests/faults/compact_macro_turned.py build/pmud_compact/6_final.def"
command = "make check-floorplan-compact"
says = "FAIL  UE-table macros"
needs = ["build/pmud/synth/pmud.v", "build/pmud_compact/6_final.def", "build/pmud_compact/spare_map.json"]

[[fault]]
name = "compact_pin_wrong_side"
build = "python3 tests/faults/compact_pin_side.py build/pmud_compact/6_final.def"
command = "make check-floorplan-compact"
says = "FAIL  pin sides"
needs = ["build/pmud/synth/pmud.v", "build/pmud_compact/6_final.def", "build/pmud_compact/spare_map.json"]

[[fault]]
name = "compact_spare_group_moved"
build = "python3 tests/faults/spare_group_moved.py build/pmud_compact/6_final.def build/pmud_compact/spare_map.json"
command = "make check-spare-map-compact"
says = "from the nearest register of capture, bound 5.0 um"
needs = ["build/pmud_compact/6_final.def", "build/pmud_compact/6_final.v", "build/pmud_compact/spare_map.json"]

[[fault]]
name = "compact_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/pmud_compact/6_final.def build/pmud_compact/6_final.v"
command = "make check-spare-map-compact"
says = "0 of 16 cells in the DEF"
needs = ["build/pmud_compact/6_final.def", "build/pmud_compact/6_final.v", "build/pmud_compact/spare_map.json"]

[[fault]]
name = "compact_chain_cut"
build = "python3 tests/faults/compact_chain_cut.py build/pmud_compact/6_final.v"
command = "make check-scan-shift-compact"
says = "the chain reaches nothing"
needs = ["build/pmud_compact/6_final.v", "build/pmud_compact/spare_map.json"]
