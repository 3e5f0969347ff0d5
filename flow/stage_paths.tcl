# Worst setup path of every endpoint of the routed layout, one line each, for the stage table
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# the wires as the ECO stage extracted them
read_spef $build/6_final.spef

# clock pin of each register, for the time a path leaves it
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc clock_pin_of {instance} {
  global clock_pins
  set name [get_full_name $instance]
  if {![dict exists $clock_pins $name]} {
    set found [get_pins -quiet -of_objects $instance -filter "is_clock==1"]
    if {[llength $found] != 1} {
      error "stage_paths: no single clock pin on $name"
    }
    dict set clock_pins $name [lindex $found 0]
  }
  return [dict get $clock_pins $name]
}

# one search over every group and endpoint at SS
set limit [sta::endpoint_count]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $limit -endpoint_path_count 1]
if {![llength $ends]} {
  error "stage_paths: no timed endpoint"
}
set per_group {}
foreach end $ends {
  dict incr per_group [$end path_group_name]
}
dict for {group count} $per_group {
  if {$count >= $limit} {
    error "stage_paths: group $group may hold more than the $limit paths searched"
  }
}

file mkdir $build/reports
set table [open $build/reports/stage_paths.tsv w]
puts $table [join {endpoint end_clock group kind startpoint start_clock slack arrival launch start_arrival} "\t"]
foreach end $ends {
  set start [get_property $end startpoint]
  set start_clock [$end startpoint_clock]
  set end_clock [$end endpoint_clock]
  set start_clock_name [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]

  if {[$end is_output_delay]} {
    set kind output
  } elseif {[$end is_path_delay]} {
    set kind bounded
  } else {
    set kind setup
  }

  # An input port launches at its own arrival. Every set_max_delay of the
  # function constraints ignores clock latency, so a bounded path from a
  # register leaves at the ideal clock edge, not at the clock pin. Every
  # register and macro of the design takes the rising edge.
  set start_arrival [[[$end path] start_path] arrival]
  if {[get_property $start is_port]} {
    set launch $start_arrival
  } elseif {$kind eq "bounded"} {
    set launch [lindex [$start_clock waveform] 0]
    if {$start_arrival < $launch} {
      error "stage_paths: [get_full_name $start] leaves before the edge of [get_name $start_clock]"
    }
  } else {
    set launch [[clock_pin_of [$start instance]] arrival rise max]
  }

  puts $table [join [list [get_full_name [$end pin]] $end_clock_name [$end path_group_name] $kind \
    [get_full_name $start] $start_clock_name \
    [format %.3f [sta::time_sta_ui [$end slack]]] \
    [format %.3f [sta::time_sta_ui [$end data_arrival_time]]] \
    [format %.3f [sta::time_sta_ui $launch]] [format %.3f [sta::time_sta_ui $start_arrival]]] "\t"]
}
close $table
puts "stage_paths: [llength $ends] endpoint paths in $build/reports/stage_paths.tsv"
