# Timing ECO on the routed database
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
read_db $build_dir/7_route.odb
set block [ord::get_db_block]
set spares_before [spare_state]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use $dont_use

# Read the routed wires' parasitics at both corners
# The kit has one set of extraction rules, so both corners read the same parasitics. They come
# from the routing stage's own session, since extraction here would order every wire anew.
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
step_done "Parasitics"

# Report timing before the ECO
proc report_slack {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  set slow_hold_wns [sta::worst_slack -min -corner slow]
  puts [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; FF hold WNS %.1f ps, TNS %.1f ps; SS hold WNS %.1f ps" \
    $stage $wns $tns $hold_wns $hold_tns $slow_hold_wns]
  return [list $wns $tns $hold_wns $hold_tns $slow_hold_wns]
}
set before [report_slack "Routed"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_2_eco_before_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_2_eco_before_hold_endpoints.txt

# Record every cell's master, place and orientation, to find what the repair touches
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# List the registers and clock cells, whose clock nets are routed and frozen
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {[$master isSequential] || $clock_driver} {
    lappend held $inst
  }
}
puts "Registers and clock cells held: [llength $held]"

# Take out the fill to free the sites
remove_fillers
global_route -start_incremental

# Repair slew with a margin. Sign-off's extraction of route-03 read 7 pins up to 329 ps against the
# 320 ps limit, which the flow's own parasitics showed inside it.
repair_design -slew_margin 10
step_done "Design repair"

# Repair setup by sizing and Vt swaps only, then hold
# Buffering for setup on global-route parasitics made no progress in 35 minutes at this size,
# while sizing leaves the nets in place. A 5 ps margin covers the reroute: on rebuild-02 a path
# repaired to -0.2 ps read -0.25 ps at sign-off.
spare_flops_hold 1
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 80
spare_flops_hold 0
step_done "Setup repair"
repair_timing -hold -hold_margin 5 -max_utilization 80
step_done "Hold repair"

# Give the scan inputs a hold margin of their own
# Clock nets are routed before the signal nets and never again, so the reroute of the nets that
# the ECO touches moves a scan hop's hold by little. A scan input under the margin at either
# corner gets a buffer beside it, up to three.
set scan_margin 5.0
set scan_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/SI"]
    set slack [get_property $pin slack_min]
    if {$slack < $scan_margin} {
      lappend short [list $inst $slack]
    }
  }
  puts [format "Round %d: %d scan inputs under %.0f ps of hold slack" $round [llength $short] $scan_margin]
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry inst slack
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/SI"] \
      -location [lmap coordinate [$inst getLocation] { ord::dbu_to_microns $coordinate }] \
      -buffer_name scan_hold -net_name scan_hold_net
    incr scan_buffers
  }
}
puts "Scan hold buffers added: $scan_buffers"
step_done "Scan input hold"

# Give resized registers and clock cells their masters back
# Their clock pins sit on frozen clock wires, so only a Vt swap, which keeps the footprint, stays.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set restored 0
foreach inst $held {
  set original [lindex [dict get $cells_before [$inst getName]] 0]
  if {[footprint $original] ne [footprint [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    incr restored
  }
}
puts "Registers and clock cells given their masters back: $restored"

# Legalize the new and resized cells with every other cell held in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
step_done "Legalization"

# Strip the wires of every net on a new, resized or moved cell, so the router connects its pins
# anew. The router keeps existing wires as they are, so a net whose pins moved would stay open.
# A Vt swap keeps the cell's footprint and pins, so its nets keep their wires.
set touched {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {[list $master $location $orient] eq $now} {
      continue
    }
    if {[footprint $master] eq [footprint [lindex $now 0]] && $location eq [lindex $now 1] && $orient eq [lindex $now 2]} {
      incr vt_swaps
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Vt swaps kept on their wires: $vt_swaps"

set clock_touched [llength [lmap net [dict values $touched] { if {[$net getSigType] eq "CLOCK"} { set net } else { continue } }]]
puts "Nets to route again: [dict size $touched], $clock_touched of them clock nets"
if {$clock_touched > 0} {
  error "the ECO touched $clock_touched clock nets"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_2_eco_congestion.rpt
step_done "Incremental global routing"

# Fill the rows again and route the touched nets
filler_placement -prefix FILLER_ $filler_cells
check_placement -verbose
global_connect

# Route the touched nets
# Every net is routed in this session, and the clock nets that moved are counted. With
# HOLD_CLOCK_NETS=1 the touched nets are routed in a session of their own with the clock nets held
# as special nets, which did not converge (freeze-02).
set clock_shapes [clock_wire_shapes $block]
if {[hold_clock_nets]} {
  set routing [route_held eco]
  set neighbour_nets [dict get $routing neighbour_nets]
  set violations_routed [dict get $routing violations_routed]
  set violations_left [dict get $routing violations_left]
  set repair_nets [dict get $routing repair_nets]
  puts "Neighbouring nets stripped for pin access: $neighbour_nets"
  step_done "Detailed routing"
} else {
  set ::route_log $::env(ECO_LOG)
  set neighbour_nets 0
  eco_route $report_dir/7_2_eco_drc.rpt
  puts "Neighbouring nets stripped for pin access: $neighbour_nets"
  step_done "Detailed routing"
  # Route again the signal nets that the router's remaining violations name, up to two rounds
  lassign [repair_route_violations $report_dir/7_2_eco_drc.rpt eco_route 2] violations_routed violations_left repair_nets
  step_done "Route repair"
}
puts "Router violations: $violations_routed, left after repair: $violations_left, nets routed again: $repair_nets"
count_clock_wires $block $clock_shapes "the ECO's routing"

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
spare_verify $spares_before "the timing ECO"
write_db $build_dir/7_2_eco.odb

# Report timing after the ECO on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_2_eco.spef
read_spef -corner slow $build_dir/7_2_eco.spef
read_spef -corner fast $build_dir/7_2_eco.spef
set after [report_slack "After the ECO"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_2_eco_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_2_eco_hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/7_2_eco_paths.txt
set summary [open $report_dir/7_2_eco_summary.txt w]
foreach label {before after} {
  lassign [set $label] wns tns hold_wns hold_tns slow_hold_wns
  puts $summary [format "%s_ss_setup_wns_ps %.1f" $label $wns]
  puts $summary [format "%s_ss_setup_tns_ps %.1f" $label $tns]
  puts $summary [format "%s_ff_hold_wns_ps %.1f" $label $hold_wns]
  puts $summary [format "%s_ff_hold_tns_ps %.1f" $label $hold_tns]
  puts $summary [format "%s_ss_hold_wns_ps %.1f" $label $slow_hold_wns]
}
puts $summary "rerouted_nets [expr {[dict size $touched] + $neighbour_nets}]"
puts $summary "neighbour_nets $neighbour_nets"
puts $summary "router_violations $violations_routed"
puts $summary "repair_nets $repair_nets"
puts $summary "router_violations_left $violations_left"
puts $summary "scan_hold_buffers $scan_buffers"
close $summary
