# Detailed routing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
read_db $build_dir/7_1_clock_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Record the shapes of the routed clock wires
set clock_shapes [clock_wire_shapes $block]

# Route the signal nets globally again, with the layer adjustments of global routing
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_route_congestion.rpt
step_done "Global routing"

# Route the signal nets in detail with the clock nets held
set routing [route_held route]
puts "Router violations: [dict get $routing violations_routed], left after repair: [dict get $routing violations_left],\
  nets routed again: [dict get $routing repair_nets]"
step_done "Detailed routing"

# Check that the clock nets kept their shapes
check_clock_wires $block $clock_shapes "signal routing"

# Check antennas and opens
check_antennas -report_file $report_dir/7_route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
report_design_area

write_db $build_dir/7_route.odb

# Extract the routed wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_route.spef
