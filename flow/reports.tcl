# Reports of a stage: slack, area, limits, clock skew and the port registers' arrivals

# flops behind the clk ports, through buffers and inverters
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    regsub {\\?\[\d+\\?\]$} [$bterm getName] {} bus
    if {$bus ni {bs_valid bs_data bs_beam bs_symbol bs_prb bs_ready res_valid res_data}} continue
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$inward == [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match *DF* $master]} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [$other isOutputSignal] == $inward && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# offset of each port register from the mean arrival of clk, worst corner first
proc port_register_offsets {} {
  set sinks [::clock_arrival::sinks clk]
  set offsets {}
  set registers [port_registers]
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    set by_name {}
    dict for {pin time} $pins {
      dict set by_name [get_full_name $pin] $time
    }
    foreach name $registers {
      set pin "[string map {\\ {}} $name]/CLK"
      if {![dict exists $by_name $pin]} continue
      set offset [expr {[dict get $by_name $pin] - $mean}]
      if {![dict exists $offsets $name] || abs($offset) > abs([dict get $offsets $name])} {
        dict set offsets $name $offset
      }
    }
  }
  return $offsets
}

proc stage_reports {stage} {
  global build port_skew_limit
  set slack $build/reports/${stage}_slack.txt
  report_worst_slack -max > $slack
  report_worst_slack -min >> $slack
  report_tns >> $slack
  report_design_area >> $slack
  report_check_types -max_slew -max_capacitance -max_fanout >> $slack
  report_clock_skew >> $slack
  set counts {L 0 R 0 SL 0}
  set clock_cells {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    dict incr counts $flavor
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr clock_cells $flavor
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set output [open $slack a]
  puts $output [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%); clock buffers by flavor %s" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $clock_cells]
  close $output
  report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} > $build/reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -fields {fanout slew cap} >> $build/reports/${stage}_paths.txt
  report_checks -path_delay max -path_group clk -group_path_count 3000 -endpoint_path_count 1 -format end > $build/reports/${stage}_ends.txt

  set report [open $build/reports/${stage}_ports.txt w]
  set offsets [port_register_offsets]
  set beyond 0
  foreach {name offset} [lsort -stride 2 -index 1 -real $offsets] {
    if {abs($offset) > $port_skew_limit} {
      incr beyond
    }
  }
  set values [dict values $offsets]
  puts $report [format "port registers %d, offsets from the mean arrival %.1f to %.1f ps, %d beyond %.1f ps" \
    [dict size $offsets] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $beyond $port_skew_limit]
  foreach {name offset} [lsort -stride 2 -index 1 -real $offsets] {
    puts $report [format "%8.1f %s" $offset $name]
  }
  close $report
  return $beyond
}
