# Spare cell inventory
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spare_plan.tcl
set check_db $build_dir/final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set check_db $::env(CHECK_DB)
}
set power_log $build_dir/logs/power_breakdown.log
if {[info exists ::env(POWER_LOG)] && $::env(POWER_LOG) ne ""} {
  set power_log $::env(POWER_LOG)
}
set report_file $report_dir/spares.txt
puts "Reading $check_db"
read_db $check_db
set block [ord::get_db_block]
print_spare_kinds

# Collect the groups
lassign [spare_groups $block] groups strays
set spares [concat {*}[dict values $groups]]
if {[llength $spares] == 0} {
  puts "FAIL spare report: no spare cells in $check_db"
  exit 1
}
set lines {}
lappend lines "Spare cells of $check_db"
lappend lines "Written by flow/spares_report.tcl"
lappend lines ""

# Count by kind, with area
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set kind_counts [dict create]
set kind_areas [dict create]
set spare_area 0.0
foreach cell $spares {
  lassign $cell kind index inst
  set key "$kind [[$inst getMaster] getName]"
  set area [master_area [$inst getMaster]]
  dict incr kind_counts $key
  dict set kind_areas $key [expr {[dict exists $kind_areas $key] ? [dict get $kind_areas $key] + $area : $area}]
  set spare_area [expr {$spare_area + $area}]
}
lappend lines [format "%-6s %-22s %6s %10s" kind master cells "area um2"]
foreach key [lsort [dict keys $kind_counts]] {
  lassign $key kind master
  lappend lines [format "%-6s %-22s %6d %10.2f" $kind $master [dict get $kind_counts $key] [dict get $kind_areas $key]]
}
lappend lines [format "%-29s %6d %10.2f" total [llength $spares] $spare_area]
if {[llength $strays] > 0} {
  lappend lines "[llength $strays] spare cells named off the plan: [lrange $strays 0 4]"
}
lappend lines ""

# Count by group, north row first
lappend lines "Cells a group, columns 0 to [expr {$spare_columns - 1}] west to east, north row first"
for {set row [expr {$spare_rows - 1}]} {$row >= 0} {incr row -1} {
  set counts {}
  for {set column 0} {$column < $spare_columns} {incr column} {
    set key [list $column $row]
    lappend counts [format %3d [expr {[dict exists $groups $key] ? [llength [dict get $groups $key]] : 0}]]
  }
  lappend lines "row $row [join $counts {}]"
}
lappend lines ""

# Add up the standard cell area as sign-off counts it, logic and tie cells without taps and fill
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
lappend lines [format "Spare area %.2f um2, %.2f%% of the standard cell area of %.1f um2 and %.2f points of utilization" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {100.0 * $spare_area / $core_area}]]

# Find the worst reach
set centres {}
dict for {key cells} $groups {
  lappend centres [list "spare_[join $key _]" {*}[spare_centre $cells]]
}
lassign [spare_worst_reach $block $centres] reach x y nearest
lappend lines [format "Worst reach %.2f um (limit %.0f um), from the row site at (%.2f, %.2f) um to %s" \
  [ord::dbu_to_microns [expr {round($reach)}]] $spare_reach_limit [ord::dbu_to_microns [expr {round($x)}]] \
  [ord::dbu_to_microns [expr {round($y)}]] $nearest]

# Count the tie loads
set tie_loads {}
foreach cell $spares {
  lassign $cell kind index inst
  if {$kind in {tielo tiehi}} {
    set output [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]]
    set net [$output getNet]
    lappend tie_loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
}
lappend lines [format "Tie loads %d to %d on %d tie cells (limit %d)" [tcl::mathfunc::min {*}$tie_loads] \
  [tcl::mathfunc::max {*}$tie_loads] [llength $tie_loads] $spare_tie_limit]

# Take the spares' power from the power breakdown of the same database
set power_line ""
if {![file exists $power_log]} {
  set power_line "Power not measured: $power_log does not exist (make power-breakdown)"
} else {
  set handle [open $power_log]
  set text [read $handle]
  close $handle
  if {![regexp {Reading (\S+\.odb)} $text -> power_db] || [file normalize $power_db] ne [file normalize $check_db]} {
    set power_line "Power not measured: $power_log is of another database"
  } elseif {![regexp -line {^spares\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%$} $text -> cells switching internal leakage total share]
            || ![regexp -line {^total\s+(\S+)$} $text -> block_total]} {
    set power_line "Power not measured: no spares group or total in $power_log"
  } else {
    set power_line [format "Power at SS %.3f mW of %.3f mW (%.2f%%): %.3f switching, %.3f internal, %.3f leakage, over %d cells" \
      $total $block_total [expr {100.0 * $total / $block_total}] $switching $internal $leakage $cells]
  }
}
lappend lines $power_line

# Write the report
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "Wrote $report_file"
