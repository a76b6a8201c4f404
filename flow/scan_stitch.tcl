source [file join [file dirname [info script]] common.tcl]

read_stage 6_spares
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list into count parts whose sizes differ by one at most
proc split_even {items count} {
  set parts {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# Remove a net that drives nothing, with its driver when that is a tie cell
# or a cell of one input, and so on backwards.
proc remove_dead_driver {net} {
  if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return 0
    }
    if {[$pin isOutputSignal]} {
      lappend driver [$pin getInst]
    }
  }
  if {[llength $driver] != 1} {
    return 0
  }
  set inst [lindex $driver 0]
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs [$pin getNet]
    }
  }
  if {[llength $inputs] > 1} {
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [remove_dead_driver [lindex $inputs 0]]}]
}

# ORDER
# Chain n takes the n-th slab of flops from the west.  Inside a slab the chain
# runs down one half and up the other, so both of its ends lie north, next to
# the scan ports.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

set chains {}
foreach slab [split_even [lsort -integer -index 0 $flops] $scan_chains] {
  lassign [split_even [lsort -integer -index 0 $slab] 2] down up
  set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
  set chain {}
  foreach flop $order {
    lappend chain [lindex $flop 2]
  }
  lappend chains $chain
}

# STITCH
set removed 0
for {set n 0} {$n < $scan_chains} {incr n} {
  set chain [lindex $chains $n]
  set previous [port_net "scan_in\[$n\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan output low until now.  The tie cell and its port
  # buffer go once their nets serve nothing else.
  set port [$block findBTerm "scan_out\[$n\]"]
  set old [$port getNet]
  $port disconnect
  incr removed [remove_dead_driver $old]
  $port connect $previous
  puts "chain $n: [llength $chain] flops"
}
puts "constant drivers removed: $removed"

save_stage 7_stitched
