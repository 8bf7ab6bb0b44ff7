# Clock routing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
read_db $build_dir/7_1_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the guides of the clock nets alone
# The detailed router routes every net that has a guide, so the signal nets' guides are
# cleared here and global routing makes them again before the signal nets are routed.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } elseif {[llength [$net getGuides]] > 0} {
    $net clearGuides
  }
}
puts "Routing [llength $clock_nets] clock nets"

# Keep the router's pin-access cuts off the corners of the cells' own V1 cuts
# The obstructions go into the masters of this database, so every later routing sees them.
# 27 nm is the deck's corner rule for a cut with an M2 end-cap beside one without (V1.S.4),
# which covers V1.S.2 (23 nm, both with end-caps); the router's own VIA12 always has one.
set guarded [guard_v1_corners 27]
puts "V1 corner obstructions by master: $guarded"

# Route the clock nets
detailed_route -output_drc $report_dir/7_clock_route_drc.rpt -droute_end_iter 64 -verbose 1
step_done "Clock routing"

# Route the signal nets around the clock wires
# With only the clock nets guided, the router sees the signal pins but not where their nets must
# reach them, so clock M2 can cover the only access of a signal pin. Routing every net after the
# trim then moved 35 to 48 clock nets (rebuild-09, rebuild-11), and a session that holds the clock
# nets as special nets left M2 shorts at such pins (freeze-01) or end-of-line markers against the
# held wires that the same wires as ordinary nets don't give (freeze-03). So every signal net is
# routed here, as the routing stage routed it, with the clock wires free to give way. The clock
# nets keep the wires that this routing leaves them; the whole routing and its guides are written
# for the routing stage, and the signal nets lose their wires and guides here, so that the trim
# works on the clock wires alone.
set clock_shapes [clock_wire_shapes $block]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_1_clock_route_congestion.rpt
step_done "Global routing of the signal nets"
detailed_route -output_drc $report_dir/7_1_clock_route_signals_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
step_done "Signal routing"
proc route_again {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
lassign [repair_route_violations $report_dir/7_1_clock_route_signals_drc.rpt route_again 2] \
  violations_routed violations_left repair_nets
puts "Router violations with the signal nets: $violations_routed, left after repair: $violations_left,\
  nets routed again: $repair_nets"
step_done "Route repair"
count_clock_wires $block $clock_shapes "signal routing in the clock routing stage"
write_db $build_dir/7_1_signal_wires.odb
write_guides $build_dir/7_1_signal_wires.guide
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
  $net clearGuides
}
puts "Signal nets whose wires were removed again: $signal_nets"

set open 0
foreach net $clock_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr open
  }
}
if {$open > 0} {
  error "$open clock nets have no wire"
}

# Write the routed clocks before extraction
# Extraction orders every routed wire anew in the database, and the detailed router later broke
# thousands of such nets that it had not touched, so each stage writes its database first and
# extracts after, and later stages read the written parasitics.
write_db $build_dir/7_1_clock_wires.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_1_clock_wires.spef
