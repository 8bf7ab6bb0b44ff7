# core_clk branches and parting depth

# Check the inputs
set check_db $::env(CHECK_DB)
set check_spef $::env(CHECK_SPEF)
foreach file [list $check_db $check_spef $::env(SDC_FILE)] {
  if {![file exists $file]} {
    puts "FAIL clock branches: $file does not exist"
    exit 1
  }
}
if {![info exists ::env(TIMING_CORNER)] || $::env(TIMING_CORNER) ni {slow fast}} {
  puts "FAIL clock branches: set TIMING_CORNER to slow or fast"
  exit 1
}

# Read the routed design at one corner
source [file dirname [info script]]/setup.tcl
set corner $::env(TIMING_CORNER)
puts "Reading $check_db"
read_db $check_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $check_spef
puts "core_clk branches of $check_db at the $corner corner, parasitics of $check_spef"
step_done "Reading"

# Return the name of a pin as STA prints it
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Trace the tree from the port
# Each sink keeps the cells above it, port first. A clock gate is followed from its clock pin
# alone, and a cell without an output net is one of the tree builder's dummy loads.
set sinks [dict create]
set gates [dict create]
set dummy_loads 0
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL clock branches: no core_clk port in $check_db"
  exit 1
}
set queue [list [list [$port getNet] {} 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net cells gated
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict set sinks [plain $pin_name] [list macro $cells $pin_name]
    } elseif {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set gates [$inst getName] [expr {[llength $cells] + 1}]
        lappend queue [list [[$inst findITerm GCLK] getNet] [concat $cells [list $inst]] 1]
      }
    } elseif {[$master isSequential]} {
      dict set sinks [plain $pin_name] [list [expr {$gated ? "gated" : "ungated"}] $cells $pin_name]
    } elseif {[$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
      incr dummy_loads
    } else {
      lappend queue [list [[$inst getFirstOutput] getNet] [concat $cells [list $inst]] $gated]
    }
  }
}
puts [format "core_clk reaches %d sinks through %d clock gates, %d dummy loads" \
  [dict size $sinks] [dict size $gates] $dummy_loads]
set first_load [lindex [[$port getNet] getITerms] 0]
puts [format "The port's net reaches the first tree cell at %.1f ps late" \
  [get_property [get_pins "[[$first_load getInst] getName]/[[$first_load getMTerm] getName]"] arrival_max_rise]]
step_done "Tree"

# Return the mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure each sink's insertion delay
# core_clk has no source latency, so the late arrival at a clock pin, derate included, is its
# insertion delay from the port.
set kinds {gated ungated macro}
set labels {gated "gated registers" ungated "ungated registers" macro "macro clock pins"}
set insertion [dict create]
set early [dict create]
set insertions [dict create gated {} ungated {} macro {}]
set levels [dict create gated {} ungated {} macro {}]
set level_counts [dict create]
dict for {name sink} $sinks {
  lassign $sink kind cells pin_name
  set pin [get_pins $pin_name]
  set late [get_property $pin arrival_max_rise]
  dict set insertion $name $late
  dict set early $name [get_property $pin arrival_min_rise]
  dict lappend insertions $kind $late
  dict lappend levels $kind [llength $cells]
  if {$kind ne "macro"} {
    dict incr level_counts [llength $cells]
  }
}
step_done "Insertion"

# Report the branches
puts ""
puts "core_clk insertion delay at $corner, late arrivals in ps, and cell levels from the port"
puts [format "%-20s %6s %7s %7s %7s %7s %10s %10s %10s" branch pins mean min max spread \
  "min levels" "mean" "max levels"]
foreach kind [concat $kinds all] {
  if {$kind eq "all"} {
    set values [concat [dict get $insertions gated] [dict get $insertions ungated]]
    set depths [concat [dict get $levels gated] [dict get $levels ungated]]
    set label "all registers"
  } else {
    set values [dict get $insertions $kind]
    set depths [dict get $levels $kind]
    set label [dict get $labels $kind]
  }
  if {[llength $values] == 0} {
    puts [format "%-20s %6d" $label 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-20s %6d %7.1f %7.1f %7.1f %7.1f %10d %10.1f %10d" $label [llength $values] [mean $values] \
    $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$depths] [mean $depths] [tcl::mathfunc::max {*}$depths]]
}
puts ""
puts "Registers by cell levels from the port"
foreach depth [lsort -integer [dict keys $level_counts]] {
  puts [format "%4d levels %7d registers" $depth [dict get $level_counts $depth]]
}

# Report the levels below the clock gates
set below [dict create]
dict for {name sink} $sinks {
  lassign $sink kind cells
  if {$kind ne "gated"} {
    continue
  }
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    if {[string match ICG* [[[lindex $cells $index] getMaster] getName]]} {
      break
    }
  }
  dict incr below [expr {[llength $cells] - 1 - $index}]
}
puts ""
puts "Gated registers by buffer levels below their clock gate"
foreach depth [lsort -integer [dict keys $below]] {
  puts [format "%4d levels %7d registers" $depth [dict get $below $depth]]
}

# Return the late and early arrival at the output of a tree cell, memoized
set cell_arrivals [dict create]
proc cell_arrival {inst} {
  global cell_arrivals
  set name [$inst getName]
  if {![dict exists $cell_arrivals $name]} {
    set pin [get_pins "$name/[[[$inst getFirstOutput] getMTerm] getName]"]
    dict set cell_arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return [dict get $cell_arrivals $name]
}

# Return the number of leading cells that two lists of tree cells share
proc shared_levels {first second} {
  set count 0
  foreach a $first b $second {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    incr count
  }
  return $count
}

# Return where two sinks part: on one leaf net, below one clock gate, or with no gate in common
proc part_place {first second} {
  set shared [shared_levels $first $second]
  if {$shared == [llength $first] && $shared == [llength $second]} {
    return "same leaf"
  }
  set last_gate -1
  set index 0
  foreach cell $second {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set last_gate $index
    }
    incr index
  }
  if {$last_gate >= 0 && $shared > $last_gate} {
    return "same gate"
  }
  return "no common gate"
}

# Find the register pairs of the worst paths
# Setup paths at SS and hold paths at FF, the worst 20,000 register-to-register ends. Twice as many
# ends are asked for, since ports, clock gates and macros take some of them.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_limit 20000
set slack_limit 100.0
set ends {}
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count [expr {2 * $path_limit}] \
                    -endpoint_path_count 1] {
  set start_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
  set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if {[llength $start_cell] == 0 || [llength $end_cell] == 0} {
    continue
  }
  set start "[get_full_name $start_cell]/CLK"
  set capture "[get_full_name $end_cell]/CLK"
  if {![dict exists $sinks $start] || ![dict exists $sinks $capture]
      || [lindex [dict get $sinks $start] 0] eq "macro" || [lindex [dict get $sinks $capture] 0] eq "macro"} {
    continue
  }
  lappend ends [list [get_property $path_end slack] $start $capture]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_limit - 1}]]
puts ""
puts [format "%d register-to-register %s path ends at %s, slack %.1f ps to %.1f ps" [llength $ends] $check $corner \
  [lindex $ends 0 0] [lindex $ends end 0]]
step_done "Path ends"

# Measure where each pair parts
# The derate cost is what the 5% derate takes from the path's slack on the parted branches: half the
# late-early gap of launch and capture, less the common path's gap that pessimism removal gives back.
set parts [dict create]
foreach end $ends {
  lassign $end slack start capture
  set start_cells [lindex [dict get $sinks $start] 1]
  set capture_cells [lindex [dict get $sinks $capture] 1]
  set shared [shared_levels $start_cells $capture_cells]
  lassign {0.0 0.0} common_late common_early
  if {$shared > 0} {
    lassign [cell_arrival [lindex $start_cells [expr {$shared - 1}]]] common_late common_early
  }
  set launch_gap [expr {[dict get $insertion $start] - [dict get $early $start]}]
  set capture_gap [expr {[dict get $insertion $capture] - [dict get $early $capture]}]
  set cost [expr {($launch_gap + $capture_gap) / 2.0 - ($common_late - $common_early)}]
  set share [expr {$common_late / [dict get $insertion $capture]}]
  set place [expr {$start eq $capture ? "same register" : [part_place $start_cells $capture_cells]}]
  dict lappend parts $shared [list $share $cost $slack $place]
}

# Report the parting depth
proc report_parts {label entries} {
  global slack_limit
  set under [llength [lmap entry $entries { expr {[lindex $entry 2] < $slack_limit ? 1 : [continue]} }]]
  puts [format "%7s %7d %7d %6.1f%% %7.1f %7.1f %10d %10d" $label [llength $entries] $under \
    [expr {100.0 * [mean [lmap entry $entries { lindex $entry 0 }]]}] [mean [lmap entry $entries { lindex $entry 1 }]] \
    [mean [lmap entry $entries { lindex $entry 2 }]] [llength [lsearch -all -index 3 $entries "same leaf"]] \
    [llength [lsearch -all -index 3 $entries "same gate"]]]
}
puts ""
puts "Path ends by the tree levels that launch and capture share, with those under 100 ps of slack, the"
puts "common path's share of the capture insertion, the derate cost on the parted branches and the slack,"
puts "means in ps"
puts [format "%7s %7s %7s %7s %7s %7s %10s %10s" shared ends "<100 ps" share cost slack "same leaf" "same gate"]
set all_entries {}
foreach shared [lsort -integer [dict keys $parts]] {
  report_parts $shared [dict get $parts $shared]
  lappend all_entries {*}[dict get $parts $shared]
}
if {[llength $all_entries] > 0} {
  report_parts all $all_entries
  set worst [lmap entry $all_entries { expr {[lindex $entry 2] < $slack_limit ? $entry : [continue]} }]
  if {[llength $worst] > 0} {
    report_parts "<100 ps" $worst
  }
  puts [format "Derate cost at most %.1f ps" [tcl::mathfunc::max {*}[lmap entry $all_entries { lindex $entry 1 }]]]
}
step_done "Parting depth"

# Return the early data arrival at a pin, the earlier edge
proc early_data {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Read the roles of the hold cells, where the count has listed them
set hold_list $::env(BUILD_DIR)/reports/hold_cells.txt
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  set hold_list $::env(HOLD_CELLS)
}
set hold_roles [dict create]
if {[file exists $hold_list]} {
  set handle [open $hold_list]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set hold_roles [lindex [split $line \t] 1] [lindex [split $line \t] 0]
    }
  }
  close $handle
}
set hop_roles [dict create]

# Trace each scan hop back to the register that drives it
# A hop passes only buffers and HB cells between the QN of one register and the SI of the next.
# The hold slack a hop would have without them is estimated as its slack less their early delay,
# from the input of the first one to the scan input, so the wire they split is counted as theirs.
set hops [dict create]
dict for {name sink} $sinks {
  lassign $sink kind cells pin_name
  if {$kind eq "macro"} {
    continue
  }
  set inst [$block findInst [lindex [split $pin_name /] 0]]
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set buffers 0
  set first_input ""
  set source ""
  set roles {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|HB)[0-9]*x} $master]} {
      incr buffers
      set first_input "[$driver_inst getName]/A"
      if {[dict exists $hold_roles [$driver_inst getName]]} {
        lappend roles [dict get $hold_roles [$driver_inst getName]]
      } else {
        lappend roles "not a hold cell"
      }
      set net [[$driver_inst findITerm A] getNet]
      continue
    }
    if {[[$driver_inst getMaster] isSequential]} {
      set source "[plain [$driver_inst getName]]/CLK"
    }
    break
  }
  if {$source eq "" || ![dict exists $sinks $source] || [lindex [dict get $sinks $source] 0] eq "macro"} {
    continue
  }
  set place [part_place [lindex [dict get $sinks $source] 1] $cells]
  set scan_pin "[$inst getName]/SI"
  set slack [get_property [get_pins $scan_pin] slack_min]
  set bare_slack $slack
  if {$buffers > 0} {
    set bare_slack [expr {$slack - ([early_data $scan_pin] - [early_data $first_input])}]
  }
  dict lappend hops $place [list $buffers $slack $bare_slack]
  foreach role $roles {
    dict incr hop_roles [list $place $role]
  }
}

# Report the scan hops
puts ""
puts "Scan hops by where launch and capture part, hold slack at the scan input in ps at $corner. Hops"
puts "with cells are also given the slack estimated without them."
puts [format "%-15s %6s %6s %7s %7s %6s %6s %7s %7s %7s" "hops part" hops bare least mean buffered cells least \
  "without" "least"]
puts [format "%-15s %6s %6s %7s %7s %6s %6s %7s %7s %7s" "" "" "" "" "" "" "" "" mean without]
foreach place {"same leaf" "same gate" "no common gate"} {
  if {![dict exists $hops $place]} {
    puts [format "%-15s %6d" $place 0]
    continue
  }
  set entries [dict get $hops $place]
  set bare [lmap entry $entries { expr {[lindex $entry 0] == 0 ? $entry : [continue]} }]
  set buffered [lmap entry $entries { expr {[lindex $entry 0] > 0 ? $entry : [continue]} }]
  set line [format "%-15s %6d %6d" $place [llength $entries] [llength $bare]]
  if {[llength $bare] > 0} {
    set slacks [lmap entry $bare { lindex $entry 1 }]
    append line [format " %7.1f %7.1f" [tcl::mathfunc::min {*}$slacks] [mean $slacks]]
  } else {
    append line [format " %7s %7s" - -]
  }
  append line [format " %6d" [llength $buffered]]
  if {[llength $buffered] > 0} {
    set slacks [lmap entry $buffered { lindex $entry 1 }]
    set estimates [lmap entry $buffered { lindex $entry 2 }]
    append line [format " %6d %7.1f %7.1f %7.1f" [tcl::mathop::+ {*}[lmap entry $buffered { lindex $entry 0 }]] \
      [tcl::mathfunc::min {*}$slacks] [mean $estimates] [tcl::mathfunc::min {*}$estimates]]
  }
  puts $line
}

# Report the roles of the cells on the scan hops
puts ""
if {[dict size $hold_roles] == 0} {
  puts "No hold cell list at $hold_list, so the cells on the scan hops have no roles"
} else {
  puts "Cells on the scan hops by role, from $hold_list"
  foreach place {"same leaf" "same gate" "no common gate"} {
    dict for {key count} $hop_roles {
      lassign $key hop_place role
      if {$hop_place eq $place} {
        puts [format "%-15s %-36s %6d" $place $role $count]
      }
    }
  }
}
step_done "Scan hops"
