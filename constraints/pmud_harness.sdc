# Harness around pmud: the block's clocks, and its port budgets moved onto the harness flops (ps)
set clk_period 813.8
set hclk_period 2500.0
source constraints/pmud_clocks.tcl

# The block's timing model already holds its own derates, so it gets none here.
set_timing_derate -early -cell_delay 1.0 [get_cells u_pmud]
set_timing_derate -late -cell_delay 1.0 [get_cells u_pmud]

# Clocks stay ideal. The timing model puts the block's clock pin ahead of the edge by the block's
# insertion (less the earliest on early paths, the latest on late ones). Each flop is moved with the
# pin it is checked against and placed where the block's reference register of its clock stands
# (early and late, from the flat timing of the same corner), then shifted by the port's budget
# outside the block, so the block sees the launch and capture times of its own constraints.
source $::env(HARNESS_REFERENCE)
foreach clock {clk hclk} {
  with_output_to_variable text {report_arrival [get_pins u_pmud/$clock]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "pmud_harness.sdc: no rising arrival of $clock at the block's pin"
  }
  set reference($clock,pin_early) $early
  set reference($clock,pin_late) $late
}
# The flat reference stands behind the clock port's driving cell, and the views behind the bare pin.
# A flop checked against the block's late clock (an input's hold, an output's setup) is moved by the
# late difference between the two, and one checked against the early clock by the early difference.
proc budget {flops clock outside} {
  global reference
  set early $reference($clock,early)
  set late $reference($clock,late)
  set early_shift [expr {$early - $reference($clock,block_early)}]
  set late_shift [expr {$late - $reference($clock,block_late)}]
  set pin_early $reference($clock,pin_early)
  set pin_late $reference($clock,pin_late)
  if {[string match launch_* [get_name [lindex [get_cells $flops] 0]]]} {
    set_clock_latency -max [expr {$late - $early_shift + $outside + $pin_early}] [get_pins $flops/CLK]
    set_clock_latency -min [expr {$early - $late_shift + $pin_late}] [get_pins $flops/CLK]
  } else {
    set_clock_latency -min [expr {$early - $late_shift - $outside + $pin_late}] [get_pins $flops/CLK]
    set_clock_latency -max [expr {$late - $early_shift + $pin_early}] [get_pins $flops/CLK]
  }
}

# The block's budgets hold 5 fF outside each output (constraints/pmud_clocks.tcl), so the harness
# puts it on each output wire too. Without it the shorter harness wires read AHB setup 5 ps better.
set_load 5 [get_nets -of_objects [get_pins -filter "direction == output" u_pmud/*]]

# beamspace input and bs_ready, west edge
budget launch_bs_* clk 530
budget capture_bs_ready clk 530

# results, east edge
budget capture_res_* clk 370

# AHB-Lite slave, east edge
budget launch_ahb_* hclk 1100
budget capture_ahb_* hclk 1100

# scan
# Function mode holds the enable and chain inputs low and ignores the chain outputs, as the block does.
set_case_analysis 0 [get_pins {u_pmud/scan_en u_pmud/scan_in[*]}]
set_false_path -through [get_pins {u_pmud/scan_out[*]}]

# resets
# As in the block, each reset wire is bounded to one period of the receiving clock, without hold.
set_max_delay $clk_period -ignore_clock_latency -through [get_pins {u_pmud/rst_n u_pmud/hresetn}] -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -through [get_pins {u_pmud/rst_n u_pmud/hresetn}] -to [get_clocks hclk]
set_false_path -hold -through [get_pins {u_pmud/rst_n u_pmud/hresetn}]
