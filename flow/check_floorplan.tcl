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
for {set chain 0} {$chain < 9} {incr chain} {
  set expected_clock [expr {$chain < 8 ? "core_clk" : "cfg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set complete 0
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

# Give the verdict
if {$failures > 0} {
  puts "Floorplan check failed: $failures misses"
  exit 1
}
puts "Floorplan check passed"
