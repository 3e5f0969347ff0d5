# Scan chains by location, per clock domain, balanced by flop count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a flop's clock pin, through gates and buffers
set roots {}
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set roots $net [[lindex $bterms 0] getName]
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      error "no clock port behind net [$net getName]"
    }
    set net $next
  }
  dict set roots $start [dict get $roots $net]
  return [dict get $roots $net]
}

set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# a chain's net from a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each domain is cut into strips of equal flop count from west to east. A chain runs north
# up the west half of its strip and south down the east half, so both its ends face the scan pins.
proc stitch {flops first count} {
  global scan_chain_limit
  set block [ord::get_db_block]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total > $count * $scan_chain_limit} {
    error "$total flops do not fit in $count chains of $scan_chain_limit"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
    set index [expr {$first + $chain}]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The port's tie cell goes, and the port joins the last flop's output net.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL" && $tied ne $previous} {
      $bterm disconnect
      foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} {
          odb::dbInst_destroy $cell
        }
      }
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
      }
    }
    $bterm connect $previous
    puts "scan chain $index: [llength $order] flops"
  }
}

stitch [dict get $domains clk] 0 $scan_clk_chains
stitch [dict get $domains hclk] $scan_clk_chains $scan_hclk_chains
