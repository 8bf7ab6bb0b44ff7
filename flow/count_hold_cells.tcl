# Hold cell count

# Buffers and HB cells by name: scan_hold* scan inputs, tap_delay* and tap_trim* macro taps, *_hold* a role each.
# hold* and hold_delay* are repair of the earliest reference stage holding the name. Other HB cells get no role.
set buffer_pattern {^(BUF|HB)[0-9]*x}
set delay_pattern {^HB[0-9]}
set scan_pattern {^scan_hold$}
set tap_pattern {^tap_(delay|trim)$}
set repair_pattern {^hold(_delay)?$}
set other_pattern {(^|_)hold(_|$)}

# Check the inputs
set check_db $::env(CHECK_DB)
set references {}
foreach {variable stage} {CTS_DB "the clock tree stage" ROUTE_DB "routing"} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend references $stage $::env($variable)
  }
}
foreach file [concat $check_db [dict values $references]] {
  if {![file exists $file]} {
    puts "FAIL hold cell count: $file does not exist"
    exit 1
  }
}
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set list_file $report_dir/hold_cells.txt
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  set list_file $::env(HOLD_CELLS)
}

# Return the name of an instance without hierarchy and insertion number
proc stem {name} {
  set leaf [lindex [split $name .] end]
  regsub {_?[0-9]+$} $leaf {} leaf
  return $leaf
}

# Return the area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Return the kind of hold cell an instance is by its name and master, or an empty string
proc hold_kind {inst} {
  global buffer_pattern delay_pattern scan_pattern tap_pattern repair_pattern other_pattern
  set stem [stem [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp $buffer_pattern $master]} {
    return ""
  }
  if {[regexp $scan_pattern $stem]} {
    return scan
  }
  if {[regexp $tap_pattern $stem]} {
    return tap
  }
  if {[regexp $repair_pattern $stem]} {
    return repair
  }
  if {[regexp $other_pattern $stem]} {
    return "$stem cells"
  }
  if {[regexp $delay_pattern $master]} {
    return unnamed
  }
  return ""
}

# Return whether every pin that an instance reaches through buffers and HB cells is a scan input
proc feeds_scan_only {inst} {
  global buffer_pattern
  set queue [list $inst]
  set scan_inputs 0
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr scan_inputs
      } elseif {[regexp $buffer_pattern [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        return 0
      }
    }
  }
  return [expr {$scan_inputs > 0}]
}

# Read the database to count
puts "Reading $check_db"
read_db $check_db
set block [ord::get_db_block]

# Read the hold repair names of each reference stage
set stage_names [dict create]
# A reference must hold a clock tree and be an earlier stage of the checked database, since a
# placed database or another design would leave every repair cell to the last role unnoticed.
foreach {stage file} $references {
  puts "Reading the reference of $stage, $file"
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $file
  set names [dict create]
  set tree_buffers 0
  set cells 0
  set missing 0
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[$block findInst [$inst getName]] eq "NULL"} {
      incr missing
    }
    if {[hold_kind $inst] eq "repair"} {
      dict set names [$inst getName] 1
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
  }
  odb::dbDatabase_destroy $reference
  puts [format "Reference of %s: %d hold repair cells, %d clock tree cells, %d of %d cells not in the checked database" \
    $stage [dict size $names] $tree_buffers $missing $cells]
  if {$tree_buffers == 0} {
    puts "FAIL hold cell count: the reference of $stage $file has no clock tree"
    exit 1
  }
  if {$missing > 0.1 * $cells} {
    puts "FAIL hold cell count: the reference of $stage $file is not an earlier stage of $check_db"
    exit 1
  }
  dict set stage_names $stage $names
}

# Give each hold cell its role
# A repair cell belongs to the earliest reference stage that holds its name. Without a reference
# its stage is unknown, so it gets no role.
set role_cells [dict create]
set role_area [dict create]
set role_masters [dict create]
set role_scan [dict create]
set other_scan_buffers [dict create]
set cells {}
set unassigned 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set kind [hold_kind $inst]
  if {$kind eq ""} {
    if {[regexp $buffer_pattern [$master getName]] && [feeds_scan_only $inst]} {
      dict incr other_scan_buffers [stem [$inst getName]]
    }
    continue
  }
  set name [$inst getName]
  switch -- $kind {
    scan {
      set role "scan-input buffers"
    }
    tap {
      set role "macro tap delays"
    }
    unnamed {
      set role ""
    }
    repair {
      set role ""
      foreach {stage names} $stage_names {
        if {[dict exists $names $name]} {
          set role "hold repair at $stage"
          break
        }
      }
      if {$role eq "" && [dict size $stage_names] > 0} {
        set role "hold repair after $stage"
      }
    }
    default {
      set role $kind
    }
  }
  if {$role eq ""} {
    set role "no role"
    incr unassigned
  }
  set area [master_area $master]
  dict incr role_cells $role
  if {![dict exists $role_area $role]} {
    dict set role_area $role 0.0
  }
  dict set role_area $role [expr {[dict get $role_area $role] + $area}]
  dict incr role_masters "$role,[regsub {_ASAP7_75t_.*} [$master getName] {}]"
  dict incr role_scan $role [feeds_scan_only $inst]
  lappend cells [list $role $name [$master getName] $area]
}

# Report the roles
puts ""
puts "Hold cells by role, with those that feed only scan inputs"
puts [format "%-36s %8s %12s %12s" role cells "area um2" "scan inputs"]
set total_cells 0
set total_area 0.0
set total_scan 0
foreach role [lsort [dict keys $role_cells]] {
  puts [format "%-36s %8d %12.1f %12d" $role [dict get $role_cells $role] [dict get $role_area $role] \
    [dict get $role_scan $role]]
  incr total_cells [dict get $role_cells $role]
  set total_area [expr {$total_area + [dict get $role_area $role]}]
  incr total_scan [dict get $role_scan $role]
}
puts [format "%-36s %8d %12.1f %12d" total $total_cells $total_area $total_scan]
puts [format "Hold cells take %.2f%% of %.1f um2 of standard cells without fill and taps" \
  [expr {100.0 * $total_area / $cell_area}] $cell_area]

# Report other buffers on scan inputs, where a renamed hold cell would show
set others [lmap {stem count} $other_scan_buffers { list $stem $count }]
puts [format "Other buffers that feed only scan inputs: %d %s" [tcl::mathop::+ 0 {*}[dict values $other_scan_buffers]] \
  [join [lmap entry [lsort -integer -decreasing -index 1 $others] { join $entry " " }] ", "]]

# Report the masters of each role
puts ""
foreach role [lsort [dict keys $role_cells]] {
  set masters {}
  dict for {key count} $role_masters {
    lassign [split $key ,] master_role master
    if {$master_role eq $role} {
      lappend masters "$master $count"
    }
  }
  puts "$role: [join $masters {, }]"
}

# Write the list of hold cells
set handle [open $list_file w]
puts $handle "# role\tinstance\tmaster\tarea_um2"
foreach cell $cells {
  puts $handle [join $cell \t]
}
close $handle
puts "Wrote $list_file"

# Give the verdict
if {$unassigned > 0} {
  puts "FAIL: $unassigned hold cells have no role"
  exit 1
}
puts PASS
