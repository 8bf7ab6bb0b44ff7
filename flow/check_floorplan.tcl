# Floorplan and scan check
source [file dirname [info script]]/setup.tcl
set placed_db $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
}
read_db $placed_db
set block [ord::get_db_block]
puts "Checking $placed_db"

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Check utilization at the floorplan
set area_report $report_dir/2_floorplan_utilization.txt
if {[info exists ::env(FLOORPLAN_REPORT)] && $::env(FLOORPLAN_REPORT) ne ""} {
  set area_report $::env(FLOORPLAN_REPORT)
}
set floorplan_utilization -1
if {[file exists $area_report]} {
  set handle [open $area_report]
  regexp {utilization_pct ([0-9.]+)} [read $handle] match floorplan_utilization
  close $handle
}
check {abs($floorplan_utilization - 54) <= 2} "utilization at floorplan $floorplan_utilization% within 54 +-2%"

# Read the instance names of the synthesized netlist
set synth_netlist $build_dir/synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set synth_netlist $::env(SYNTH_NETLIST)
}
set synthesized [dict create]
set handle [open $synth_netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\S*)\s+\\?(\S+)\s*\($} $line match cell name]} {
    dict set synthesized [string map {\\ {}} $name] $cell
  }
}
close $handle
puts "[dict size $synthesized] instances in $synth_netlist"

# Check utilization of cells, taps and macros, less what the flow added
# Cells added after synthesis, and the growth of synthesized cells that the scan swap or repair
# gave a new master, are taken off. Fill and decap cells are left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set db [ord::get_db]
set placed_area 0.0
set added_area 0.0
set added_cells 0
set growth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [master_area $master]
  set placed_area [expr {$placed_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![dict exists $synthesized $name]} {
    set added_area [expr {$added_area + $area}]
    incr added_cells
  } elseif {[dict get $synthesized $name] ne [$master getName]} {
    set original [$db findMaster [dict get $synthesized $name]]
    if {$original ne "NULL"} {
      set growth_area [expr {$growth_area + $area - [master_area $original]}]
    }
  }
}
set utilization [expr {100.0 * $placed_area / $core_area}]
set added [expr {100.0 * $added_area / $core_area}]
set growth [expr {100.0 * $growth_area / $core_area}]
set rest [expr {$utilization - $added - $growth}]
puts [format "Utilization %.2f%% of %.1f um2 core: %.2f points from %d cells added after synthesis, %.2f points from scan flops and resized cells, %.2f%% as synthesized" \
  $utilization $core_area $added $added_cells $growth $rest]
check {abs($rest - 54) <= 2} [format "utilization as synthesized %.2f%% within 54 +-2%%" $rest]

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($die_aspect - 4.0) <= 0.04} [format "die aspect %.3f is 4:1, long edges east-west" $die_aspect]
check {abs($core_aspect - 4.0) <= 0.04} [format "core aspect %.3f is 4:1" $core_aspect]

# Find the macros by master, in bank order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {.*\[([0-9]+)\\?\]} [$inst getName] match bank
    lappend macros [list $bank $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set bank_count [llength $macros]
check {$bank_count == 2 * $::env(FOOTPRINT_COLUMNS)} "$bank_count macros for FOOTPRINT_COLUMNS=$::env(FOOTPRINT_COLUMNS)"

# Check orientation, order and the south edge
set macro_halo 2.0
set previous_east ""
foreach entry $macros {
  lassign $entry bank inst
  set box [$inst getBBox]
  set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  check {[$inst getOrient] eq $expected} "bank $bank is [$inst getOrient], planned $expected"
  check {[$box yMin] == [$core yMin]} "bank $bank sits flush on the core's south edge"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "bank $bank is fixed"
  if {$previous_east ne ""} {
    set gap [microns [expr {[$box xMin] - $previous_east}]]
    if {$bank % 2 == 1} {
      check {$gap > 0} [format "banks %d and %d face a channel of %.2f um" [expr {$bank - 1}] $bank $gap]
    } else {
      check {abs($gap - 2 * $macro_halo) < 0.5 || $gap >= 14.0} \
        [format "groups meet back to back %.2f um apart, abutting halos or at least 14 um" $gap]
    }
  }
  set previous_east [$box xMax]
}

# Check the keep-outs around each macro
# Global placement still overlaps cells, so the keep-outs are judged once cells are legal.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  puts "skip: keep-out intrusions are judged after detailed placement"
} else {
  set intruders 0
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  check {$intruders == 0} "$intruders cells inside the macro keep-outs"
}

# Check pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] == [$die yMax]} {
    set side north
  } elseif {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side east
  }
  if {[regexp {^(vin|vout|wload|wdrain)_} $name]} {
    set planned north
  } else {
    set planned west
  }
  if {$side ne $planned} {
    lappend misplaced "$name on $side"
    continue
  }

  # Window lane i lies above bank group i
  if {[regexp {^(wload|wdrain)_tdata\\?\[([0-9]+)\\?\]} $name match stream bit]} {
    set lane [expr {$bit / 32}]
    set west [[lindex $macros [expr {2 * $lane}] 1] getBBox]
    set east [[lindex $macros [expr {2 * $lane + 1}] 1] getBBox]
    if {$x < [$west xMin] || $x > [$east xMax]} {
      lappend misplaced "$name outside bank group $lane"
    }
  }

  # Voxel streams lie in the middle third of the north edge
  if {[regexp {^(vin|vout)_} $name] && abs($x - [$die xCenter]) > [$die dx] / 6} {
    lappend misplaced "$name away from the centre"
  }
}
check {[llength $misplaced] == 0} "pin sides and groups ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# Check routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check {$lowest eq "M2" && $highest eq "M7"} "routing layers $lowest to $highest"

# Check that every supply pin is connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
check {$floating == 0} "$floating supply pins unconnected"

# Find the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the scan inputs and the scan output that a net reaches through buffers
proc chain_loads {net chain} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet] $chain]
      }
    }
  }
  return $loads
}

# Trace the nine chains from scan_in to scan_out
set on_chain {}
set chain_of {}
set chain_ends {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected_clock [expr {$chain < 8 ? "core_clk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set complete 0
  set first ""
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    set loads [chain_loads $net $chain]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set complete 1
      break
    }
    set inst [$load getInst]
    dict incr on_chain [$inst getName]
    dict set chain_of [$inst getName] $chain
    if {$first eq ""} {
      set first [$inst getName]
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $expected_clock} {
      incr wrong_clock
    }
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  check {$complete && $length > 0} "chain $chain runs from scan_in to scan_out through $length flops"
  check {$wrong_clock == 0} "chain $chain has $wrong_clock flops off $expected_clock"
  check {![string match *first_stage* $last]} "chain $chain does not end on a synchronizer's first stage"
  dict set chain_ends $chain [list $first $last]
}

# Check that every scannable flop is on exactly one chain
set scan_flops 0
set off_chain 0
set twice 0
set unswapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr unswapped
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr scan_flops
  set count 0
  if {[dict exists $on_chain [$inst getName]]} {
    set count [dict get $on_chain [$inst getName]]
  }
  if {$count == 0} {
    incr off_chain
  } elseif {$count > 1} {
    incr twice
  }
}
check {$unswapped == 0} "$unswapped DFFHQN flops left without scan"
check {$off_chain == 0 && $twice == 0} "$scan_flops scan flops, $off_chain off every chain, $twice on more than one"

# Check the spare groups against the plan
source [file dirname [info script]]/spare_plan.tcl
print_spare_kinds
lassign [spare_groups $block] groups strays
set spares [concat {*}[dict values $groups]]
set spare_count [llength $spares]
check {$spare_count > 0} [expr {$spare_count > 0 ? "$spare_count spare cells" : "no spare cells in $placed_db"}]
set missing_masters {}
foreach {kind master count} $spare_kinds {
  if {[$db findMaster $master] eq "NULL"} {
    lappend missing_masters $master
  }
}
check {[llength $missing_masters] == 0} [string trim "[llength $missing_masters] planned masters missing from the libraries $missing_masters"]

# Check the grid and each group's kinds
set planned_groups [expr {$spare_columns * $spare_rows}]
set planned_names {}
foreach {kind master count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend planned_names $kind$index
  }
}
set planned_names [lsort $planned_names]
set short {}
set wrong_master 0
dict for {key cells} $groups {
  lassign $key column row
  if {$column >= $spare_columns || $row >= $spare_rows} {
    lappend strays "spare_${column}_${row}"
  }
}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set cells {}
    if {[dict exists $groups [list $column $row]]} {
      set cells [dict get $groups [list $column $row]]
    }
    foreach cell $cells {
      lassign $cell kind index inst
      if {[dict exists $spare_kinds $kind] && [[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
        incr wrong_master
      }
    }
    if {[lsort [lmap cell $cells { string cat [lindex $cell 0] [lindex $cell 1] }]] ne $planned_names} {
      lappend short "spare_${column}_${row} ([llength $cells] cells)"
    }
  }
}
check {[dict size $groups] == $planned_groups && [llength $strays] == 0} \
  [string trim "[dict size $groups] spare groups on the $spare_columns x $spare_rows grid, $planned_groups planned, [llength $strays] names off the plan [lrange $strays 0 3]"]
check {[llength $short] == 0} [string trim "[llength $short] groups without exactly the planned kinds [lrange $short 0 3]"]
check {$wrong_master == 0} "$wrong_master spare cells on another master than their kind's"

# Check fixed placement, dont_touch and supplies
# global_connect skips dont_touch cells (ODB-0383), so spare gates and ties get their supplies
# only where they are created.
set unfixed 0
set wrong_touch 0
set unsupplied 0
foreach cell $spares {
  lassign $cell kind index inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr unfixed
  }
  if {[$inst isDoNotTouch] != ($kind ne "flop")} {
    incr wrong_touch
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
check {$unfixed == 0} "$unfixed spare cells not FIRM"
check {$wrong_touch == 0} "$wrong_touch spare cells with the wrong dont_touch (gates and ties set, flops clear)"
check {$unsupplied == 0} "$unsupplied spare supply pins unconnected"

# Find the slice flop columns: the fixed flops beside each macro, by the nearest macro edge
set keepouts {}
set halo [ord::microns_to_dbu $macro_halo]
foreach entry $macros {
  lassign $entry bank inst
  set box [$inst getBBox]
  lappend keepouts [list halo [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set columns [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
      [$inst getPlacementStatus] ne "FIRM" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set nearest ""
  set gap Inf
  foreach entry $macros {
    set macro_box [[lindex $entry 1] getBBox]
    set distance [expr {max([$macro_box xMin] - [$box xMax], [$box xMin] - [$macro_box xMax])}]
    if {$distance < $gap} {
      set gap $distance
      set nearest [lindex $entry 0]
    }
  }
  if {[dict exists $columns $nearest]} {
    lassign [dict get $columns $nearest] count left bottom right top
    dict set columns $nearest [list [incr count] [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set columns $nearest [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bank [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $bank] count left bottom right top
  puts [format "Slice flop columns of bank %d: %d fixed flops, x %.2f to %.2f um (%.2f um wide), y %.2f to %.2f um" \
    $bank $count [microns $left] [microns $right] [microns [expr {$right - $left}]] [microns $bottom] [microns $top]]
  lappend keepouts [list slice $left $bottom $right $top]
}
check {[dict size $columns] == $bank_count} "slice flop columns found beside [dict size $columns] of $bank_count macros"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the spare cells against the keep-outs and the rows
# The pins lie between the core and the die edge, so a cell on a row is clear of their access strips.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set intruders [dict create]
set off_rows 0
foreach cell $spares {
  set box [[lindex $cell 2] getBBox]
  foreach keepout $keepouts {
    lassign $keepout kind left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      dict incr intruders $kind
    }
  }
  set inside 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    incr off_rows
  }
}
foreach {kind label} {halo "macros and their halos" slice "the slices' flop columns" blockage "placement blockages"} {
  set count [expr {[dict exists $intruders $kind] ? [dict get $intruders $kind] : 0}]
  check {$count == 0} "$count spare cells on $label"
}
check {$off_rows == 0} "$off_rows spare cells off the rows"

# Check the reach from every row site to the nearest group centre
set centres {}
set widest 0
dict for {key cells} $groups {
  lassign [spare_centre $cells] x y
  lappend centres [list "spare_[join $key _]" $x $y]
  foreach cell $cells {
    set box [[lindex $cell 2] getBBox]
    set widest [expr {max($widest, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
}
if {[llength $centres] > 0} {
  lassign [spare_worst_reach $block $centres] reach x y nearest
  set reach [microns [expr {round($reach)}]]
  puts [format "Spare cells lie within %.2f um (Manhattan) of their group centre" [microns [expr {round($widest)}]]]
  check {$reach <= $spare_reach_limit} [format "worst reach %.2f um within %.0f um, from the row site at (%.2f, %.2f) um to %s" \
    $reach $spare_reach_limit [microns [expr {round($x)}]] [microns [expr {round($y)}]] $nearest]
} else {
  check 0 "reach not measured without spare groups"
}

# Check the ties, the gate inputs and outputs, and the flops' D pins
set tie_loads {}
set untied 0
set driving 0
set flop_d_off 0
dict for {key cells} $groups {
  set low_net NULL
  set high_net NULL
  foreach cell $cells {
    lassign $cell kind index inst
    if {$kind eq "tielo" && [$inst findITerm L] ne "NULL"} {
      set low_net [[$inst findITerm L] getNet]
    } elseif {$kind eq "tiehi" && [$inst findITerm H] ne "NULL"} {
      set high_net [[$inst findITerm H] getNet]
    }
  }
  foreach net [list $low_net $high_net] {
    if {$net ne "NULL"} {
      lappend tie_loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  foreach cell $cells {
    lassign $cell kind index inst
    if {$kind in {tielo tiehi}} {
      continue
    }
    if {$kind eq "flop"} {
      if {$low_net eq "NULL" || [[$inst findITerm D] getNet] ne $low_net} {
        incr flop_d_off
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ($net ne $low_net && $net ne $high_net)} {
          incr untied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr driving
      }
    }
  }
}
set tie_count [llength $tie_loads]
set most_loads [expr {$tie_count > 0 ? [tcl::mathfunc::max {*}$tie_loads] : 0}]
set least_loads [expr {$tie_count > 0 ? [tcl::mathfunc::min {*}$tie_loads] : 0}]
check {$tie_count == 2 * [dict size $groups] && $tie_count > 0 && $most_loads <= $spare_tie_limit} \
  "$tie_count spare tie nets with $least_loads to $most_loads loads, at most $spare_tie_limit"
check {$untied == 0} "$untied spare gate inputs off their group's ties"
check {$driving == 0} "$driving spare gate outputs connected to a load"
check {$flop_d_off == 0} "$flop_d_off spare flops with D off their group's TIELO"

# Check the spare flops on the chains, away from both ends and in their own chain's region
# A chain's region is the span of its other flops' origins along the strip, as the stitching
# splits the flops by origin. Legalization moves the flops at a boundary across it, so a spare
# flop may lie outside its region by up to one 5 um stitching column.
set spans [dict create]
dict for {name chain} $chain_of {
  if {[string match spare_* $name]} {
    continue
  }
  set x [lindex [[$block findInst $name] getLocation] 0]
  if {[dict exists $spans $chain]} {
    lassign [dict get $spans $chain] left right
    dict set spans $chain [list [expr {min($left, $x)}] [expr {max($right, $x)}]]
  } else {
    dict set spans $chain [list $x $x]
  }
}
set flops 0
set off_chain 0
set at_end {}
set outside 0
set outside_flop ""
set wrong_enable 0
set wrong_clock 0
foreach cell $spares {
  lassign $cell kind index inst
  if {$kind ne "flop"} {
    continue
  }
  incr flops
  set name [$inst getName]
  if {[clock_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr wrong_enable
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] ne "core_clk"} {
    incr wrong_clock
  }
  if {![dict exists $chain_of $name]} {
    incr off_chain
    continue
  }
  set chain [dict get $chain_of $name]
  if {$name in [dict get $chain_ends $chain]} {
    lappend at_end "$name (chain $chain)"
  }
  set x [lindex [$inst getLocation] 0]
  lassign [dict get $spans $chain] left right
  set distance [microns [expr {max(0, $left - $x, $x - $right)}]]
  if {$distance > $outside} {
    set outside $distance
    set outside_flop " ($name on chain $chain)"
  }
}
check {$flops > 0 && $off_chain == 0} "$flops spare flops, $off_chain off every chain"
check {[llength $at_end] == 0} [string trim "[llength $at_end] spare flops first or last on a chain [lrange $at_end 0 3]"]
check {$outside <= 5.0} [format "spare flops lie at most %.2f um outside their chain's region%s, within 5 um" \
  $outside $outside_flop]
check {$wrong_enable == 0} "$wrong_enable spare flops with SE off scan_en"
check {$wrong_clock == 0} "$wrong_clock spare flops with CLK off core_clk"

# Give the verdict
if {$failures > 0} {
  puts "Floorplan check failed: $failures misses"
  exit 1
}
puts "Floorplan check passed"
