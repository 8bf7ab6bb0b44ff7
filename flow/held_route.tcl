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

# Route, and free a pin that the router finds no access to
# The router stops with DRT-1231 where the kept wires of neighbouring nets cover a new or moved
# pin. The signal nets of the cells within 1.5 um of such a pin, its own among them, are then
# stripped too, and routing starts again, up to five times. Clock nets are special here.
set neighbour_nets 0
proc eco_route {report} {
  global block neighbour_nets
  for {set attempt 0} {1} {incr attempt} {
    set log_size [file size $::env(HELD_LOG)]
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    set handle [open $::env(HELD_LOG)]
    seek $handle $log_size
    set text [read $handle]
    close $handle
    if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed routing stopped: $message"
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "detailed routing stopped on $pin_name, which is not in the database"
    }
    set box [[$inst findITerm $mterm_name] getBBox]
    set reach [ord::microns_to_dbu 1.5]
    set freed {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        dict set freed [$net getName] $net
      }
    }
    foreach net [dict values $freed] {
      odb::dbWire_destroy [$net getWire]
    }
    incr neighbour_nets [dict size $freed]
    puts "No access to $pin_name: stripped [dict size $freed] nets of the cells beside it"
  }
}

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
