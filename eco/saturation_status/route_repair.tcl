# Route repair after the saturation status ECO
source [file dirname [info script]]/../../flow/setup.tcl
read_db $build_dir/eco_routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../../flow/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the nets of the violations that the ECO's router left
# The router can end with a few shorts that its last passes no longer move. Routing those nets
# again in a session of their own, with their neighbours' wires in place, clears them.
set report $report_dir/eco_drc.rpt
if {![file exists $report]} {
  error "$report does not exist"
}
set handle [open $report]
set text [read $handle]
close $handle
set violations [regexp -all {violation type} $text]
set nets [dict create]
foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach {net_match name} [regexp -all -inline {net:(\S+)} $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the report names net $name, which the database does not hold"
    }
    # Leave the supply nets, and route the signal net beside them
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    dict set nets $name $net
  }
}
puts "Violations in $report: $violations, on [dict size $nets] nets"
if {$violations > 0 && [dict size $nets] == 0} {
  error "the report lists violations but names no net"
}

# Route those nets again
if {[dict size $nets] > 0} {
  foreach net [dict values $nets] {
    puts "Routing again: [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  set handle [open $report_dir/route_repair_drc.rpt]
  set left [regexp -all {violation type} [read $handle]]
  close $handle
  if {$left > 0} {
    error "$left violations are left after the repair"
  }
}
global_connect
write_db $build_dir/eco_repaired.odb

set summary [open $report_dir/route_repair_summary.txt w]
puts $summary "violations_before $violations"
puts $summary "nets_routed_again [dict size $nets]"
puts $summary "violations_after 0"
close $summary
