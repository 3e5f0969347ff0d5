# Metal-only change, first step: the mapping table applied to the routed database before it
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(METAL_BASE)/6_final.odb
set block [ord::get_db_block]
file mkdir $build/reports

# base cells: master, place and orientation
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# table rows: cell, pin, net before, net after
set rows {}
set table [open $::env(METAL_TABLE)]
foreach line [split [read $table] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend rows [lrange [split $line "\t"] 0 3]
}
close $table

# dont_touch holds the spares and their tie nets, so it goes first on every cell and net named
foreach row $rows {
  lassign $row cell pin old new
  set inst [$block findInst [string trimleft $cell "\\"]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
  foreach name [list $old $new] {
    set net [$block findNet [string trimleft $name "\\"]]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

set touched {}
set used {}
foreach row $rows {
  lassign $row cell pin old new
  set cell [string trimleft $cell "\\"]
  set old [string trimleft $old "\\"]
  set new [string trimleft $new "\\"]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "metal: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $cell has no pin $pin"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
  if {$current_name ne $old} {
    error "metal: $cell/$pin is on $current_name, the table says $old"
  }
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    if {![string match metal_* $new]} {
      error "metal: no net $new"
    }
    set net [odb::dbNet_create $block $new]
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    dict set touched $old 1
  }
  $iterm connect $net
  dict set touched $new 1
  if {[string match spare_* $cell]} {
    dict set used $cell 1
  }
}

# the wires of every touched net go; the unused spares keep dont_touch
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# no base cell moved, removed or of another master
set changed {}
dict for {name before} $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $old_cells]} {
  error "metal: base cells changed, such as [lindex $changed 0]"
}

write_def $build/metal_edit.def
puts "metal: [llength $rows] pins moved, [dict size $used] spares used, [dict size $touched] nets to route"
