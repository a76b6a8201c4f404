proc passes_signal {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan flop after a net, through buffers that placement repair may have
# put on a flop's output, with those buffers
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} {
      return [list $inst {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![passes_signal $inst]} continue
    lassign [chain_next [[$inst getFirstOutput] getNet]] flop buffers
    if {$flop ne ""} {
      return [list $flop [concat [list $inst] $buffers]]
    }
  }
  return {}
}

# The pin on a net that leads to a port, directly or through buffers and inverters
proc tail_pin {net port} {
  if {[$port getNet] eq $net} { return $port }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![passes_signal [$iterm getInst]]} continue
    if {[tail_pin [[[$iterm getInst] getFirstOutput] getNet] $port] ne ""} { return $iterm }
  }
  return ""
}

set block [ord::get_db_block]
set moved 0
set steps_before 0
set steps_after 0
set chain_buffers {}
for {set n 0} {$n < $scan_chains} {incr n} {

  # TRACE
  set head [[$block findBTerm "scan_in\[$n\]"] getNet]
  set net $head
  set chain {}
  while {[llength [set next [chain_next $net]]]} {
    lassign $next flop buffers
    lappend chain $flop
    lappend chain_buffers {*}$buffers
    set net [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$n\]"]
  set tail [tail_pin $net $port]
  if {$tail eq ""} {
    error "chain $n: traced [llength $chain] flops, and the last does not lead to scan_out\[$n\]"
  }

  # GROUP BY CLOCK NET
  set groups [dict create]
  set index 0
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] { lappend order [lindex $member 1] }
  }

  # RESTITCH
  foreach sequence [list $chain $order] counter {steps_before steps_after} {
    set previous ""
    foreach flop $sequence {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $clock ne $previous} { incr $counter }
      set previous $clock
    }
  }
  set previous $head
  foreach flop $order before $chain {
    if {$flop ne $before} { incr moved }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts "chain $n: [llength $order] flops in [dict size $groups] clock groups"
}

# Buffers that served only the old order
set removed 0
foreach inst $chain_buffers {
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan order by clock: $moved flops moved, steps between clock nets $steps_before before and $steps_after after, $removed buffers removed"
