source [file join [file dirname [info script]] common.tcl]

read_stage 8_placed
read_constraints
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# POWER
set_power_activity -input -activity $toggle_rate
set_power_activity -global -activity $toggle_rate
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# DROP
# The M9 straps are the block's supply pins, so the whole top layer feeds.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $results_dir/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $results_dir/reports/ir_$net.csv
}
