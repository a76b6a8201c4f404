source [file join [file dirname [info script]] common.tcl]

read_stage 4_pdn
set db [ord::get_db]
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

# SWAP
# Every flip-flop becomes the scan flip-flop of its own Vt with the same
# clock edge.  SI is tied to the flop's own output until stitching, which
# adds no pull to the first global placement.
set scan_enable [port_net scan_en]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    set scan_name SDFHx1_ASAP7_75t_$vt
  } elseif {[regexp {^DFFLQNx\d+_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    set scan_name SDFLx1_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "scan_q_$swapped"]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $refused] > 0} {
  error "no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
if {$swapped == 0} {
  error "no flip-flop found to swap"
}
puts "flip-flops swapped to scan: $swapped"

global_connect

save_stage 5_scan
