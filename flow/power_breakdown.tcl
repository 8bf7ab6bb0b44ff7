# Power by cell group

# Check the inputs
set check_db $::env(CHECK_DB)
set check_spef $::env(CHECK_SPEF)
set signoff_dir $::env(SIGNOFF_DIR)
set hold_list $::env(BUILD_DIR)/reports/hold_cells.txt
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  set hold_list $::env(HOLD_CELLS)
}
set activity_file $signoff_dir/activity/activity.tcl
set ports_file $signoff_dir/power/ports.sdc
set signoff_script $signoff_dir/power/power.tcl
set groups_file $signoff_dir/power/clocks.log
set signoff_report $signoff_dir/report.json
set limits_file [file dirname [info script]]/../signoff/$::env(DESIGN).limits.toml
foreach file [list $check_db $check_spef $hold_list $activity_file $ports_file $signoff_script $groups_file \
                $signoff_report $limits_file] {
  if {![file exists $file]} {
    puts "FAIL power breakdown: $file does not exist"
    exit 1
  }
}
if {![info exists ::env(TIMING_CORNER)] || $::env(TIMING_CORNER) ne "slow"} {
  puts "FAIL power breakdown: set TIMING_CORNER=slow, the corner of sign-off's power"
  exit 1
}

# Report the time of each step
set step_start [clock seconds]
proc step_done {name} {
  global step_start
  puts [format "%s done in %d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}

# Read the libraries of sign-off's power run
# The flow's setup reads the kit's macro Liberty, whose clocked read arcs make OpenSTA drop the
# workload's activity on the read data outputs and the pins behind them (1,536 pins of release
# 1.1). Sign-off's copy has those arcs made combinational, so its list is read in place of the flow's.
set handle [open $signoff_script]
set signoff_text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $signoff_text -> libraries]} {
  puts "FAIL power breakdown: no library list in $signoff_script"
  exit 1
}
foreach library $libraries {
  if {[regexp {_(TT|FF)_} [file tail $library]]} {
    puts "FAIL power breakdown: sign-off's power run reads $library, not an SS library"
    exit 1
  }
}
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
step_done "Libraries"

# Read the design
puts "Reading $check_db"
read_db $check_db
set block [ord::get_db_block]
puts "Reading $check_spef"
read_spef $check_spef
step_done "Reading"

# Read the port drivers and loads of sign-off's power run
# Read no SDC, as sign-off's power run does, because OpenSTA runs a clock that the SDC defines
# at its full rate on every clock net and ignores the workload's activity there. The file is
# written in ns and pF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
set_cmd_units -time ps -capacitance fF -resistance kOhm

# Annotate the workload's activity
# The file fills ::so::activity and sets every pin of the netlist from it.
namespace eval ::so {}
puts "Reading the activity of $activity_file"
source $activity_file
step_done "Activity"

# Read the hold cells
set hold_cells [dict create]
set handle [open $hold_list]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict set hold_cells [lindex [split $line \t] 1] 1
}
close $handle
puts "[dict size $hold_cells] hold cells listed in $hold_list"

# Sort every cell into a group
# Macros, spare cells and hold cells come first, so a tap delay cell on a clock net counts as a
# hold cell and a spare flop as a spare. The clock network is every other cell with a pin on a
# clock net that is not a register, clock gates and the tree builder's dummy loads included.
proc cell_group {inst} {
  global hold_cells
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match spare_* [$inst getName]]} {
    return spares
  }
  if {[dict exists $hold_cells [$inst getName]]} {
    return "hold cells"
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return "fill and taps"
  }
  set gate [string match ICG* [$master getName]]
  if {[$master isSequential] && !$gate} {
    return registers
  }
  if {$gate} {
    return "clock network"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "clock network"
    }
  }
  return combinational
}

# Read sign-off's own groups for the comparison
set signoff_groups [dict create]
set handle [open $groups_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} {
    dict set signoff_groups $name $group
  }
}
close $handle

# Add up the power of each group
set groups {"clock network" registers combinational "hold cells" spares macros "fill and taps"}
set signoff_group_names {clock sequential combinational macro}
set totals [dict create]
foreach group [concat $groups [lmap group $signoff_group_names { list signoff $group }] all] {
  dict set totals $group {0.0 0.0 0.0}
}
set cells [dict create]
foreach group $groups {
  dict set cells $group 0
}
set pins 0
set unannotated 0

# Find the supply voltage of the SS libraries
set voltage ""
foreach library $libraries {
  if {[regexp {_SS_.*\.lib$} $library]} {
    regexp {nom_voltage\s*:\s*([0-9.]+)} [exec grep -m 1 nom_voltage $library] -> voltage
    break
  }
}
if {$voltage eq ""} {
  puts "FAIL power breakdown: no nom_voltage in the SS libraries"
  exit 1
}
set hold_input_capacitance 0.0
set hold_input_power 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set group [cell_group $db_inst]
  set name [string map {\\ {}} [$db_inst getName]]
  set signoff_group combinational
  if {[[$db_inst getMaster] isBlock]} {
    set signoff_group macro
  } elseif {[dict exists $signoff_groups $name]} {
    set signoff_group [dict get $signoff_groups $name]
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  foreach key [list $group [list signoff $signoff_group] all] {
    lassign [dict get $totals $key] sum_switching sum_internal sum_leakage
    dict set totals $key [list [expr {$sum_switching + $switching}] [expr {$sum_internal + $internal}] \
      [expr {$sum_leakage + $leakage}]]
  }
  dict incr cells $group
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {$group eq "hold cells"} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set capacitance [get_property [$pin liberty_port] capacitance]
      set hold_input_capacitance [expr {$hold_input_capacitance + $capacitance}]
      set hold_input_power [expr {$hold_input_power + \
        0.5 * $capacitance * 1e-15 * $voltage * $voltage * [lindex [get_property $pin activity] 0]}]
    }
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
step_done "Power"
puts [format "%d of %d signal pins have no activity from the workload" $unannotated $pins]

# Report the groups in mW
proc milliwatts {watts} {
  return [format %9.3f [expr {$watts * 1e3}]]
}
puts ""
puts "Power at SS on the workload's activity in mW, with each group's share of the Liberty total"
puts [format "%-16s %7s %9s %9s %9s %9s %7s" group cells switching internal leakage total share]
set total [tcl::mathop::+ {*}[dict get $totals all]]
foreach group $groups {
  lassign [dict get $totals $group] switching internal leakage
  set sum [expr {$switching + $internal + $leakage}]
  puts [format "%-16s %7d %s %s %s %s %6.1f%%" $group [dict get $cells $group] [milliwatts $switching] \
    [milliwatts $internal] [milliwatts $leakage] [milliwatts $sum] [expr {100.0 * $sum / $total}]]
}
lassign [dict get $totals all] switching internal leakage
puts [format "%-16s %7d %s %s %s %s" "Liberty total" [tcl::mathop::+ {*}[dict values $cells]] [milliwatts $switching] \
  [milliwatts $internal] [milliwatts $leakage] [milliwatts $total]]

# Report the load of the hold cells on their drivers
# The drivers' switching power for the hold cells' input pins counts in the drivers' groups.
# It is 0.5 C V^2 at each pin's activity, V being the libraries' nominal voltage.
puts [format "Hold cell inputs load their drivers with %.1f fF, %.3f mW of the drivers' switching power at %.2f V" \
  $hold_input_capacitance [expr {$hold_input_power * 1e3}] $voltage]

# Add the macro power that sign-off adds to each macro
set handle [open $limits_file]
set limits [read $handle]
close $handle
set macro_addition 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [regexp "\\n$master\\s*=\\s*(\[0-9.\]+)" $limits -> milliwatts]} {
    set macro_addition [expr {$macro_addition + $milliwatts / 1e3}]
  }
}
puts [format "%-16s %7s %9s %9s %9s %s  from power.macro_mw of the limits" "macro addition" "" "" "" "" \
  [milliwatts $macro_addition]]
set measured [expr {$total + $macro_addition}]
puts [format "%-16s %7s %9s %9s %9s %s" total "" "" "" "" [milliwatts $measured]]

# Compare with sign-off's figures
set handle [open $signoff_report]
set report [read $handle]
close $handle
proc signoff_figure {report key} {
  if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $report -> value]} {
    puts "FAIL power breakdown: no $key in sign-off's report"
    exit 1
  }
  return $value
}
set signoff_power [signoff_figure $report power_mw]
puts ""
puts "Sign-off's groups, this run against sign-off's report in mW"
foreach group $signoff_group_names {
  set sum [expr {[tcl::mathop::+ {*}[dict get $totals [list signoff $group]]] * 1e3}]
  if {$group eq "macro"} {
    set sum [expr {$sum + $macro_addition * 1e3}]
  }
  set figure [signoff_figure $report ${group}_power_mw]
  puts [format "%-16s %9.3f %9.3f %+9.4f" $group $sum $figure [expr {$sum - $figure}]]
}
foreach {index kind} {0 switching 1 internal 2 leakage} {
  set sum [expr {[lindex [dict get $totals all] $index] * 1e3}]
  set figure [signoff_figure $report ${kind}_power_mw]
  puts [format "%-16s %9.3f %9.3f %+9.4f" $kind $sum $figure [expr {$sum - $figure}]]
}
puts [format "%-16s %9.3f %9.3f %+9.4f" total [expr {$measured * 1e3}] $signoff_power \
  [expr {$measured * 1e3 - $signoff_power}]]

# Say how the totals compare and why
regexp {set ::so::spef "([^"]*)"} $signoff_text -> signoff_spef
regexp {set ::so::odb "([^"]*)"} $signoff_text -> signoff_db
set difference [expr {$measured * 1e3 - $signoff_power}]
puts ""
puts [format "The total of %.3f mW differs from sign-off's %.3f mW by %+.2f uW (%+.4f%%)." [expr {$measured * 1e3}] \
  $signoff_power [expr {$difference * 1e3}] [expr {100.0 * $difference / $signoff_power}]]
puts [format "Both hold the %.1f mW that sign-off adds to the Liberty total of %.3f mW for the macros (power.macro_mw)." \
  [expr {$macro_addition * 1e3}] [expr {$total * 1e3}]]
if {![file exists $signoff_db]} {
  puts "Sign-off's database $signoff_db is gone, so it was not compared with this one."
} elseif {[lindex [exec sha256sum $signoff_db] 0] ne [lindex [exec sha256sum $check_db] 0]} {
  puts "Sign-off's power run read another database, $signoff_db."
} elseif {![regexp {set ::so::annotate "([^"]*)"} $signoff_text -> signoff_activity]
          || [file normalize $signoff_activity] ne [file normalize $activity_file]} {
  puts "Sign-off's power run read this database and the same libraries, but another activity."
} else {
  puts "Sign-off's power run read this database, the same libraries and the same activity."
}
if {[file normalize $signoff_spef] ne [file normalize $check_spef]} {
  puts "Its parasitics are its own extraction $signoff_spef, with a resistance on each via layer,"
  puts "where this run reads $check_spef."
}
set kinds {}
foreach {index kind} {0 switching 1 internal 2 leakage} {
  set sum [expr {[lindex [dict get $totals all] $index] * 1e3}]
  lappend kinds [format "%+.2f uW of %s" [expr {($sum - [signoff_figure $report ${kind}_power_mw]) * 1e3}] $kind]
}
puts "The difference is [join $kinds {, }] power."
if {$unannotated > 0} {
  puts "$unannotated pins have no activity from the workload here, and none lacked it in sign-off's run."
}
