# Clock trees
source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use $dont_use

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

# Return the location of an instance in microns
proc location {inst} {
  return [lmap coordinate [$inst getLocation] { ord::dbu_to_microns $coordinate }]
}

# Return the loads of a net
proc net_loads {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue } { set iterm } }]
}

# Return the driving instance of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Split a list of load pins in halves across their wider side until each group spans at
# most the given half perimeter in microns
proc sink_groups {iterms span} {
  set xs [lmap iterm $iterms { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [location [$iterm getInst]] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location [$iterm getInst]] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
  set second [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
  return [concat [sink_groups $first $span] [sink_groups $second $span]]
}

# Return the centre of a group of load pins in microns
proc group_centre {iterms} {
  set xs [lmap iterm $iterms { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [location [$iterm getInst]] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Split the leaf nets whose registers lie far apart
# The tree builder put up to 9 registers over 130 um on one leaf buffer of a wide gate
# (95 ps of clock slew at TT behind window.load_output_gate, limit 60 ps). Every leaf net with
# a register clock pin above 40 ps at SS is split into groups of at most 40 um half perimeter.
# A leaf buffer is copied for each further group, on the same input net, so that the branch
# keeps its depth. A clock gate gets a buffer for each group. A buffer whose loads lie close
# together is moved to them and resized instead, since the tree builder's wire repair left
# one beside its leaf buffer, 80 um from its only register.
set leaf_slew_limit 40.0
set leaf_span 40.0
set wide_nets [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/CLK] slew_max_rise] > $leaf_slew_limit} {
    dict set wide_nets [[$clock_pin getNet] getName] 1
  }
}
set split_count 0
foreach net_name [dict keys $wide_nets] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [$driver getMaster]
  set gate [string match ICG* [$driver_master getName]]
  if {!$gate && ![string match BUF* [$driver_master getName]]} {
    continue
  }
  set load_count [llength [net_loads $net]]
  set groups [sink_groups [net_loads $net] $leaf_span]
  if {[llength $groups] < 2} {
    if {!$gate} {
      lassign [group_centre [lindex $groups 0]] x y
      $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $driver swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
      puts "[$net getName]: $load_count loads close together, driver [$driver getName] moved to them as a BUFx16f"
    }
    continue
  }
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$gate} {
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -location [list $x $y] -buffer_name leaf_split -net_name leaf_split_net
    } elseif {$index == 0} {
      $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    } else {
      set copy [odb::dbInst_create $block $driver_master "[$driver getName]_group$index"]
      set copy_net [odb::dbNet_create $block "${net_name}_group$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $copy setPlacementStatus PLACED
    }
    incr index
  }
  puts [format "%s: %d loads in %d groups" $net_name $load_count [llength $groups]]
  incr split_count
}
global_connect
estimate_parasitics -placement
puts "Split $split_count leaf nets"
step_done "Leaf nets"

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

# Move each late clock gate up the tree until the mean arrival of its registers is at most
# 10 ps past the register tree's at SS. The tree builder left the accumulator gates of the
# banks up to 80 ps late behind a delay buffer of their own, while the write gates of the
# same loops were on time, and that skew cost the accumulation loops 88 ps in place-06's
# tree. A gate moves to the input net of the buffer that drives it, one level a round, and
# a buffer left without loads is removed. Early gates are delayed in the next step.
set raised_count 0
for {set round 0} {$round < 4} {incr round} {
  set raised 0
  dict for {gate pins} $gate_pins {
    set lateness [expr {[mean [lmap pin $pins { arrival $pin max }]] - $target}]
    if {$lateness <= 10.0} {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upper_net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    if {[llength [net_loads $net]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr raised
  }
  puts [format "Round %d: %d late gates moved up one level" $round $raised]
  incr raised_count $raised
  if {$raised == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Moved $raised_count late gates up the tree"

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
        -buffer_name gate_delay_$delay_count -net_name gate_delay_net_$delay_count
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
# 50 ps of hold at FF and the slice registers launch close to that. The tap is a BUFx12f,
# since the two clock pins load it with 50 fF and a BUFx4f gave them 80 ps of slew at TT.
set tap_lead 15.0
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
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

# Slow each tap that leads by more than 30 ps at SS through a delay cell ahead of it, since
# the steps of the tree are too coarse for the window of 10 to 40 ps, and routing moved the
# taps of cts-01 up to 16 ps further ahead at SS. Every size is tried on all such taps at
# once, and each tap keeps the choice that brings its lead at SS nearest 20 ps while it stays
# at least 10 ps at FF, no delay cell included. An HB1 alone takes about 35 ps off the lead
# at SS, so the smallest step is a BUFx2.
set trim_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set trims [dict create]
set trial_leads [dict create]
dict for {name tap} $taps {
  set slow_lead [lead $name slow]
  if {$slow_lead > 30.0} {
    dict set trial_leads $name [list [list none $slow_lead [lead $name fast]]]
    set tap_input [[dict get $tap tap] findITerm A]
    insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins [pin_name $tap_input]] \
      -buffer_name tap_delay -net_name tap_delay_net
    dict set trims $name [net_driver [$tap_input getNet]]
  }
}
foreach cell $trim_cells {
  if {[dict size $trims] == 0} {
    break
  }
  dict for {name driver} $trims {
    $driver swapMaster [$db findMaster $cell]
  }
  estimate_parasitics -placement
  dict for {name driver} $trims {
    dict lappend trial_leads $name [list $cell [lead $name slow] [lead $name fast]]
  }
}
dict for {name driver} $trims {
  set best [lindex [dict get $trial_leads $name] 0]
  foreach trial [dict get $trial_leads $name] {
    lassign $trial cell slow_lead fast_lead
    if {$fast_lead >= 10.0 && abs($slow_lead - 20.0) < abs([lindex $best 1] - 20.0)} {
      set best $trial
    }
  }
  if {[lindex $best 0] eq "none"} {
    set tap_input [[dict get $taps $name tap] findITerm A]
    set delay_net [$tap_input getNet]
    set source_net [[$driver findITerm A] getNet]
    $tap_input disconnect
    $tap_input connect $source_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $delay_net
  } else {
    $driver swapMaster [$db findMaster [lindex $best 0]]
  }
  puts [format "%s trimmed by %s: %.1f ps ahead at SS, %.1f ps at FF" $name {*}$best]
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
      -buffer_name cfg_clock_delay_$stage -net_name cfg_clock_delay_net_$stage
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
# Gate cloning stays off, since it cloned window.skid_gate's clock gate onto the leaf net of the
# original, 118 ps of clock slew at SS away from its buffer.
set_dont_use $dont_use
repair_timing -setup -repair_tns 20 -skip_gate_cloning -max_utilization 75
step_done "Setup repair"

# Repair hold at both corners with the hold buffers HB1 to HB4 freed. The platform bars them
# with the other weak xp cells to ease routing, and sign-off bars no kit cell. With BUFx2
# cells alone and a margin of 20 ps, hold repair added 7% of area and stopped at -50.8 ps.
# The margin stays at 10 ps, which left 19 endpoints under 5 ps on the global routes of
# cts-02. A direct scan hop on one leaf has only about 18 ps of hold slack at FF, so a
# margin of 20 ps put a buffer on nearly every hop (14,728 hold cells against 10,004) and
# took SS setup from -15 to -92 ps in a bank loop.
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
    # Name the net apart from its buffer. A net and an instance of the same name make SPEF readers
    # take the net's nodes for pins of the instance (STA-1652 on route-03).
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay_net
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

# Report the worst slew at register and macro clock pins, and the hold cells
set clock_slew 0.0
set slowest_pin ""
foreach inst [$block getInsts] {
  foreach pin_name {CLK rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max_rise]
      if {$slew > $clock_slew} {
        set clock_slew $slew
        set slowest_pin [$inst getName]/$pin_name
      }
    }
  }
}
set hold_cells [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] hold*]]
puts [format "Worst clock pin slew %.1f ps at %s; %d hold cells" $clock_slew $slowest_pin $hold_cells]

set summary [open $report_dir/6_cts_summary.txt w]
puts $summary [format "ss_setup_wns_ps %.1f" $wns]
puts $summary [format "ss_setup_tns_ps %.1f" $tns]
puts $summary [format "ff_hold_wns_ps %.1f" $hold_wns]
puts $summary [format "ff_hold_tns_ps %.1f" $hold_tns]
puts $summary [format "clock_slew_ps %.1f" $clock_slew]
puts $summary "hold_cells $hold_cells"
puts $summary "cells [llength [$block getInsts]]"
close $summary
