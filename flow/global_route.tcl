# Global routing, repair and fill
source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set spares_before [spare_state]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use $dont_use

# Report timing at both corners and the electrical misses
proc report_slack {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; FF hold WNS %.1f ps, TNS %.1f ps; %d slew and %d capacitance misses" \
    $stage $wns $tns $hold_wns $hold_tns $slew $capacitance]
  return [list $wns $tns $hold_wns $hold_tns]
}

# Give each tie load a tie cell of its own
# One TIELO cell drove 171 loads at 785 ps of slew. The legalizer runs first, since
# repair_tie_fanout places its cells through it and stops on a floating point exception
# when it has not seen the rows.
detailed_placement
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]
detailed_placement
step_done "Tie cells"

# Rebuild the scan_en tree by location
# Placement's fanout repair strings the scan_en loads on chains of up to 30 buffers (1,211 in
# rebuild-10), which reached the last SE pin about 10 ns after the pin at SS, while the shift
# constraints give the net 7 ns. The loads are split into groups of at most 40 by halving along
# the longer side, and the groups' buffers again into groups of 16 and 8, so every SE pin and
# clock gate test enable lies three buffers below the input buffer.
set scan_input ""
set scan_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match input* [[$iterm getInst] getName]]} {
    set scan_input [$iterm getInst]
  } else {
    lappend scan_loads $iterm
  }
}
if {$scan_input eq ""} {
  error "scan_en has no input buffer"
}
set scan_root [[$scan_input findITerm Y] getNet]
set tree_nets [list $scan_root]
set tree_buffers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && ![string match spare_* [$inst getName]]} {
      lappend tree_buffers $inst
      lappend tree_nets [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
puts "scan_en tree before: [llength $tree_buffers] buffers, [llength $scan_loads] loads"

# Take out the old buffers and hang every load on the input buffer
foreach iterm $scan_loads {
  $iterm disconnect
  $iterm connect $scan_root
}
foreach inst $tree_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $tree_nets 1 end] {
  odb::dbNet_destroy $net
}

# Return groups of at most size points {x y item}, halving along the longer side
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Drive each group from a buffer at its centre, on a net of its own
proc drive_groups {groups master level root} {
  global block
  set points {}
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [ladd [lmap point $group { lindex $point 0 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [ladd [lmap point $group { lindex $point 1 }]]] / [llength $group])}]
    set index [llength $points]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_${level}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_${level}_net_$index]
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend points [list $x $y [$inst findITerm A]]
  }
  return $points
}
proc ladd {values} {
  return [tcl::mathop::+ 0 {*}$values]
}

set points {}
foreach iterm $scan_loads {
  set box [[$iterm getInst] getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set leaves [drive_groups [split_groups $points 40] BUFx4f_ASAP7_75t_R leaf $scan_root]
set middles [drive_groups [split_groups $leaves 16] BUFx12f_ASAP7_75t_R middle $scan_root]
set tops [drive_groups [split_groups $middles 8] BUFx16f_ASAP7_75t_R top $scan_root]
puts "scan_en tree after: [llength $tops] top, [llength $middles] middle and [llength $leaves] leaf buffers"
global_connect

# Legalize the new buffers with every other cell held in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_enable_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_done "scan_en tree"

# Derate the lower layers for global routing. M2 carries the cells' pin access and the rails'
# vias, so it gets the largest share held back, which keeps detailed routing short.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally, and stop on any overflow. Pin access is left to the detailed router, which
# computes it again in any case (13 minutes at this size).
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose
step_done "Global routing"
estimate_parasitics -global_routing
set routed [report_slack "Global routes"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_grt_before_endpoints.txt

# Repair slew, capacitance and fanout, then legalize and reroute what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_design.rpt
step_done "Design repair"
estimate_parasitics -global_routing
report_slack "After design repair"

# Repair setup at both corners, SLVT allowed
# Past 300 moves the repair gives each remaining endpoint a single pass. The worst slack
# reaches its floor within 300 moves, at a bank loop whose launch clock arrives late. More
# passes there gained 3.3 ns of TNS in 15 minutes, where single passes over all endpoints
# gained 11 ns in 10 minutes.
repair_timing -setup -verbose -max_iterations 300 -skip_gate_cloning -max_utilization 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_setup.rpt
step_done "Setup repair"
estimate_parasitics -global_routing
report_slack "After setup repair"

# Repair slew again, since setup repair leaves misses behind (186 in one run), then hold at
# both corners with the hold buffers freed, as for the clock tree. The margins are the 99%
# points of the routed figures' loss against global-route estimates in release 1.1.
repair_design
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_hold_by_class 8.0 9.0 12.0 -max_utilization 80
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_hold.rpt
step_done "Hold repair"
estimate_parasitics -global_routing
report_slack "After hold repair"

# Return a net with the nets that it drives through buffers and inverters
proc repeater_tree {root} {
  set tree [list $root]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

# Find the long nets of the weight broadcast and the backprojection sum. Their registers keep
# the RTL names, and the repeater trees below them carry the rest of each run along the strip.
set strip_nets [dict create]
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[$net getSigType] eq "SIGNAL" && ([string match datapath.broadcast.* $name]
      || [string match datapath.sum.* $name] || [string match {datapath.bank_slice\[*\].lane.product*} $name])} {
    foreach member [repeater_tree $net] {
      set box [$member getTermBBox]
      if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 50.0} {
        dict set strip_nets [$member getName] $member
      }
    }
  }
}

# Drive each long net through a repeater an eighth of the way towards the centre of its
# loads, and route it on M5-M7, where wires have a quarter to two fifths of M2's resistance. The
# router has one layer range for all signal nets and routes a net again only once a pin
# moves, so the range is narrowed around insert_buffer, which routes what it touches, and
# every other cell is locked while the repeaters are legalized.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_routing_layers -signal M5-M7
foreach net [dict values $strip_nets] {
  set driver [[$net getFirstOutput] getBBox]
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      incr load_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2}]
  set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2}]
  set x [expr {$driver_x + ($load_x / $loads - $driver_x) / 8}]
  set y [expr {$driver_y + ($load_y / $loads - $driver_y) / 8}]
  insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name strip_repeater -net_name strip_wire
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_strip.rpt
set_routing_layers -signal M2-M7
puts "Repeaters on [dict size $strip_nets] nets of the broadcast and the sum, routed on M5-M7"
step_done "Strip repeaters"
estimate_parasitics -global_routing

# Report timing on the repaired global routes
set repaired [report_slack "Repaired global routes"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_grt_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_grt_hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/7_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_grt_electrical.txt

# Repair antennas; the kit's technology LEF has no antenna rules, so this finds nothing today
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/7_grt_antennas.txt

# Fill every row before detailed routing. The decap cells hold M1 shapes of their own, which
# the router then avoids instead of meeting them afterwards. Each gap takes fill of its
# neighbours' Vt, so every flavour is listed.
filler_placement -prefix FILLER_ $filler_cells
check_placement -verbose
global_connect
step_done "Fill"
spare_verify $spares_before "global routing"
write_db $build_dir/7_1_global_route.odb

# Write the summary
set summary [open $report_dir/7_1_global_route_summary.txt w]
foreach label {routed repaired} {
  lassign [set $label] wns tns hold_wns hold_tns
  puts $summary [format "%s_ss_setup_wns_ps %.1f" $label $wns]
  puts $summary [format "%s_ss_setup_tns_ps %.1f" $label $tns]
  puts $summary [format "%s_ff_hold_wns_ps %.1f" $label $hold_wns]
  puts $summary [format "%s_ff_hold_tns_ps %.1f" $label $hold_tns]
}
puts $summary "cells [llength [$block getInsts]]"
close $summary
