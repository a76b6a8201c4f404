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

# Whether a port hangs on a net, directly or through buffers and inverters
proc leads_to {net port} {
  if {[$port getNet] eq $net} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [passes_signal [$iterm getInst]] &&
        [leads_to [[[$iterm getInst] getFirstOutput] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set moved 0
set steps_before 0
set steps_after 0
set chain_buffers {}
set chain_nets {}
for {set n 0} {$n < $scan_chains} {incr n} {

  # TRACE
  set head [[$block findBTerm "scan_in\[$n\]"] getNet]
  set net $head
  set chain {}
  while {[llength [set next [chain_next $net]]]} {
    lassign $next flop buffers
    lappend chain $flop
    foreach buffer $buffers { lappend chain_buffers [$buffer getName] }
    set net [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$n\]"]
  if {![leads_to $net $port]} {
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
  # The port is moved alone. Cells between the old last flop and the port may
  # also drive logic, and the port buffer comes later in this stage.
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  lappend chain_nets [$old_net getName]
  puts "chain $n: [llength $order] flops in [dict size $groups] clock groups"
}

# Buffers and inverters that served only the old order, back from their ends
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![passes_signal $driver]} { return 0 }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  expr {1 + [remove_dead $input]}
}

set removed 0
foreach name $chain_buffers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { incr removed [remove_dead [[$inst getFirstOutput] getNet]] }
}
foreach name $chain_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { incr removed [remove_dead $net] }
}
puts "scan order by clock: $moved flops moved, steps between clock nets $steps_before before and $steps_after after, $removed buffers removed"
