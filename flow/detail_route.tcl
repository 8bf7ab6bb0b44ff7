# Detailed routing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
read_db $build_dir/7_1_clock_route.odb
set block [ord::get_db_block]
set spares_before [spare_state]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Record the shapes of the routed clock wires
set clock_shapes [clock_wire_shapes $block]

# Route in detail
# The clock routing stage routed every signal net around the clock wires that it kept
# (7_1_signal_wires.odb), and the trim has changed no clock wire since except on the cells that it
# trimmed. Each signal net whose pins are as they were there takes that stage's wire, every net
# takes that stage's guides, and the router then routes the nets left without a wire and mends
# any violation; the clock nets that it moves are counted. With HOLD_CLOCK_NETS=1 the signal nets
# are routed anew instead, along new global routes, in a session of their own with the clock nets
# held as special nets (runs/clock_freeze.rst: that session leaves markers against the held wires).
if {[hold_clock_nets]} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_route_congestion.rpt
  step_done "Global routing"
  set routing [route_held route]
  set violations_routed [dict get $routing violations_routed]
  set violations_left [dict get $routing violations_left]
  set repair_nets [dict get $routing repair_nets]
  step_done "Detailed routing"
} else {
  read_guides $build_dir/7_1_signal_wires.guide
  lassign [take_routed_wires $block $build_dir/7_1_signal_wires.odb] taken left
  puts "Signal nets with the clock routing stage's wires: $taken, left to route: $left"
  step_done "Signal wires taken"
  detailed_route -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
  step_done "Detailed routing"

  # Route again the signal nets that the router's remaining violations name, up to two rounds
  proc route_again {report} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  lassign [repair_route_violations $report_dir/7_route_drc.rpt route_again 2] violations_routed violations_left repair_nets
  step_done "Route repair"
}
puts "Router violations: $violations_routed, left after repair: $violations_left, nets routed again: $repair_nets"
count_clock_wires $block $clock_shapes "signal routing"

# Check antennas and opens
check_antennas -report_file $report_dir/7_route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
report_design_area

spare_verify $spares_before "detailed routing"
write_db $build_dir/7_route.odb

# Extract the routed wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_route.spef
