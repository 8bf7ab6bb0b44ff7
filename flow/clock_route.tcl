# Clock routing
source [file dirname [info script]]/setup.tcl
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
