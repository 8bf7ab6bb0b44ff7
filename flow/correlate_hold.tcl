# Hold margin correlation

set slack_window 100.0
set setup_count 20000
set coverages {0.99 0.999}

# Stop on a bad input
proc fail {message} {
  puts "FAIL hold correlation: $message"
  exit 1
}

foreach variable {CORRELATE_SIDE CORRELATE_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set side $::env(CORRELATE_SIDE)
set out_dir $::env(CORRELATE_DIR)

# Return the cells along a list of pins, by name or by name and master
proc path_cells {pins {with_masters 0}} {
  set cells {}
  set last ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name ne $last} {
      lappend cells [expr {$with_masters ? [list $name [[$inst cell] name]] : $name}]
      set last $name
    }
  }
  return $cells
}

# Record the clock cells that reach a clock pin
proc note_clock {pin} {
  global clock_paths
  set name [get_full_name $pin]
  if {![info exists clock_paths($name)]} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
    set cells [expr {$path eq "NULL" ? {} : [path_cells [$path pins] 1]}]
    set clock_paths($name) [list [llength $cells] [zlib crc32 $cells]]
  }
  return $name
}

# Return the clock pin of an endpoint's check
proc capture_clock {vertex} {
  set clock_pin ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {hold setup}} {
      set clock_pin [note_clock [$edge from_pin]]
      break
    }
  }
  $edges finish
  return $clock_pin
}

# Return the class of an endpoint
proc endpoint_class {pin} {
  global macro_master
  if {[$pin is_top_level_port]} {
    return functional
  }
  if {[[[$pin instance] cell] name] eq $macro_master} {
    return macro
  }
  if {[$pin port_name] eq "SI"} {
    return scan
  }
  return functional
}

# Write the slack and worst path of each endpoint
# The path is kept as its start, its clock pins and its data cells. The comparison looks them up
# in both databases, to tell a path that later repair changed from one that only got new wires.
proc write_endpoints {handle check} {
  set min_max [expr {$check eq "hold" ? "min" : "max"}]
  sta::worst_slack_cmd $min_max
  set count 0
  foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_slack_path $vertex $min_max]
    if {$path eq "NULL"} {
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    if {abs($slack) > 1e6} {
      continue
    }
    set start [[$path start_path] pin]
    set data_pins {}
    set launch_clock ""
    set in_clock 0
    foreach path_pin [$path pins] {
      if {!$in_clock} {
        lappend data_pins $path_pin
        set in_clock [expr {$path_pin eq $start}]
      } elseif {$launch_clock eq "" && ![$start is_top_level_port]} {
        set launch_clock [note_clock $path_pin]
      }
    }
    set kind [expr {[$pin is_top_level_port] ? "port" : [regsub {\[[0-9]+\]$} [$pin port_name] {}]}]
    puts $handle [join [list $check [get_full_name $pin] [endpoint_class $pin] $kind [format %.2f $slack] \
      [get_full_name $start] $launch_clock [capture_clock $vertex] [join [path_cells $data_pins]]] \t]
    incr count
  }
  return $count
}

# Write the cells and clock pins
proc write_cells {handle} {
  global clock_paths
  set count 0
  foreach inst [get_cells *] {
    set master [[$inst cell] name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      puts $handle [join [list cell [get_full_name $inst] $master] \t]
      incr count
    }
  }
  foreach name [lsort [array names clock_paths]] {
    puts $handle [join [list clock $name {*}$clock_paths($name)] \t]
  }
  puts "$count cells and [array size clock_paths] clock pins written"
}

# Read a database with the repair constraints
proc read_design {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_routing_layers -signal M2-M7 -clock M4-M7
  puts "Read $database with $::env(SDC_FILE)"
}

# Time one database at one corner
proc time_side {label database} {
  global out_dir
  set corner $::env(TIMING_CORNER)
  set checks [expr {$corner eq "fast" ? {hold} : {hold setup}}]
  set file $out_dir/${label}_$corner.txt
  set handle [open $file.new w]
  puts $handle "# database $database"
  puts $handle "# parasitics $label"
  puts $handle "# corner $corner"
  puts $handle "# constraints $::env(SDC_FILE)"
  puts $handle "# check endpoint class kind slack_ps start launch_clock capture_clock data_cells"
  puts $handle "# cell instance master"
  puts $handle "# clock clock_pin clock_cells checksum"
  foreach check $checks {
    set count [write_endpoints $handle $check]
    puts [format "%d %s endpoints at %s, worst slack %.1f ps" $count $check $corner \
      [sta::worst_slack -[expr {$check eq "hold" ? "min" : "max"}]]]
    step_done "Timing $check"
  }
  write_cells $handle
  close $handle
  file rename -force $file.new $file
  puts "Wrote $file"
}

# Check the inputs of a session
proc require_files {variables} {
  foreach variable $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
      fail "$variable $::env($variable) does not exist"
    }
  }
  if {![info exists ::env(TIMING_CORNER)] || $::env(TIMING_CORNER) ni {slow fast}} {
    fail "TIMING_CORNER must be slow or fast, one corner a session"
  }
}

# Return a quantile of a sorted list by nearest rank
proc quantile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# Return the mean and standard deviation
proc mean_deviation {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {$count > 1 ? sqrt($square / ($count - 1)) : 0.0}]]
}

# Read the file of one session
proc read_side {file} {
  global sides
  if {[info exists sides($file)]} {
    return $sides($file)
  }
  if {![file isfile $file]} {
    fail "$file does not exist; time that side first"
  }
  set side [dict create header {} hold {} setup {} cell {} clock {}]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      dict lappend side header [string range $line 2 end]
      continue
    }
    set fields [split $line \t]
    dict set side [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $handle
  set sides($file) $side
  return $side
}

# Return how later repair changed a path
# Both worst paths are checked, since the worst start can move with the wires alone. A cell on
# either that the other database lacks or holds as another master, or a changed clock path at
# either end, marks the endpoint as changed.
proc path_change {estimate routed record record0} {
  set cells [lindex $record 6]
  set cells0 [lindex $record0 6]
  foreach name $cells0 {
    if {![dict exists $estimate cell $name]} {
      return "cells added"
    }
  }
  foreach name $cells {
    if {![dict exists $routed cell $name]} {
      return "cells removed"
    }
  }
  foreach name [lsort -unique [concat $cells $cells0]] {
    if {[dict get $estimate cell $name] ne [dict get $routed cell $name]} {
      return "cells resized"
    }
  }
  foreach pin [lsort -unique [list [lindex $record 4] [lindex $record0 4] [lindex $record 5]]] {
    if {$pin ne "" && [dict exists $estimate clock $pin] && [dict exists $routed clock $pin]
        && [dict get $estimate clock $pin] ne [dict get $routed clock $pin]} {
      return "clock cells changed"
    }
  }
  return [expr {[lindex $record 3] eq [lindex $record0 3] ? "same" : "same cells from another start"}]
}

# Summarize routed less estimated slack
proc summary {values} {
  global coverages
  set values [lsort -real $values]
  return [list [llength $values] {*}[mean_deviation $values] [quantile $values 0.01] [quantile $values 0.05] \
    [lindex $values 0] {*}[lmap coverage $coverages { expr {-[quantile $values [expr {1.0 - $coverage}]]} }]]
}

# Compare one stage with the routed figures
proc compare_stage {stage corner check report} {
  global out_dir slack_window setup_count
  set estimate [read_side $out_dir/${stage}_$corner.txt]
  set routed [read_side $out_dir/routed_$corner.txt]
  set stage_ends [dict get $estimate $check]
  set routed_ends [dict get $routed $check]
  set matched {}
  foreach end [dict keys $stage_ends] {
    if {[dict exists $routed_ends $end]} {
      lappend matched $end
    }
  }
  say $report [format "%s %s at %s: %d estimated endpoints, %d routed, %d on both" \
    $stage $check $corner [dict size $stage_ends] [dict size $routed_ends] [llength $matched]]
  if {[llength $matched] == 0 || [llength $matched] < 0.5 * [dict size $stage_ends]} {
    fail "$stage and routed share only [llength $matched] of [dict size $stage_ends] $check endpoints, so they are not one design"
  }

  # Select the endpoints that matter
  if {$check eq "hold"} {
    set selected {}
    foreach end $matched {
      if {[lindex [dict get $stage_ends $end] 2] < $slack_window} {
        lappend selected $end
      }
    }
    say $report [format "  %d under %.0f ps of estimated slack" [llength $selected] $slack_window]
  } else {
    set order [lsort -real -index 1 [lmap end $matched { list $end [lindex [dict get $stage_ends $end] 2] }]]
    set selected [lmap entry [lrange $order 0 [expr {$setup_count - 1}]] { lindex $entry 0 }]
    say $report [format "  worst %d by estimated slack, up to %.1f ps" [llength $selected] \
      [lindex $order [expr {[llength $selected] - 1}] 1]]
  }

  # Set aside the paths that later repair changed
  set changes [dict create same 0 "same cells from another start" 0]
  set new_hold 0
  set kept [dict create]
  set every [dict create]
  set bands [dict create]
  set misses [dict create]
  foreach end $selected {
    set record [dict get $stage_ends $end]
    set record0 [dict get $routed_ends $end]
    set class [lindex $record 0]
    set slack [lindex $record 2]
    set difference [expr {[lindex $record0 2] - $slack}]
    dict lappend every $class $difference
    set change [path_change $estimate $routed $record $record0]
    dict incr changes $change
    if {[string match same* $change]} {
      dict lappend kept $class $difference
      set band [expr {$slack < 0 ? "under 0" : $slack < 20 ? "0 to 20" : $slack < 50 ? "20 to 50" : "50 to 100"}]
      dict lappend bands "$class,$band" $difference
      if {[lindex $record0 2] < 0} {
        dict lappend misses $class $slack
      }
    } elseif {$change eq "cells added"} {
      foreach name [lindex $record0 6] {
        if {![dict exists $estimate cell $name]
            && [regexp {^(hold|scan_hold|tap_delay|tap_trim)} [lindex [split $name .] end]]} {
          incr new_hold
          break
        }
      }
    }
  }
  say $report "  paths: [join [lmap {change count} $changes { format "%d %s" $count $change }] {, }]"
  say $report "  paths that gained cells and among them a hold cell: $new_hold"

  # Report by class
  foreach {label sets} [list "kept" $kept "every path" $every] {
    if {$check eq "hold"} {
      say $report [format "  %-10s %-11s %6s %7s %6s %7s %7s %7s %9s %9s" $label class count mean sd \
        "1%" "5%" worst "margin99" "margin999"]
    } else {
      say $report [format "  %-10s %-11s %6s %7s %6s" $label class count mean sd]
    }
    foreach class {scan macro functional} {
      if {![dict exists $sets $class]} {
        say $report [format "  %-10s %-11s %6d" "" $class 0]
      } elseif {$check eq "hold"} {
        say $report [format "  %-10s %-11s %6d %7.2f %6.2f %7.2f %7.2f %7.2f %9.2f %9.2f" "" $class \
          {*}[summary [dict get $sets $class]]]
      } else {
        say $report [format "  %-10s %-11s %6d %7.2f %6.2f" "" $class {*}[lrange [summary [dict get $sets $class]] 0 2]]
      }
    }
  }

  if {$check ne "hold"} {
    return
  }

  # Count the routed misses that a repair to the 99% margin would not have caught
  say $report [format "  %-10s %-11s %7s %9s %11s" "misses" class "below 0" "margin99" "not covered"]
  foreach class {scan macro functional} {
    if {![dict exists $kept $class]} {
      continue
    }
    set margin [lindex [summary [dict get $kept $class]] 6]
    set slacks [expr {[dict exists $misses $class] ? [dict get $misses $class] : {}}]
    set left 0
    foreach slack $slacks {
      if {$slack >= $margin} {
        incr left
      }
    }
    say $report [format "  %-10s %-11s %7d %9.2f %11d" "" $class [llength $slacks] $margin $left]
  }

  # Report by band of estimated slack
  say $report [format "  %-10s %-11s %-10s %6s %7s %7s %9s" "by band" class "slack ps" count mean "1%" "margin99"]
  foreach class {scan macro functional} {
    foreach band {"under 0" "0 to 20" "20 to 50" "50 to 100"} {
      if {[dict exists $bands "$class,$band"]} {
        lassign [summary [dict get $bands "$class,$band"]] count mean deviation low
        say $report [format "  %-10s %-11s %-10s %6d %7.2f %7.2f %9.2f" "" $class $band $count $mean $low [expr {-$low}]]
      }
    }
  }
}

# Print a line and keep it in the report
proc say {handle line} {
  puts $line
  puts $handle $line
}

switch -- $side {
  stage {
    # Estimate the wires as the stage's repair saw them
    require_files STAGE_DB
    if {![info exists ::env(STAGE_PARASITICS)] || $::env(STAGE_PARASITICS) ni {placement global_route}} {
      fail "STAGE_PARASITICS must be placement or global_route"
    }
    file mkdir $out_dir
    source [file dirname [info script]]/setup.tcl
    read_design $::env(STAGE_DB)
    source [file dirname [info script]]/wire_rc.tcl
    estimate_parasitics -[expr {$::env(STAGE_PARASITICS) eq "placement" ? "placement" : "global_routing"}]
    step_done "Estimating $::env(STAGE_PARASITICS) parasitics"
    time_side $::env(STAGE_PARASITICS) $::env(STAGE_DB)
  }
  routed {
    # Read the routed extraction
    require_files {ROUTED_DB ROUTED_SPEF}
    file mkdir $out_dir
    source [file dirname [info script]]/setup.tcl
    read_design $::env(ROUTED_DB)
    read_spef -corner $::env(TIMING_CORNER) $::env(ROUTED_SPEF)
    puts "Read $::env(ROUTED_SPEF)"
    step_done "Reading the extraction"
    time_side routed $::env(ROUTED_DB)
  }
  compare {
    # Find the timed stages
    set stages {}
    foreach stage {placement global_route} {
      if {[file isfile $out_dir/${stage}_fast.txt] || [file isfile $out_dir/${stage}_slow.txt]} {
        lappend stages $stage
      }
    }
    if {[llength $stages] == 0} {
      fail "no stage has been timed in $out_dir"
    }

    # Compare each stage at each corner
    set report [open $out_dir/hold_correlation.txt w]
    say $report "Routed less estimated slack in ps; a margin covers that share of the endpoints of its class"
    foreach stage $stages {
      foreach {corner check} {fast hold slow hold slow setup} {
        say $report ""
        compare_stage $stage $corner $check $report
      }
    }

    # List the inputs
    say $report ""
    foreach file [lsort [array names sides]] {
      say $report "[file tail $file]: [join [lrange [dict get $sides($file) header] 0 3] {, }]"
    }
    close $report
    puts "Wrote $out_dir/hold_correlation.txt"
  }
  default {
    fail "CORRELATE_SIDE must be stage, routed or compare"
  }
}
