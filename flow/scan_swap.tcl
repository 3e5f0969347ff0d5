# Scan flops in place of the plain ones; synchronizer stages and clock gates stay
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set sync_file [open $::env(SYNC_LIST)]
set sync_paths [split [string trim [read $sync_file]] "\n"]
close $sync_file

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set synchronizer 0
  foreach path $sync_paths {
    if {[string first "$path." $plain] == 0} {
      set synchronizer 1
      break
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"

write_db $build/2_2_scan.odb
