include = ["signoff/pmud_power.limits.toml"]
name = "pmud-power-powerup"
design = "$power/src/design.json"

[vars]
power = "build/pmud_power_powerup"
layout = "build/pmud_power_powerup"

# Release 3.2 lays out the 3.0 function, in which both resets at once end what the AHB slave's record of
# a data phase holds with ERROR and empty it, anew at the 1.0 outline by the 3.0 flow, so the equivalence
# check holds the layout netlist against the resynthesized 3.2 copy, and the RTL check against the 3.2 RTL.
[files]
synth = "$power/synth/pmud.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Power and static drop over the second slot's burst of the workload, from its first beat (15,881.5 ns)
# to the cycle of its last result word (19,757.0 ns): 36 PRBs back to back, the rated throughput of one PRB every
# 128 cycles (an RTL run of the workload case, make power-window). The whole run's mean, gaps included,
# is lower (make power-breakdown).
[power]
workload = "test=workload,cases=cases"
from_ns = 15880.0
to_ns = 19760.0
# Feed points: 16 um bumps at 43.2 um on each rail, VDD and VSS staggered by 21.6 um, each
# bump joined to the one M9 strap of its net under it, at five points along 16 um of that strap.
sources.VDD = [
  ["M9", 7.36, 13.6], ["M9", 7.36, 17.6], ["M9", 7.36, 21.6], ["M9", 7.36, 25.6], ["M9", 7.36, 29.6],
  ["M9", 7.36, 56.8], ["M9", 7.36, 60.8], ["M9", 7.36, 64.8], ["M9", 7.36, 68.8], ["M9", 7.36, 72.8],
  ["M9", 7.36, 100.0], ["M9", 7.36, 104.0], ["M9", 7.36, 108.0], ["M9", 7.36, 112.0], ["M9", 7.36, 116.0],
  ["M9", 7.36, 143.2], ["M9", 7.36, 147.2], ["M9", 7.36, 151.2], ["M9", 7.36, 155.2], ["M9", 7.36, 159.2],
  ["M9", 7.36, 186.4], ["M9", 7.36, 190.4], ["M9", 7.36, 194.4], ["M9", 7.36, 198.4], ["M9", 7.36, 202.4],
  ["M9", 50.56, 13.6], ["M9", 50.56, 17.6], ["M9", 50.56, 21.6], ["M9", 50.56, 25.6], ["M9", 50.56, 29.6],
  ["M9", 50.56, 56.8], ["M9", 50.56, 60.8], ["M9", 50.56, 64.8], ["M9", 50.56, 68.8], ["M9", 50.56, 72.8],
  ["M9", 50.56, 100.0], ["M9", 50.56, 104.0], ["M9", 50.56, 108.0], ["M9", 50.56, 112.0], ["M9", 50.56, 116.0],
  ["M9", 50.56, 143.2], ["M9", 50.56, 147.2], ["M9", 50.56, 151.2], ["M9", 50.56, 155.2], ["M9", 50.56, 159.2],
  ["M9", 50.56, 186.4], ["M9", 50.56, 190.4], ["M9", 50.56, 194.4], ["M9", 50.56, 198.4], ["M9", 50.56, 202.4],
  ["M9", 93.76, 13.6], ["M9", 93.76, 17.6], ["M9", 93.76, 21.6], ["M9", 93.76, 25.6], ["M9", 93.76, 29.6],
  ["M9", 93.76, 56.8], ["M9", 93.76, 60.8], ["M9", 93.76, 64.8], ["M9", 93.76, 68.8], ["M9", 93.76, 72.8],
  ["M9", 93.76, 100.0], ["M9", 93.76, 104.0], ["M9", 93.76, 108.0], ["M9", 93.76, 112.0], ["M9", 93.76, 116.0],
  ["M9", 93.76, 143.2], ["M9", 93.76, 147.2], ["M9", 93.76, 151.2], ["M9", 93.76, 155.2], ["M9", 93.76, 159.2],
  ["M9", 93.76, 186.4], ["M9", 93.76, 190.4], ["M9", 93.76, 194.4], ["M9", 93.76, 198.4], ["M9", 93.76, 202.4],
  ["M9", 136.96, 13.6], ["M9", 136.96, 17.6], ["M9", 136.96, 21.6], ["M9", 136.96, 25.6], ["M9", 136.96, 29.6],
  ["M9", 136.96, 56.8], ["M9", 136.96, 60.8], ["M9", 136.96, 64.8], ["M9", 136.96, 68.8], ["M9", 136.96, 72.8],
  ["M9", 136.96, 100.0], ["M9", 136.96, 104.0], ["M9", 136.96, 108.0], ["M9", 136.96, 112.0], ["M9", 136.96, 116.0],
  ["M9", 136.96, 143.2], ["M9", 136.96, 147.2], ["M9", 136.96, 151.2], ["M9", 136.96, 155.2], ["M9", 136.96, 159.2],
  ["M9", 136.96, 186.4], ["M9", 136.96, 190.4], ["M9", 136.96, 194.4], ["M9", 136.96, 198.4], ["M9", 136.96, 202.4],
]
sources.VSS = [
  ["M9", 25.76, 35.2], ["M9", 25.76, 39.2], ["M9", 25.76, 43.2], ["M9", 25.76, 47.2], ["M9", 25.76, 51.2],
  ["M9", 25.76, 78.4], ["M9", 25.76, 82.4], ["M9", 25.76, 86.4], ["M9", 25.76, 90.4], ["M9", 25.76, 94.4],
  ["M9", 25.76, 121.6], ["M9", 25.76, 125.6], ["M9", 25.76, 129.6], ["M9", 25.76, 133.6], ["M9", 25.76, 137.6],
  ["M9", 25.76, 164.8], ["M9", 25.76, 168.8], ["M9", 25.76, 172.8], ["M9", 25.76, 176.8], ["M9", 25.76, 180.8],
  ["M9", 25.76, 208.0], ["M9", 25.76, 212.0], ["M9", 25.76, 216.0], ["M9", 25.76, 220.0], ["M9", 68.96, 35.2],
  ["M9", 68.96, 39.2], ["M9", 68.96, 43.2], ["M9", 68.96, 47.2], ["M9", 68.96, 51.2], ["M9", 68.96, 78.4],
  ["M9", 68.96, 82.4], ["M9", 68.96, 86.4], ["M9", 68.96, 90.4], ["M9", 68.96, 94.4], ["M9", 68.96, 121.6],
  ["M9", 68.96, 125.6], ["M9", 68.96, 129.6], ["M9", 68.96, 133.6], ["M9", 68.96, 137.6], ["M9", 68.96, 164.8],
  ["M9", 68.96, 168.8], ["M9", 68.96, 172.8], ["M9", 68.96, 176.8], ["M9", 68.96, 180.8], ["M9", 68.96, 208.0],
  ["M9", 68.96, 212.0], ["M9", 68.96, 216.0], ["M9", 68.96, 220.0], ["M9", 112.16, 35.2], ["M9", 112.16, 39.2],
  ["M9", 112.16, 43.2], ["M9", 112.16, 47.2], ["M9", 112.16, 51.2], ["M9", 112.16, 78.4], ["M9", 112.16, 82.4],
  ["M9", 112.16, 86.4], ["M9", 112.16, 90.4], ["M9", 112.16, 94.4], ["M9", 112.16, 121.6], ["M9", 112.16, 125.6],
  ["M9", 112.16, 129.6], ["M9", 112.16, 133.6], ["M9", 112.16, 137.6], ["M9", 112.16, 164.8], ["M9", 112.16, 168.8],
  ["M9", 112.16, 172.8], ["M9", 112.16, 176.8], ["M9", 112.16, 180.8], ["M9", 112.16, 208.0], ["M9", 112.16, 212.0],
  ["M9", 112.16, 216.0], ["M9", 112.16, 220.0], ["M9", 155.36, 35.2], ["M9", 155.36, 39.2], ["M9", 155.36, 43.2],
  ["M9", 155.36, 47.2], ["M9", 155.36, 51.2], ["M9", 155.36, 78.4], ["M9", 155.36, 82.4], ["M9", 155.36, 86.4],
  ["M9", 155.36, 90.4], ["M9", 155.36, 94.4], ["M9", 155.36, 121.6], ["M9", 155.36, 125.6], ["M9", 155.36, 129.6],
  ["M9", 155.36, 133.6], ["M9", 155.36, 137.6], ["M9", 155.36, 164.8], ["M9", 155.36, 168.8], ["M9", 155.36, 172.8],
  ["M9", 155.36, 176.8], ["M9", 155.36, 180.8], ["M9", 155.36, 208.0], ["M9", 155.36, 212.0], ["M9", 155.36, 216.0],
  ["M9", 155.36, 220.0],
]

[[extra_bench]]
top = "pmud_tb"
files = ["$power/src/tb/models/fakeram7_64x256.sv", "$power/src/tb/models/fakeram_256x128.sv",
         "$power/src/tb/pmud_check_pkg.sv", "$power/src/tb/pmud_checks.sv", "$power/src/tb/pmud_tb.sv"]
plusargs = ["+test=workload +cases=$power/src/tests/cases", "+test=context +power_up=fabric_first +cases=$power/src/tests/cases",
            "+test=commit +cases=$power/src/tests/cases", "+test=noise +cases=$power/src/tests/cases",
            "+test=params +power_up=fabric_first +cases=$power/src/tests/cases", "+test=creset +power_up=fabric_first +cases=$power/src/tests/cases",
            "+test=hreset +power_up=fabric_first +cases=$power/src/tests/cases", "+test=frame +cases=$power/src/tests/cases",
            "+test=ahb +power_up=fabric_first +cases=$power/src/tests/cases", "+test=walk_jobs +cases=$power/src/tests/cases",
            "+test=boundary +cases=$power/src/tests/cases", "+test=status +power_up=fabric_first +cases=$power/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/pmud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmud_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["$power/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$power/src/tb/models/fakeram_256x128.sv"]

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

# the committed abstract, Liberty and base digest of 3.2
[[rebuilt]]
committed = "views/power_powerup/pmud.lef"
built = "$power/views/pmud.lef"

[[rebuilt]]
committed = "views/power_powerup/pmud_ss.lib"
built = "$power/views/pmud_ss.lib"

[[rebuilt]]
committed = "views/power_powerup/pmud_ff.lib"
built = "$power/views/pmud_ff.lib"

[[rebuilt]]
committed = "views/power_powerup/pmud.base"
built = "$power/views/pmud.base"

# Faults of the gated layout's own checks, each damaging the sign-off's copy of the build
[[fault]]
name = "power_powerup_macro_moved"
build = "python3 tests/faults/macro_moved.py build/pmud_power_powerup/6_final.def"
command = "make compare-macros-power POWER_BUILD=build/pmud_power_powerup"
says = "compare_digest: FAIL  die, macro differ"
needs = ["build/pmud_power_powerup/6_final.def", "views/metal/pmud.base"]

[[fault]]
name = "power_powerup_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py build/pmud_power_powerup/views/pmud.lef"
command = "make compare-lef-power POWER_BUILD=build/pmud_power_powerup"
says = "pin res_valid has other shapes"
needs = ["build/pmud_power_powerup/views/pmud.lef", "views/metal/pmud.lef"]

[[fault]]
name = "power_powerup_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/pmud_power_powerup/6_final.def build/pmud_power_powerup/6_final.v"
command = "make check-spare-map-power POWER_BUILD=build/pmud_power_powerup"
says = "0 of 16 cells in the DEF"
needs = ["build/pmud_power_powerup/6_final.def", "build/pmud_power_powerup/6_final.v", "build/pmud_power_powerup/spare_map.json"]

[[fault]]
name = "power_powerup_chain_cut"
build = "python3 tests/faults/compact_chain_cut.py build/pmud_power_powerup/6_final.v"
command = "make check-scan-shift-power POWER_BUILD=build/pmud_power_powerup"
says = "the chain reaches nothing"
needs = ["build/pmud_power_powerup/6_final.v", "build/pmud_power_powerup/spare_map.json"]

[[fault]]
name = "power_powerup_gate_stuck"
build = "python3 tests/faults/gate_enable_stuck.py build/pmud_power_powerup/6_final.v"
command = "make check-gating-power-powerup"
says = "over its planned duty"
needs = ["build/pmud_power_powerup/6_final.v", "build/pmud_power_powerup/src/design.json", "build/pmud_power_powerup/src/tests/cases/workload/beats.hex",
         "build/pmud_power_powerup/src/tests/cases/commit/beats.hex", "doc/clock_gates_powerup.tsv"]
