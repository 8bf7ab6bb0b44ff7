# Clock trees
source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set spares_before [spare_state]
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

set_propagated_clock [all_clocks]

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

# Return the pins that a net reaches through buffers, stopping at other cells
proc through_buffers {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the worst late slew in ps at a list of load pins
proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Split a list of load pins in halves across their wider side until each half holds at most
# the given count
proc split_by_count {iterms count} {
  if {[llength $iterms] <= $count} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [location [$iterm getInst]] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location [$iterm getInst]] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
  set second [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
  return [concat [split_by_count $first $count] [split_by_count $second $count]]
}

# Find the clock gates and ungated registers on core_clk
set core_net [[$block findBTerm core_clk] getNet]
set gates {}
set ungated {}
foreach iterm [through_buffers $core_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[$master isSequential]} {
    lappend ungated $iterm
  }
}
puts "core_clk drives [llength $gates] clock gates and [llength $ungated] ungated registers"
set cfg_gates {}
foreach iterm [through_buffers [[$block findBTerm cfg_clk] getNet]] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend cfg_gates [$iterm getInst]
  }
}
puts "cfg_clk drives [llength $cfg_gates] clock gates"

# Clone each clock gate once for every compact group of its registers
# A group spans at most 24 um of half perimeter and holds at most 24 registers, about 19 fF,
# which the kit's larger gates drive within the clock-pin slew limit. Each clone takes the
# gate's clock, enable and test enable, and the first group keeps the gate itself.
set group_span 24.0
set group_count 24
set gate_groups {}
set cfg_gate_groups {}
set clone_count 0
foreach gate [concat $gates $cfg_gates] {
  set on_core [expr {$gate in $gates}]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $gated_net]
  if {[llength $loads] == 0} {
    continue
  }
  set groups {}
  foreach group [sink_groups $loads $group_span] {
    lappend groups {*}[split_by_count $group $group_count]
  }
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$cell findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clone_count
    }
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
    if {$on_core} {
      lappend gate_groups $cell
    } else {
      lappend cfg_gate_groups $cell
    }
    incr index
  }
}
puts "Cloned [llength $gates] core_clk gates into [llength $gate_groups] and [llength $cfg_gates] cfg_clk gates into [llength $cfg_gate_groups], $clone_count clones"

# Give each group of ungated registers a leaf buffer
set leaf_buffers {}
set leaf_index 0
foreach group [concat {*}[lmap part [sink_groups $ungated $group_span] { split_by_count $part $group_count }]] {
  lassign [group_centre $group] x y
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "core_leaf_$leaf_index"]
  set leaf_net [odb::dbNet_create $block "core_leaf_net_$leaf_index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $group 0] getNet]
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  incr leaf_index
}
global_connect
puts "Added [llength $leaf_buffers] leaf buffers for [llength $ungated] ungated registers"
step_done "Clock gates and leaf buffers"

# Build the core trunk along the strip
# The root buffer beside the west-edge pin drives a repeater and the centre buffer, which splits
# into halves, quarters and eighths at equal wire lengths. The trunk runs at the pin's height,
# above the bank macros, and each eighth's tap drives the gates and leaf buffers in its eighth.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
proc trunk_buffer {name x y input_net} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
set sinks [concat $gate_groups $leaf_buffers]
foreach cell $sinks {
  set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
  [$cell findITerm $input] disconnect
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_y $pin_y
set root_net [trunk_buffer core_trunk_root [expr {$core_left + 1.0}] $pin_y $core_net]
set centre_x [expr {$core_left + $core_width / 2}]
set feed_net [trunk_buffer core_trunk_feed [expr {$core_left + $core_width / 4}] $trunk_y $root_net]
set level_nets [list [trunk_buffer core_trunk_centre $centre_x $trunk_y $feed_net]]
set level_xs [list $centre_x]
foreach {level offset} [list half 4 quarter 8 eighth 16] {
  set nets {}
  set xs {}
  foreach net $level_nets x $level_xs {
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $core_width / $offset}]
      lappend nets [trunk_buffer "core_trunk_${level}_[llength $nets]" $child_x $trunk_y $net]
      lappend xs $child_x
    }
  }
  set level_nets $nets
  set level_xs $xs
}
set eighth_width [expr {$core_width / 8}]
set eighth_sinks [lrepeat 8 {}]
foreach cell $sinks {
  set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
  set x [lindex [location $cell] 0]
  set eighth [expr {min(7, max(0, int(($x - $core_left) / $eighth_width)))}]
  lset eighth_sinks $eighth [concat [lindex $eighth_sinks $eighth] [$cell findITerm $input]]
}
puts [format "Core trunk at y %.1f um with %d eighth taps" $trunk_y [llength $level_nets]]

# Split each eighth into four quarters of its area, each with a tap at its centre
# An eighth's tap alone drove up to 40 branch buffers at 113 ps of slew at SS, which spread
# the branches over 60 ps.
set quarter_nets {}
set quarter_sinks {}
foreach tap_net $level_nets sinks_here $eighth_sinks x $level_xs {
  set parts [dict create]
  foreach iterm $sinks_here {
    lassign [location [$iterm getInst]] sink_x sink_y
    dict lappend parts [expr {($sink_x >= $x) + 2 * ($sink_y >= $trunk_y)}] $iterm
  }
  foreach part {0 1 2 3} {
    if {![dict exists $parts $part]} {
      continue
    }
    set part_x [expr {$x + ($part % 2 ? 1 : -1) * $eighth_width / 4}]
    set part_y [expr {$trunk_y + ($part / 2 ? 1 : -1) * $core_height / 4}]
    lappend quarter_nets [trunk_buffer "core_trunk_part_[llength $quarter_nets]" $part_x $part_y $tap_net]
    lappend quarter_sinks [dict get $parts $part]
  }
}

# Drive each part's gates and leaf buffers through branch buffers
# A branch takes up to 16 gates or leaf buffers within 30 um of half perimeter, so that every
# gated register sits three cells below its part's tap.
set branch_buffers {}
foreach tap_net $quarter_nets sinks_here $quarter_sinks {
  foreach group [concat {*}[lmap part [sink_groups $sinks_here 30.0] { split_by_count $part 16 }]] {
    lassign [group_centre $group] x y
    set name "core_branch_[llength $branch_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set branch_net [odb::dbNet_create $block "${name}_net"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $branch_net
    foreach iterm $group {
      $iterm connect $branch_net
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend branch_buffers $buffer
  }
}
global_connect
puts "Added [llength $branch_buffers] branch buffers"

# Build the cfg_clk tree
# Non-default rules on the trunks stop later repairs with ODB-0445, so the tree gets none.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets [[[$block findBTerm cfg_clk] getNet] getName] -sink_clustering_enable -repair_clock_nets -apply_ndr none
step_done "Clock tree synthesis"

estimate_parasitics -placement

# Size the gates and leaf buffers to their loads
# Each round upsizes every cell whose registers see more than 40 ps of clock slew at SS, which
# leaves room for the routed wires under the 60 ps limit at TT.
set leaf_slew_target 40.0
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach cell [concat $gate_groups $cfg_gate_groups] {
  $cell swapMaster [$db findMaster [lindex $gate_sizes 0]_ASAP7_75t_R]
}
set open [concat $gate_groups $cfg_gate_groups $leaf_buffers $branch_buffers]
for {set round 0} {[llength $open] > 0} {incr round} {
  estimate_parasitics -placement
  set next {}
  foreach cell $open {
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    if {[worst_slew [net_loads [[$cell findITerm $output] getNet]]] <= $leaf_slew_target} {
      continue
    }
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} [[$cell getMaster] getName] -> size flavour
    set sizes [expr {$output eq "GCLK" ? $gate_sizes : $buffer_sizes}]
    set position [lsearch $sizes $size]
    if {$position < [llength $sizes] - 1} {
      $cell swapMaster [$db findMaster [lindex $sizes [expr {$position + 1}]]_ASAP7_75t_$flavour]
      lappend next $cell
    }
  }
  puts "Round $round: [llength $next] gates and leaf buffers upsized"
  set open $next
}
set size_counts [dict create]
foreach cell [concat $gate_groups $cfg_gate_groups $leaf_buffers $branch_buffers] {
  dict incr size_counts [[$cell getMaster] getName]
}
dict for {master count} $size_counts {
  puts "  $master: $count"
}
step_done "Gate and leaf sizes"

# Slow the early branches
# Each round takes one size off every branch buffer whose registers arrive more than 8 ps
# before the median at SS, while its loads stay within the slew target.
proc branch_arrival {buffer} {
  set arrivals {}
  foreach iterm [net_loads [[$buffer findITerm Y] getNet]] {
    set inst [$iterm getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach load [net_loads [[$inst findITerm $output] getNet]] {
      lappend arrivals [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
for {set round 0} {$round < 3} {incr round} {
  set arrivals [lmap buffer $branch_buffers { branch_arrival $buffer }]
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set slowed {}
  foreach buffer $branch_buffers arrival $arrivals {
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] -> size flavour
    set position [lsearch $buffer_sizes $size]
    if {$arrival < $median - 8.0 && $position > 0} {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$position - 1}]]_ASAP7_75t_$flavour]
      lappend slowed [list $buffer $size $flavour]
    }
  }
  estimate_parasitics -placement
  set restored 0
  foreach entry $slowed {
    lassign $entry buffer size flavour
    if {[worst_slew [net_loads [[$buffer findITerm Y] getNet]]] > $leaf_slew_target} {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
      incr restored
    }
  }
  puts [format "Round %d: median %.1f ps, %d branches slowed, %d of them restored for slew" $round $median \
    [llength $slowed] $restored]
  estimate_parasitics -placement
}
step_done "Branch balance"

# Report the late arrival at SS along the trunk and at the gates
foreach name {core_trunk_root core_trunk_feed core_trunk_centre core_trunk_half_0 core_trunk_quarter_0 core_trunk_eighth_0} {
  puts [format "%s/A: %.1f ps at SS" $name [get_property [get_pins $name/A] arrival_max_rise]]
}
set gate_arrivals [lmap cell $gate_groups { get_property [get_pins [$cell getName]/CLK] arrival_max_rise }]
set leaf_arrivals [lmap cell $leaf_buffers { get_property [get_pins [$cell getName]/A] arrival_max_rise }]
set register_arrivals {}
foreach cell [concat $gate_groups $leaf_buffers] {
  set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [net_loads [[$cell findITerm $output] getNet]] {
    lappend register_arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
}
puts [format "Registers %.1f to %.1f ps at SS, mean %.1f ps" [tcl::mathfunc::min {*}$register_arrivals] \
  [tcl::mathfunc::max {*}$register_arrivals] [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
puts [format "Gate clock pins %.1f to %.1f ps at SS, leaf buffer inputs %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] \
  [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals]]
spare_verify $spares_before "the clock tree stage"
write_db $build_dir/6_cts_tree.odb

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
      # Estimate again first, since insert_buffer stops (EST-0104) on the edits made by odb
      estimate_parasitics -placement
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

# Report the gated branches against the ungated registers
set gate_means [dict values [dict map {gate pins} $gate_pins { mean [lmap pin $pins { arrival $pin max }] }]]
puts [format "Gated branches %.1f to %.1f ps at SS, mean %.1f ps" [tcl::mathfunc::min {*}$gate_means] \
  [tcl::mathfunc::max {*}$gate_means] [mean $gate_means]]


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

# Order each scan chain by clock leaf, now that the leaves are final
source [file dirname [info script]]/scan_reorder.tcl
scan_reorder::run $block $report_dir/6_scan_chains.txt
estimate_parasitics -placement
step_done "Scan order"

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
# with the other weak xp cells to ease routing, and sign-off bars no kit cell. The margins are
# the 95% points of the routed figures' loss against placement estimates in release 1.1 (7 ps
# on scan hops, 12 ps on macro inputs, 19 ps on functional paths), since global routing repairs
# hold again on closer estimates.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_hold_by_class 7.0 12.0 19.0 -max_utilization 75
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
spare_verify $spares_before "the clock tree stage"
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
