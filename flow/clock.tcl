# Clock trees
source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use $dont_use

# Estimate clock wires on M5, where the trees run, rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the macro clock pins off core_clk. The tree builder would give them a macro tree of
# their own, clocked well apart from the registers beside them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
    lappend macros $inst
  }
}
puts "Disconnected the clock pins of [llength $macros] macros"

# Build both trees from their west-edge pins
# Non-default rules on the trunks stop later repairs with ODB-0445, so the tree gets none.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
step_done "Clock tree synthesis"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the ps arrival of a clock pin, late at SS or early at FF
proc arrival {pin_name min_max} {
  return [get_property [get_pins $pin_name] arrival_${min_max}_rise]
}

# Return the mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the name of an instance pin as STA knows it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the pins that a clock net reaches through buffers
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sort the core_clk sinks into clock gates and the registers on the register tree
set gate_pins [dict create]
set free_pins {}
foreach iterm [tree_sinks [[$block findBTerm core_clk] getNet]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_pins [$inst getName] [lmap sink [tree_sinks [[$inst findITerm GCLK] getNet]] { pin_name $sink }]
  } elseif {[[$inst getMaster] isSequential]} {
    lappend free_pins [pin_name $iterm]
  }
}
set target [mean [lmap pin $free_pins { arrival $pin max }]]
puts [format "%d clock gates, %d registers on the register tree at %.1f ps at SS" \
  [dict size $gate_pins] [llength $free_pins] $target]

# Delay each early clock gate until the mean arrival of its registers meets that of the
# register tree at SS. The tree builder balances the gates only in whole root buffers and
# by averages, which left gated branches 50 ps early and 30 ps late. One buffer at every
# early gate first gives the delay of a stage, and later rounds add as many as each
# gate's shortfall needs.
set stage_delay 0.0
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set delayed [dict create]
  set worst 0.0
  dict for {gate pins} $gate_pins {
    set gate_arrival [mean [lmap pin $pins { arrival $pin max }]]
    set shortfall [expr {$target - $gate_arrival}]
    set worst [expr {max($worst, $shortfall)}]
    if {$stage_delay == 0.0} {
      set count [expr {$shortfall > 10.0}]
    } else {
      set count [expr {max(0, round($shortfall / $stage_delay))}]
    }
    if {$count == 0} {
      continue
    }
    set location [lmap coordinate [[$block findInst $gate] getLocation] { ord::dbu_to_microns $coordinate }]
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -location $location \
        -buffer_name gate_delay_$delay_count -net_name gate_delay_$delay_count
      incr delay_count
    }
    dict set delayed $gate [list $gate_arrival $count]
  }
  puts [format "Round %d: largest shortfall %.1f ps, %d gates delayed" $round $worst [dict size $delayed]]
  if {[dict size $delayed] == 0} {
    break
  }
  estimate_parasitics -placement
  if {$stage_delay == 0.0} {
    set stage_delay [mean [lmap gate [dict keys $delayed] {
      expr {[mean [lmap pin [dict get $gate_pins $gate] { arrival $pin max }]] - [lindex [dict get $delayed $gate] 0]}
    }]]
    puts [format "Delay of a stage %.1f ps at SS" $stage_delay]
  }
}
puts "Added $delay_count delay buffers ahead of the clock gates"
step_done "Gated branch balance"

# Return the ps arrival of a clock pin early at one corner, read from the path tags since
# arrival_min_rise gives the earliest over both corners
proc early_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise min]
  set early ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$early eq "" || $time < $early} {
        set early $time
      }
    }
  }
  $paths finish
  return $early
}

# Return the early lead of a macro over its slice registers at one corner
proc lead {name corner} {
  global taps
  sta::worst_slack_cmd max
  set slice [mean [lmap pin [dict get $taps $name slice_pins] { early_arrival $pin $corner }]]
  return [expr {$slice - [early_arrival "$name/rclk" $corner]}]
}

# Hang each macro on the register tree through a tap buffer beside its clock pins. The tap
# comes from the lowest ungated clock net that puts the macro at least 15 ps ahead of the
# bank's slice registers at FF (about 20 ps is the aim), because every macro input needs
# 50 ps of hold at FF and the slice registers launch close to that.
set tap_lead 15.0
set tap_master [$db findMaster BUFx4f_ASAP7_75t_L]
set taps {}
foreach macro $macros {
  set name [$macro getName]
  regsub {[^.]+\.[^.]+$} $name {} prefix

  # Find the bank's slice registers, which the slice script fixed
  set slice_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]
        && [string first $prefix [$inst getName]] == 0} {
      lappend slice_pins "[$inst getName]/CLK"
    }
  }

  # List the ungated nets from the root down to the first slice register's clock gate
  set net [[[$block findInst [lindex [split [lindex $slice_pins 0] /] 0]] findITerm CLK] getNet]
  set candidates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set candidates [linsert $candidates 0 $net]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $driver_master]} {
      set candidates {}
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "clock of $name passes $driver_master [$driver getName]"
    }
  }
  set candidates [linsert $candidates 0 $net]

  # Place the tap buffer outside the halo, level with the clock pins
  set pin_box [[$macro findITerm rclk] getBBox]
  set box [$macro getBBox]
  set offset [ord::microns_to_dbu 2.5]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [$tap_master getWidth]}]
  }
  set tap [odb::dbInst_create $block $tap_master "${prefix}memory.clock_tap"]
  $tap setLocation $x [$pin_box yMin]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${prefix}memory.tap_clock"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$macro findITerm rclk] connect $tap_net
  [$macro findITerm wclk] connect $tap_net
  dict set taps $name [dict create tap $tap candidates $candidates slice_pins $slice_pins choice -1]
}
global_connect

# Try each depth of the ungated tree for every open tap at once, from the lowest net upwards
for {set depth 0} {$depth < 12} {incr depth} {
  set tried {}
  dict for {name tap} $taps {
    if {[dict get $tap choice] < 0 && $depth < [llength [dict get $tap candidates]]} {
      set input [[dict get $tap tap] findITerm A]
      $input disconnect
      $input connect [lindex [dict get $tap candidates] end-$depth]
      lappend tried $name
    }
  }
  if {[llength $tried] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach name $tried {
    set advance [lead $name fast]
    puts [format "%s: depth %d, %.1f ps ahead of its slice registers at FF" $name $depth $advance]
    if {$advance >= $tap_lead} {
      dict set taps $name choice $depth
    }
  }
}

# Slow each tap that leads by more than 38 ps at SS through a hold buffer ahead of it, since
# the steps of the tree are too coarse for the window of 10 to 40 ps. The sizes are tried
# from the smallest.
set trims [dict create]
dict for {name tap} $taps {
  if {[lead $name slow] > 38.0} {
    set tap_input [[dict get $tap tap] findITerm A]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins [pin_name $tap_input]] \
      -buffer_name tap_delay -net_name tap_delay
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set trims $name [$iterm getInst]
      }
    }
  }
}
foreach size {2 3 4} {
  if {[dict size $trims] == 0} {
    break
  }
  estimate_parasitics -placement
  set still_open [dict create]
  dict for {name driver} $trims {
    if {[lead $name slow] > 38.0} {
      $driver swapMaster [$db findMaster HB${size}xp67_ASAP7_75t_L]
      dict set still_open $name $driver
    }
  }
  set trims $still_open
}
estimate_parasitics -placement

# Report the taps
dict for {name tap} $taps {
  puts [format "%s tapped %.1f ps ahead of its slice registers at FF, %.1f ps at SS" $name \
    [lead $name fast] [lead $name slow]]
}
step_done "Macro taps"

# Find the registers on both ends of the crossing paths
set crossing [dict create core_clk {} cfg_clk {}]
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string match */CLK $start]} {
      dict set crossing $from $start 1
    }
    set end [get_property $path_end endpoint]
    set cell [get_cells -of_objects $end]
    if {[llength $cell] > 0 && ![string match ICG* [get_property $cell ref_name]]} {
      dict set crossing $to "[get_full_name $cell]/CLK" 1
    }
  }
}
puts "Crossing registers: [dict size [dict get $crossing core_clk]] on core_clk,\
  [dict size [dict get $crossing cfg_clk]] on cfg_clk"

# Return the late arrival at the first cell that a clock pin drives, which holds its source latency
proc source_arrival {clock} {
  set iterm [lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0]
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Return the mean late insertion delay of a clock at its crossing registers, without source latency
proc crossing_insertion {clock} {
  global crossing
  set source [source_arrival $clock]
  return [expr {[mean [lmap pin [dict keys [dict get $crossing $clock]] { arrival $pin max }]] - $source}]
}

# Delay the cfg_clk tree at its root buffer until its insertion delay at the crossing registers
# matches the core_clk tree's at SS. One buffer first gives the delay of a stage, and later
# rounds add as many as the shortfall needs. The buffers stand beside the root buffer, so
# that none of them drives the long wire from the pin.
set root_net [[$block findBTerm cfg_clk] getNet]
set root_buffer [[lindex [$root_net getITerms] 0] getInst]
set location [lmap coordinate [$root_buffer getLocation] { ord::dbu_to_microns $coordinate }]
set shortfall [expr {[crossing_insertion core_clk] - [crossing_insertion cfg_clk]}]
set stage_delay 0.0
set stages 0
for {set round 0} {$round < 6} {incr round} {
  puts [format "cfg_clk insertion at the crossing registers %.1f ps short of core_clk's at SS" $shortfall]
  if {$shortfall < max($stage_delay / 2, 5.0)} {
    break
  }
  set count 1
  if {$stage_delay > 0} {
    set count [expr {max(1, round($shortfall / $stage_delay))}]
  }
  for {set stage $stages} {$stage < $stages + $count} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location $location \
      -buffer_name cfg_clock_delay_$stage -net_name cfg_clock_delay_$stage
  }
  incr stages $count
  estimate_parasitics -placement
  set previous $shortfall
  set shortfall [expr {[crossing_insertion core_clk] - [crossing_insertion cfg_clk]}]
  set stage_delay [expr {($previous - $shortfall) / $count}]
}
puts "Added $stages delay buffers at the root of cfg_clk"
step_done "cfg_clk balance"

# Time with the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup at both corners, SLVT allowed
set_dont_use $dont_use
repair_timing -setup -repair_tns 20 -max_utilization 75
step_done "Setup repair"

# Repair hold with margin at both corners, with the hold buffers HB1 to HB4 freed. The
# platform bars them with the other xp cells, but each gives two to three times the delay
# of BUFx2 for its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_utilization 75
step_done "Hold repair"

# Delay each register pin that hold repair left within 5 ps of its hold check by a hold
# buffer at the pin, where setup has slack for three times the shortfall. Hold repair
# leaves a few short, scan inputs of the latest registers among them.
set hold_delay_count 0
for {set round 0} {$round < 4} {incr round} {
  # Read the path ends before any setup slack, which frees them
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 5.0] {
    lappend ends [get_property $path_end endpoint] [expr {5.0 - [get_property $path_end slack]}]
  }
  set short_pins {}
  foreach {pin shortfall} $ends {
    if {[string first / [get_full_name $pin]] > 0 && [get_property $pin slack_max] > 3 * $shortfall + 20.0} {
      lappend short_pins $pin $shortfall
    }
  }
  puts "Round $round: [expr {[llength $short_pins] / 2}] endpoints short of hold"
  if {[llength $short_pins] == 0} {
    break
  }
  foreach {pin shortfall} $short_pins {
    set cell HB4xp67_ASAP7_75t_R
    if {$shortfall < 10.0} {
      set cell HB2xp67_ASAP7_75t_R
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay
    incr hold_delay_count
  }
  estimate_parasitics -placement
}
puts "Added $hold_delay_count hold buffers at register pins"
step_done "Hold delays"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
step_done "Detailed placement"
write_db $build_dir/6_cts.odb

# Report timing at SS and FF
estimate_parasitics -placement
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]
puts [format "SS setup WNS %.1f ps, TNS %.1f ps; FF hold WNS %.1f ps, TNS %.1f ps" $wns $tns $hold_wns $hold_tns]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/6_cts_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/6_cts_hold_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $report_dir/6_cts_hold.txt
report_checks -path_delay min -scenes fast -to [get_pins */wdata_in*] -group_path_count 5 > $report_dir/6_cts_macro_hold.txt
report_clock_skew -hold -scenes fast > $report_dir/6_cts_skew.txt

# Report the crossing paths at both corners
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach scene {slow fast} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -scenes $scene \
      > $report_dir/6_cts_${from}_to_${to}_$scene.txt
  }
}

set summary [open $report_dir/6_cts_summary.txt w]
puts $summary [format "ss_setup_wns_ps %.1f" $wns]
puts $summary [format "ss_setup_tns_ps %.1f" $tns]
puts $summary [format "ff_hold_wns_ps %.1f" $hold_wns]
puts $summary [format "ff_hold_tns_ps %.1f" $hold_tns]
puts $summary "cells [llength [$block getInsts]]"
close $summary
