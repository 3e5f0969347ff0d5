include = ["signoff/pmud_compact.limits.toml", "signoff/pmud_compact_powerup.power.toml"]
name = "pmud-compact-powerup"
design = "$cpowerup/src/design.json"

[vars]
build = "build/pmud"
cpowerup = "build/pmud_compact_powerup"

# Release 2.4 lays out the 2.4 copy (the 2.3 function, in which both resets at once end what the AHB
# slave's record of a data phase holds with ERROR and empty it) anew in the compact outline by the 2.0
# flow, so the equivalence check holds the layout netlist against the resynthesized 2.4 copy, and the RTL
# check against the 2.4 RTL. Every layer is new, so there is no frozen start.
[files]
synth = "$cpowerup/synth/pmud.v"
def = "$cpowerup/6_final.def"
gds = "$cpowerup/6_final.gds"

# Power and static drop over the second slot's burst of the workload, from its first beat (15,881.5 ns)
# to the cycle of its last result word (19,757.0 ns): 36 PRBs back to back, the rated throughput of one PRB every
# 128 cycles (an RTL run of the workload case, make power-window). The whole run's mean, gaps included,
# is lower.
[power]
workload = "test=workload,cases=cases"
from_ns = 15880.0
to_ns = 19760.0

[[rebuilt]]
committed = "views/compact_powerup/pmud.lef"
built = "$cpowerup/views/pmud.lef"

[[rebuilt]]
committed = "views/compact_powerup/pmud_ss.lib"
built = "$cpowerup/views/pmud_ss.lib"

[[rebuilt]]
committed = "views/compact_powerup/pmud_ff.lib"
built = "$cpowerup/views/pmud_ff.lib"

# the base layers of 2.4: master and place of every instance, fill and taps included
[[rebuilt]]
committed = "views/compact_powerup/pmud.base"
built = "$cpowerup/views/pmud.base"

# the feed points follow the compact outline's M9 straps
[[rebuilt]]
committed = "signoff/pmud_compact_powerup.power.toml"
built = "$cpowerup/feed_points.toml"

[[extra_bench]]
top = "pmud_tb"
files = ["$cpowerup/src/tb/models/fakeram7_64x256.sv", "$cpowerup/src/tb/models/fakeram_256x128.sv",
         "$cpowerup/src/tb/pmud_check_pkg.sv", "$cpowerup/src/tb/pmud_checks.sv", "$cpowerup/src/tb/pmud_tb.sv"]
plusargs = ["+test=workload +cases=$cpowerup/src/tests/cases", "+test=context +power_up=fabric_first +cases=$cpowerup/src/tests/cases",
            "+test=commit +cases=$cpowerup/src/tests/cases", "+test=noise +cases=$cpowerup/src/tests/cases",
            "+test=params +power_up=fabric_first +cases=$cpowerup/src/tests/cases", "+test=creset +power_up=fabric_first +cases=$cpowerup/src/tests/cases",
            "+test=hreset +power_up=fabric_first +cases=$cpowerup/src/tests/cases", "+test=frame +cases=$cpowerup/src/tests/cases",
            "+test=ahb +power_up=fabric_first +cases=$cpowerup/src/tests/cases", "+test=walk_jobs +cases=$cpowerup/src/tests/cases",
            "+test=boundary +cases=$cpowerup/src/tests/cases", "+test=status +power_up=fabric_first +cases=$cpowerup/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/pmud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["$cpowerup/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$cpowerup/src/tb/models/fakeram_256x128.sv"]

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

# Faults of the 2.4 layout's own checks (the 2.0 checks on the 2.4 build), each damaging the sign-off's copy
# of the build
[[fault]]
name = "powerup_table_turned"
build = "python3 tests/faults/compact_macro_turned.py build/pmud_compact_powerup/6_final.def"
command = "make check-floorplan-compact COMPACT_BUILD=build/pmud_compact_powerup"
says = "FAIL  UE-table macros"
needs = ["build/pmud/synth/pmud.v", "build/pmud_compact_powerup/6_final.def", "build/pmud_compact_powerup/spare_map.json"]

[[fault]]
name = "powerup_pin_wrong_side"
build = "python3 tests/faults/compact_pin_side.py build/pmud_compact_powerup/6_final.def"
command = "make check-floorplan-compact COMPACT_BUILD=build/pmud_compact_powerup"
says = "FAIL  pin sides"
needs = ["build/pmud/synth/pmud.v", "build/pmud_compact_powerup/6_final.def", "build/pmud_compact_powerup/spare_map.json"]

[[fault]]
name = "powerup_spare_group_moved"
build = "python3 tests/faults/spare_group_moved.py build/pmud_compact_powerup/6_final.def build/pmud_compact_powerup/spare_map.json"
command = "make check-spare-map-compact COMPACT_BUILD=build/pmud_compact_powerup"
says = "from the nearest register of capture, bound 5.0 um"
needs = ["build/pmud_compact_powerup/6_final.def", "build/pmud_compact_powerup/6_final.v", "build/pmud_compact_powerup/spare_map.json"]

[[fault]]
name = "powerup_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/pmud_compact_powerup/6_final.def build/pmud_compact_powerup/6_final.v"
command = "make check-spare-map-compact COMPACT_BUILD=build/pmud_compact_powerup"
says = "0 of 16 cells in the DEF"
needs = ["build/pmud_compact_powerup/6_final.def", "build/pmud_compact_powerup/6_final.v", "build/pmud_compact_powerup/spare_map.json"]

[[fault]]
name = "powerup_chain_cut"
build = "python3 tests/faults/compact_chain_cut.py build/pmud_compact_powerup/6_final.v"
command = "make check-scan-shift-compact COMPACT_BUILD=build/pmud_compact_powerup"
says = "the chain reaches nothing"
needs = ["build/pmud_compact_powerup/6_final.v", "build/pmud_compact_powerup/spare_map.json"]
