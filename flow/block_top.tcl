# The views in a top that holds only the block, at one corner (CORNERS), with propagated clocks
set platform $::env(PLATFORM_DIR)
set harness $::env(HARNESS_DIR)
set corner $::env(CORNERS)
set_thread_count $::env(THREADS)

set pvt [dict get {slow SS fast FF} $corner]
# the driving cell that the block's constraints name
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
read_liberty $::env(BLOCK_LIBERTY)
read_verilog $harness/pmud_top.v
link_design pmud_top
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack of each signal port, as the flat timing reports them
proc worst {ends} {
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.2f $slack]
}

set table [open $harness/top_$corner.tsv w]
puts $table "pin\tsetup\thold"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set setup [worst [find_timing_paths $side $port -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths $side $port -path_delay min -group_path_count 1]]
  puts $table "$name\t$setup\t$hold"
}
close $table
