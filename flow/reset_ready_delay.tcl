# Delay from the hresetn pin to the ahb_hreadyout port at the slow corner: the fall of hresetn
# clears the fabric reset synchronizer at once, and ahb_hreadyout follows its output. The
# synchronizer's clear arcs are enabled for this report only, as the layout's timing leaves them
# out. Writes one line with the worst delay of a falling hresetn to the report.
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set sta_preset_clear_arcs_enabled 1

set paths [find_timing_paths -from [get_ports hresetn] -to [get_ports ahb_hreadyout] -path_delay max \
  -unconstrained -scenes slow -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  error "reset_ready_delay: no path from hresetn to ahb_hreadyout at the slow corner"
}
set path [lindex $paths 0]
set arrival [sta::format_time [$path arrival] 3]
report_checks -from [get_ports hresetn] -to [get_ports ahb_hreadyout] -path_delay max -unconstrained \
  -format full -fields {input_pin slew cap} -digits 1
file mkdir $build/reports
set out [open $build/reports/reset_ready_delay.txt w]
puts $out "hresetn to ahb_hreadyout at slow, arrival $arrival ps from the pin's edge (time unit of the libraries)"
close $out
puts "reset_ready_delay: $arrival ps"
