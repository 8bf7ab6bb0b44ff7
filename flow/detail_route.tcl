# Detailed routing
source [file dirname [info script]]/setup.tcl
read_db $build_dir/7_1_clock_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Record the routed clock wires
proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_lengths [$net getName] [wire_length $net]
  }
}

# Route the signal nets globally again, with the layer adjustments of global routing
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_route_congestion.rpt
step_done "Global routing"

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
step_done "Detailed routing"

# Route again the signal nets that the router's remaining violations name, up to two rounds
proc route_again {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
lassign [repair_route_violations $report_dir/7_route_drc.rpt route_again 2] violations_routed violations_left repair_nets
puts "Router violations: $violations_routed, left after repair: $violations_left, nets routed again: $repair_nets"
step_done "Route repair"

# Count the clock nets whose wires the signal routing changed
set changed 0
dict for {name length} $clock_lengths {
  if {[wire_length [$block findNet $name]] != $length} {
    incr changed
  }
}
puts "Clock nets with changed wires: $changed of [dict size $clock_lengths]"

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
