# Routing with the clock nets held
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
set held_dir $::env(HELD_DIR)
set stage $::env(HELD_STAGE)

# Read the stage's design from its DEF
# The router moves the wires of ordinary nets, whatever their wire type or dont_touch flag, and
# turning nets special in a session read from the .odb crashed it, so this session starts from
# the DEF and its database is thrown away once the stage has taken the routed nets from it.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $held_dir/held.def
set block [ord::get_db_block]

# Add the V1 corner obstructions, which the DEF and the kit's LEF do not carry
set guarded [guard_v1_corners 27]
puts "V1 corner obstructions by master: $guarded"

# Hold every routed clock net as a special net of the same shapes
read_guides $held_dir/held.guide
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  }
}
puts "Clock nets held as special nets: $held"
set_routing_layers -signal M2-M7 -clock M4-M7
step_done "Held nets"

# Route again the signal nets that the router's remaining violations name, up to two rounds
proc route_again {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

set ::route_log $::env(HELD_LOG)
set neighbour_nets 0

# Route in detail
if {$stage eq "clock_trim"} {
  detailed_route -output_drc $report_dir/7_1_clock_trim_drc.rpt -droute_end_iter 64 -verbose 1
  lassign [count_route_violations $report_dir/7_1_clock_trim_drc.rpt] violations_routed
  set violations_left $violations_routed
  set repair_nets 0
} elseif {$stage eq "route"} {
  detailed_route -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
  step_done "Detailed routing"
  lassign [repair_route_violations $report_dir/7_route_drc.rpt route_again 2] violations_routed violations_left repair_nets
} elseif {$stage eq "eco"} {
  eco_route $report_dir/7_2_eco_drc.rpt
  puts "Neighbouring nets stripped for pin access: $neighbour_nets"
  step_done "Detailed routing"
  lassign [repair_route_violations $report_dir/7_2_eco_drc.rpt eco_route 2] violations_routed violations_left repair_nets
} else {
  error "no routing is set for stage $stage"
}
puts "Router violations: $violations_routed, left after repair: $violations_left, nets routed again: $repair_nets"
step_done "Route repair"

# Hand the routed nets back to the stage
write_db $held_dir/routed.odb
set result [open $held_dir/result.txt w]
puts $result [list violations_routed $violations_routed violations_left $violations_left \
  repair_nets $repair_nets neighbour_nets $neighbour_nets held_nets $held]
close $result
