# Floorplan: the frozen outline, macros, capture column and taps
source flow/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design pmud
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# y on the 0.048 um M4 pitch keeps the macros' pins on track
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set buffers {}
set uetables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_ram\\?\[(\d+)\\?\]} $name -> index]} continue
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { dict set buffers $index $inst }
    fakeram_256x128 { dict set uetables $index $inst }
  }
}
if {[dict size $buffers] != 4 || [dict size $uetables] != 2} {
  error "expected four buffer and two UE-table macros, found [dict size $buffers] and [dict size $uetables]"
}

set ram_width [expr {[[[dict get $buffers 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[dict get $buffers 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[dict get $uetables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[dict get $uetables 0] getMaster] getHeight] / double($dbu)}]

# UE tables: one column in from the east edge, flush with the north and south edges, pins west
set table_x [expr {$core_right - $uetable_inset - $table_width}]
set table_x [expr {$core_left + floor(($table_x - $core_left) / $site_width) * $site_width}]
if {$core_height < 2 * $table_height} {
  error "core height $core_height um is less than the two UE-table macros"
}
place_macro -macro_name [[dict get $uetables 0] getName] -location [list $table_x $core_bottom] -orientation R0
set north_y [expr {floor(($core_top - $table_height) / 0.048 + 1e-6) * 0.048}]
place_macro -macro_name [[dict get $uetables 1] getName] -location [list $table_x $north_y] -orientation R0

# buffer block: 2 x 2 in the middle of the logic west of the tables, pins facing the channel
# Macro index is 2 * pair + half: pair 0 in the west column, half 1 in the north row.
set block_center_x [expr {($core_left + $table_x) / 2.0}]
set block_center_y [expr {($core_bottom + $core_top) / 2.0}]
set west_x [expr {$block_center_x - $buffer_channel / 2.0 - $ram_width}]
set west_x [expr {$core_left + round(($west_x - $core_left) / $site_width) * $site_width}]
set east_x [expr {$west_x + $ram_width + $buffer_channel}]
# The rows keep a small gap, as pins at the seam of abutted macros leave the router no room.
set low_y [expr {round(($block_center_y - $ram_height - $buffer_row_gap / 2.0) / 0.048) * 0.048}]
set high_y [expr {$low_y + $ram_height + $buffer_row_gap}]
foreach {index x y orientation} [list 0 $west_x $low_y MY 1 $west_x $high_y MY 2 $east_x $low_y R0 3 $east_x $high_y R0] {
  place_macro -macro_name [[dict get $buffers $index] getName] -location [list $x $y] -orientation $orientation
}
foreach inst [concat [dict values $buffers] [dict values $uetables]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# soft blockages in channels too narrow for more than the halos
set boxes {}
foreach inst [concat [dict values $buffers] [dict values $uetables]] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$gap > 0.01 && $gap < $narrow_channel && $high > $low} {
      create_blockage -region [list $ax1 $low $bx0 $high] -soft
    }
    set gap [expr {$by0 - $ay1}]
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$gap > 0.01 && $gap < $narrow_channel && $high > $low} {
      create_blockage -region [list $low $ay1 $high $by0] -soft
    }
  }
}

# capture column: the port flops within reach of the west pins
set die_height [expr {$core_height + 2 * $core_margin}]
set region [odb::dbRegion_create $block capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round([lindex $west_pin_span 0] * $die_height * $dbu)}] \
  [expr {round(($core_left + $capture_depth) * $dbu)}] [expr {round([lindex $west_pin_span 1] * $die_height * $dbu)}]
set group [odb::dbGroup_create $region capture]
set captured 0
foreach inst [$block getInsts] {
  if {[string first u_capture. [$inst getName]] == 0 && [string match DFF* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr captured
  }
}
puts $report "capture column: $captured flops within $capture_depth um of the west edge"
# result and host strip: the result flops and the AHB slave east of the UE-table macros, or
# between them where the tables stand flush with the east edge
set strip [odb::dbRegion_create $block host_strip]
$strip setRegionType INCLUSIVE
if {[info exists host_place] && $host_place eq "between"} {
  set south_box [[dict get $uetables 0] getBBox]
  set north_box [[dict get $uetables 1] getBBox]
  set strip_left $table_x
  set strip_bottom [expr {[$south_box yMax] / double($dbu) + $macro_halo}]
  set strip_top [expr {[$north_box yMin] / double($dbu) - $macro_halo}]
  odb::dbBox_create $strip [expr {round($strip_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($strip_top * $dbu)}]
} else {
  set strip_left [expr {$table_x + $table_width + $macro_halo}]
  odb::dbBox_create $strip [expr {round($strip_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
}
set strip_group [odb::dbGroup_create $strip host_strip]
set result_flops 0
set host_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_decide\.res_(valid|data)} $name] && [string match DFF* [[$inst getMaster] getName]]} {
    $strip_group addInst $inst
    incr result_flops
  } elseif {[string first u_ahb. $name] == 0} {
    $strip_group addInst $inst
    incr host_cells
  }
}
puts $report [format "host strip: %d result flops and %d AHB slave cells east of x = %.3f um" \
  $result_flops $host_cells $strip_left]
close $report

# taps, with rows cut to the halo around each macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build/2_1_floorplan.odb
