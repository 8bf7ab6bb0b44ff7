# Setup loss from global to detailed routing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_records.tcl

# Stop on a missing input or an empty result
proc fail {message} {
  puts "FAIL route trace: $message"
  exit 1
}

foreach variable {TRACE_STAGE TRACE_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set stage $::env(TRACE_STAGE)
set out_dir $::env(TRACE_DIR)
file mkdir $out_dir
set path_count [expr {[info exists ::env(TRACE_PATHS)] ? $::env(TRACE_PATHS) : 20}]
set loss_limit 10.0

# Time setup at SS alone, so that no slack or arrival comes from the fast corner
if {$stage ne "compare" && $corners ne "slow"} {
  fail "set TIMING_CORNER to slow, not '$corners'"
}

proc require_file {file} {
  if {$file eq "" || ![file exists $file]} {
    fail "$file does not exist"
  }
}

proc require_lines {file} {
  require_file $file
  set lines [read_lines $file]
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    fail "$file is empty"
  }
  return $lines
}

# Write the SS setup slack of every constrained endpoint
proc write_endpoint_slacks {file} {
  set lines {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend lines [list [get_full_name $pin] [format %.2f $slack]]
    }
  }
  write_lines $file $lines
  puts [format "SS setup WNS %.2f ps, TNS %.1f ps, %d endpoints" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [llength $lines]]
  return [llength $lines]
}

# Find a pin, or else a port, by name
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] > 0 ? $pin : [get_ports $name]}]
}

# Report one path in full, clock paths included
proc path_report {arguments} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay max -format full_clock_expanded \
      -fields {capacitance slew fanout input_pin net} -digits 3 {*}$arguments
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "report_checks $arguments: $message"
  }
  return $text
}

# Parse a path report into its launch clock, data and capture clock points
# Each point is pin, edge, kind, delay, time and net. A drive point is a cell output or an
# input port, so its delay is the cell's; a load point is a cell input, and its delay is
# the wire's. Labels are the report's other lines, such as setup time and pessimism.
proc parse_path {text} {
  set record [dict create start "" end "" launch_points {} data_points {} capture_points {} labels {}]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
    return $record
  }
  dict set record start $start
  dict set record end $end
  set part launch
  set net ""
  set last_time 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9. ]+?)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$} $line -> numbers edge pin cell]} {
      set kind [expr {[llength $numbers] >= 5 ? "drive" : "load"}]
      set point [list $pin $edge $kind [lindex $numbers end-1] [lindex $numbers end] \
        [expr {$kind eq "load" ? $net : ""}]]
      if {$part eq "launch" && $pin eq $start} {
        dict set record launch [list $pin $last_time]
        set part data
      }
      dict lappend record ${part}_points $point
      set last_time [lindex $numbers end]
      if {$part eq "launch" && [string first "$start/" $pin] == 0} {
        dict set record launch [list $pin $last_time]
        set part data
      }
    } elseif {[regexp {^\s+(\S+) \(net\)\s*$} $line -> net]} {
      set points [dict get $record ${part}_points]
      if {[llength $points] > 0} {
        lset points end 5 $net
        dict set record ${part}_points $points
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set record arrival $time
      set part capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set record required $time
      set part done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set record slack $slack
    } elseif {$part in {launch capture} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?([a-z].*?)\s*$} $line -> delay time label]} {
      dict lappend record labels [list $part $label $delay $time]
      set last_time $time
    }
  }
  return $record
}

# Return a parsed path, or stop when the report holds none
proc trace_path {arguments} {
  set record [parse_path [path_report $arguments]]
  foreach key {launch arrival required slack} {
    if {![dict exists $record $key]} {
      fail "no complete path for report_checks $arguments"
    }
  }
  if {[llength [dict get $record data_points]] == 0} {
    fail "no data path for report_checks $arguments"
  }
  return $record
}

# Return report_checks arguments that follow exactly the pins and edges of a path
proc path_arguments {record} {
  set edges {^ rise v fall}
  set points [dict get $record data_points]
  set launch_pin [lindex [dict get $record launch] 0]
  set arguments [list -from [pin_object $launch_pin]]
  foreach point [lrange $points 0 end-1] {
    lassign $point pin edge
    if {$pin ne $launch_pin} {
      lappend arguments -[dict get $edges $edge]_through [pin_object $pin]
    }
  }
  lassign [lindex $points end] pin edge
  lappend arguments -[dict get $edges $edge]_to [pin_object $pin]
  return $arguments
}

# Add the master and place of each cell on the data path
proc add_cells {record} {
  set cells {}
  foreach point [dict get $record data_points] {
    lassign $point pin edge kind
    if {$kind ne "drive" || [string first / $pin] < 0} {
      continue
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [db_find Inst $name]
    if {$inst eq "NULL"} {
      fail "cell $name of the path to [dict get $record end] is not in the database"
    }
    set box [$inst getBBox]
    lappend cells [list $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  dict set record cells $cells
  return $record
}

# Return the nets of a path part, each once
proc part_nets {record part} {
  set nets {}
  foreach point [dict get $record ${part}_points] {
    set net [lindex $point 5]
    if {$net ne "" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Find a database cell or net by its timing name; the database escapes brackets in some names
proc db_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Return the length (um) on each layer of a net's global-route guides
# Each guide is a run of routing cells on one layer, so its length is taken from the first
# cell's centre to the last one's; a guide of one cell is a via stack and counts nothing.
proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [ord::dbu_to_microns [expr {abs([$box dx] - [$box dy])}]]
    if {$length > 0.0} {
      set layer [[$guide getLayer] getName]
      dict set lengths $layer [expr {[value_or $lengths $layer 0.0] + $length}]
    }
  }
  return $lengths
}

# Return the half perimeter (um) of a net's pins
proc pin_span {net} {
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
}

# Return the net of a SPEF node: a net's own node, a port, or a cell pin found in the database
proc spef_node_net {node names} {
  set split [string last : $node]
  set owner [expr {$split < 0 ? $node : [string range $node 0 [expr {$split - 1}]]}]
  set suffix [string range $node [expr {$split + 1}] end]
  if {[dict exists $names $owner]} {
    set owner [dict get $names $owner]
  }
  set owner [string map {\\ {}} $owner]
  if {$split < 0 || [string is integer -strict $suffix]} {
    return $owner
  }
  set inst [db_find Inst $owner]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $suffix]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "$owner/$suffix"
  }
  return [string map {\\ {}} [[$iterm getNet] getName]]
}

# Total each net's coupling capacitance (fF) in a SPEF, with its largest neighbour
proc spef_coupling {file wanted} {
  set handle [open $file]
  fconfigure $handle -buffersize 1048576
  set cap_scale 1.0
  set names [dict create]
  set coupling [dict create]
  set section ""
  set net ""
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      switch -- [lindex $fields 0] {
        *C_UNIT {
          set cap_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "PF" ? 1000.0 : 1.0)}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set raw [lindex $fields 1]
          if {[dict exists $names $raw]} {
            set raw [dict get $names $raw]
          }
          set net [string map {\\ {}} $raw]
          set section net
          if {![dict exists $wanted $net]} {
            set net ""
          }
        }
        *CAP {
          set section cap
        }
        *CONN - *RES - *END {
          set section other
        }
        default {
          if {$section eq "map"} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
    } elseif {$section eq "cap" && $net ne ""} {
      set fields [split [string trim $line]]
      if {[llength $fields] != 4} {
        continue
      }
      # Either node of a coupling capacitor can be the other net's
      set other ""
      foreach node [lrange $fields 1 2] {
        set node_net [spef_node_net $node $names]
        if {$node_net ne $net} {
          set other $node_net
        }
      }
      if {$other eq ""} {
        continue
      }
      set value [expr {[lindex $fields 3] * $cap_scale}]
      dict set coupling $net $other [expr {[value_or [value_or $coupling $net {}] $other 0.0] + $value}]
    }
  }
  close $handle
  set totals [dict create]
  dict for {name neighbours} $coupling {
    set sorted [lsort -stride 2 -index 1 -real -decreasing $neighbours]
    dict set totals $name [list [tcl::mathop::+ 0.0 {*}[dict values $neighbours]] {*}[lrange $sorted 0 1]]
  }
  return $totals
}

# Write the guide lengths by layer of every signal net, for the design-wide comparison
proc write_guides {file} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend lines [list [string map {\\ {}} [$net getName]] [guide_lengths $net]]
    }
  }
  write_lines $file $lines
  return [llength $lines]
}

# Return the name, part and database net of each net, or stop on one that the database lacks
proc find_nets {nets} {
  set found {}
  dict for {name part} $nets {
    set net [db_find Net $name]
    if {$net eq "NULL"} {
      fail "net $name is not in the database"
    }
    lappend found $name $part $net
  }
  return $found
}

# Time the routed side's paths again, pin by pin, and collect the nets of the given parts
proc trace_again {parts with_cells} {
  global out_dir
  set traced {}
  set nets [dict create]
  foreach routed [require_lines $out_dir/routed_paths.txt] {
    set record [trace_path [path_arguments $routed]]
    if {$with_cells} {
      set record [add_cells $record]
    }
    dict set record endpoint [dict get $routed endpoint]
    lappend traced $record
    foreach part $parts {
      foreach net [part_nets $routed $part] {
        dict set nets $net $part
      }
    }
    puts [format "%s: %.2f ps" [dict get $routed endpoint] [dict get $record slack]]
  }
  return [list $traced $nets]
}

# Read a database and estimate its wires from the global-route guides that it keeps
proc estimate_from_guides {database args} {
  require_file $database
  require_file $::env(RC_FILE)
  read_design $database
  source $::env(RC_FILE)
  estimate_parasitics -global_routing {*}$args
  step_done "Estimating parasitics from the guides of $database"
}

switch -- $stage {
  global_route_slack {
    # Time every endpoint on the global-route estimates
    estimate_from_guides $::env(GRT_DB)
    if {[write_endpoint_slacks $out_dir/global_route_endpoints.txt] == 0} {
      fail "no constrained endpoint on the global routes"
    }
    step_done "Endpoint slacks"
  }
  routed {
    # Time every endpoint on the extraction
    set grt_slacks [dict create]
    foreach line [require_lines $out_dir/global_route_endpoints.txt] {
      dict set grt_slacks {*}$line
    }
    require_file $::env(ROUTED_DB)
    require_file $::env(ROUTED_SPEF)
    read_design $::env(ROUTED_DB)
    read_spef -corner slow $::env(ROUTED_SPEF)
    step_done "Reading the extraction"
    write_endpoint_slacks $out_dir/routed_endpoints.txt
    step_done "Endpoint slacks"

    # List the endpoints that fail or lost more than the limit, worst first
    set listed {}
    foreach line [require_lines $out_dir/routed_endpoints.txt] {
      lassign $line end slack
      if {![dict exists $grt_slacks $end]} {
        continue
      }
      set grt_slack [dict get $grt_slacks $end]
      if {$slack < 0.0 || $grt_slack - $slack > $loss_limit} {
        lappend listed [list $end $grt_slack $slack [format %.2f [expr {$slack - $grt_slack}]]]
      }
    }
    set listed [lsort -real -index 2 $listed]
    write_lines $out_dir/listed_endpoints.txt $listed
    puts [format "%d endpoints negative or more than %.0f ps worse than on the global routes" [llength $listed] $loss_limit]
    if {[llength $listed] == 0} {
      fail "no endpoint to trace"
    }

    # Trace the worst path to each of the worst listed endpoints
    set records {}
    set nets [dict create]
    foreach line [lrange $listed 0 [expr {$path_count - 1}]] {
      set end [lindex $line 0]
      set record [add_cells [trace_path [list -to [pin_object $end]]]]
      dict set record endpoint $end
      lappend records $record
      foreach part {launch data capture} {
        foreach net [part_nets $record $part] {
          dict set nets $net $part
        }
      }
      puts [format "%s from %s: %.2f ps" $end [dict get $record start] [dict get $record slack]]
    }
    write_lines $out_dir/routed_paths.txt $records

    # Write the macros' outlines for the region of each path
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [string map {\\ {}} [$inst getName]] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value }]]
      }
    }
    write_lines $out_dir/macros.txt $macros
    step_done "Tracing [llength $records] paths"

    # Measure the routed wires of their nets
    set totals [spef_totals $::env(ROUTED_SPEF) $nets]
    set coupling [spef_coupling $::env(ROUTED_SPEF) $nets]
    set lines {}
    foreach {name part net} [find_nets $nets] {
      lassign [layer_lengths $net] lengths vias
      lappend lines [list $name $part [pin_span $net] $lengths $vias [value_or $totals $name {}] \
        [value_or $coupling $name {0.0 {} 0.0}] [guide_lengths $net]]
    }
    write_lines $out_dir/routed_nets.txt $lines
    step_done "Measuring [llength $lines] routed nets"
    step_done "Guides of [write_guides $out_dir/routed_guides.txt] signal nets"
  }
  routing_guides {
    # Time every endpoint and the same paths on the routing stage's own global route, whose
    # guides the routed database keeps, to separate that global route from the detailed router
    estimate_from_guides $::env(ROUTED_DB)
    write_endpoint_slacks $out_dir/routing_guides_endpoints.txt
    lassign [trace_again {} 0] traced nets
    write_lines $out_dir/routing_guides_paths.txt $traced
    step_done "Tracing [llength $traced] paths"
  }
  global_route {
    # Time the same paths on the global-route estimates
    # The SPEF writer appends the corner to the file name only when there are several corners
    file delete $out_dir/global_route.spef $out_dir/global_route_slow.spef
    estimate_from_guides $::env(GRT_DB) -spef_file $out_dir/global_route.spef
    lassign [trace_again {launch data capture} 1] traced nets
    write_lines $out_dir/global_route_paths.txt $traced
    step_done "Tracing [llength $traced] paths"

    # Measure the global routes of the same nets
    set estimate_spef [lindex [glob -nocomplain $out_dir/global_route.spef $out_dir/global_route_slow.spef] 0]
    require_file $estimate_spef
    set totals [spef_totals $estimate_spef $nets]
    set lines {}
    foreach {name part net} [find_nets $nets] {
      set lengths [guide_lengths $net]
      lappend lines [list $name $part [pin_span $net] $lengths {} [value_or $totals $name {}] {} $lengths]
    }
    write_lines $out_dir/global_route_nets.txt $lines
    step_done "Measuring [llength $lines] global routes"
    step_done "Guides of [write_guides $out_dir/global_route_guides.txt] signal nets"
  }
  clock_route {
    # Time the same paths on the routed clock wires of the trim stage
    # Signal nets have no wires there, so only the clock arrivals of these paths count.
    require_file $::env(CLOCK_DB)
    require_file $::env(CLOCK_SPEF)
    read_design $::env(CLOCK_DB)
    read_spef -corner slow $::env(CLOCK_SPEF)
    step_done "Reading the clock extraction"
    lassign [trace_again {launch capture} 0] traced nets
    write_lines $out_dir/clock_route_paths.txt $traced
    step_done "Tracing [llength $traced] paths"

    # Measure the clock wires before signal routing
    set totals [spef_totals $::env(CLOCK_SPEF) $nets]
    set lines {}
    foreach {name part net} [find_nets $nets] {
      lassign [layer_lengths $net] lengths vias
      lappend lines [list $name $part [pin_span $net] $lengths $vias [value_or $totals $name {}] {} {}]
    }
    write_lines $out_dir/clock_route_nets.txt $lines
    step_done "Measuring [llength $lines] clock nets"

    # Sum the clock wires within 10 um of each macro, where signal routing must go over or round it
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
    set lines {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      set sums [dict create]
      foreach net $clock_nets {
        dict for {layer length} [lindex [layer_lengths $net $window] 0] {
          dict set sums $layer [expr {[value_or $sums $layer 0.0] + $length}]
        }
      }
      lappend lines [list [string map {\\ {}} [$inst getName]] $sums]
    }
    write_lines $out_dir/clock_windows.txt $lines
    step_done "Clock wires beside [llength $lines] macros"
  }
  compare {
    set report [open $out_dir/route_trace.txt w]
    proc say {line} {
      global report
      puts $line
      puts $report $line
    }

    # Read the endpoint slacks of both sides and the listed endpoints
    set sides [dict create]
    foreach side {global_route routing_guides routed} {
      set slacks [dict create]
      foreach line [require_lines $out_dir/${side}_endpoints.txt] {
        dict set slacks {*}$line
      }
      dict set sides $side $slacks
    }
    set listed [require_lines $out_dir/listed_endpoints.txt]

    # Name the generator and the databases
    say "Written by flow/route_trace.tcl (make route-trace)"
    foreach variable {GRT_DB ROUTED_DB ROUTED_SPEF CLOCK_DB CLOCK_SPEF} {
      say "  $variable [value_or [array get ::env] $variable {not set}]"
    }
    say ""

    # Report the totals of each side
    say "Setup at SS"
    say [format "  %-14s %9s %10s %9s %9s" side endpoints "WNS ps" "TNS ps" failing]
    foreach side {global_route routing_guides routed} {
      set worst 1e9
      set total 0.0
      set failing 0
      foreach slack [dict values [dict get $sides $side]] {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0.0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      say [format "  %-14s %9d %10.2f %9.1f %9d" $side [dict size [dict get $sides $side]] $worst $total $failing]
    }
    say [format "  %d endpoints are negative routed or lost more than %.0f ps; all in %s" \
      [llength $listed] $loss_limit $out_dir/listed_endpoints.txt]

    # Group the listed endpoints by register or pin name without the bit index
    set classes [dict create]
    foreach line $listed {
      regsub -all {\[[0-9]+\](_reg)?/} [lindex $line 0] {[*]\1/} class
      regsub {\[[0-9]+\]$} $class {[*]} class
      dict lappend classes $class $line
    }
    set rows {}
    dict for {class lines} $classes {
      set grt_worst [tcl::mathfunc::min {*}[lmap line $lines { lindex $line 1 }]]
      set routed_worst [tcl::mathfunc::min {*}[lmap line $lines { lindex $line 2 }]]
      set losses [lmap line $lines { lindex $line 3 }]
      set negative [llength [lmap line $lines { expr {[lindex $line 2] < 0.0 ? 1 : [continue]} }]]
      lappend rows [list $class [llength $lines] $negative $grt_worst $routed_worst \
        [lindex [statistics $losses] 0] [tcl::mathfunc::min {*}$losses]]
    }
    set rows [lsort -real -index 4 $rows]
    say ""
    say "Listed endpoints by class, worst routed slack first (ps)"
    say [format "  %-64s %6s %5s %8s %8s %8s %8s" class count neg global routed "mean" "largest"]
    foreach row [lrange $rows 0 19] {
      say [format "  %-64s %6d %5d %8.1f %8.1f %8.1f %8.1f" {*}$row]
    }
    if {[llength $rows] > 20} {
      say "  ([expr {[llength $rows] - 20}] more classes)"
    }

    # Read the traced paths of the three databases and the measures of their nets
    set routed_paths [require_lines $out_dir/routed_paths.txt]
    set grt_paths [require_lines $out_dir/global_route_paths.txt]
    set clock_paths [require_lines $out_dir/clock_route_paths.txt]
    set guide_paths [require_lines $out_dir/routing_guides_paths.txt]
    foreach paths [list $grt_paths $clock_paths $guide_paths] {
      if {[llength $paths] != [llength $routed_paths]} {
        fail "[llength $routed_paths] routed paths, but [llength $paths] timed again"
      }
    }
    foreach side {routed global_route clock_route} {
      set nets [dict create]
      foreach line [require_lines $out_dir/${side}_nets.txt] {
        dict set nets [lindex $line 0] $line
      }
      dict set sides ${side}_nets $nets
    }
    set routed_nets [dict get $sides routed_nets]
    set grt_nets [dict get $sides global_route_nets]
    set clock_nets [dict get $sides clock_route_nets]
    set macros [require_lines $out_dir/macros.txt]

    # Return the parts of a path's slack, and the delay of each data stage by the net it drives
    proc path_parts {record} {
      set parts [dict create slack [dict get $record slack] cells 0.0 wires 0.0 pessimism 0.0 stages [dict create]]
      set edges [dict create launch 0.0 capture 0.0]
      foreach label [dict get $record labels] {
        lassign $label part text delay time
        if {[string match "clock * edge)" $text]} {
          dict set edges $part $time
        } elseif {$text eq "clock reconvergence pessimism"} {
          dict set parts pessimism $delay
        }
      }
      dict set parts launch [expr {[lindex [dict get $record launch] 1] - [dict get $edges launch]}]
      set points [dict get $record capture_points]
      set capture [expr {[llength $points] > 0 ? [lindex $points end 4] : [dict get $edges capture]}]
      dict set parts capture [expr {$capture - [dict get $edges capture]}]
      dict set parts setup [expr {[dict get $record required] - $capture - [dict get $parts pessimism]}]
      set stages [dict create]
      foreach point [dict get $record data_points] {
        lassign $point pin edge kind delay time net
        if {$kind eq "drive"} {
          dict set parts cells [expr {[dict get $parts cells] + $delay}]
          if {$net ne ""} {
            dict set stages $net [list $delay 0.0]
          }
        } else {
          dict set parts wires [expr {[dict get $parts wires] + $delay}]
          if {[dict exists $stages $net]} {
            dict set stages $net [list [lindex [dict get $stages $net] 0] $delay]
          }
        }
      }
      dict set parts stages $stages
      return $parts
    }

    # Return the change in slack that each part brings from one side to the other
    set part_names {launch capture pessimism cells wires setup}
    proc slack_effects {before after} {
      set effects [dict create]
      foreach part {capture pessimism setup} {
        dict set effects $part [expr {[dict get $after $part] - [dict get $before $part]}]
      }
      foreach part {launch cells wires} {
        dict set effects $part [expr {[dict get $before $part] - [dict get $after $part]}]
      }
      return $effects
    }

    # Describe a net's routed and global wires
    proc layer_text {lengths} {
      set words {}
      foreach layer [lsort [dict keys $lengths]] {
        if {[dict get $lengths $layer] >= 0.05} {
          lappend words [format "%s %.1f" $layer [dict get $lengths $layer]]
        }
      }
      return [join $words ", "]
    }
    proc length_text {lengths} {
      return [format "%.1f um (%s)" [tcl::mathop::+ 0.0 {*}[dict values $lengths]] [layer_text $lengths]]
    }
    proc net_text {name} {
      global routed_nets grt_nets
      lassign [dict get $routed_nets $name] - part span lengths cuts totals coupling guides
      lassign [value_or $grt_nets $name {{} {} 0 {} {} {} {} {}}] - - - grt_lengths - grt_totals
      set text [format "global %s, routing guides %s, routed %s with %d cuts, pins span %.1f um" \
        [length_text $grt_lengths] [length_text $guides] [length_text $lengths] \
        [tcl::mathop::+ 0 {*}[dict values $cuts]] $span]
      lassign $coupling coupled neighbour neighbour_cap
      if {[llength $totals] == 2 && [llength $grt_totals] == 2} {
        append text [format "; C %.2f fF routed (coupling %.2f" [lindex $totals 0] $coupled]
        if {$neighbour ne ""} {
          append text [format ", %.2f to %s" $neighbour_cap $neighbour]
        }
        append text [format "), %.2f estimated; R %.0f routed, %.0f estimated ohm" [lindex $grt_totals 0] \
          [lindex $totals 1] [lindex $grt_totals 1]]
      }
      return $text
    }

    # Describe each traced path: its slack on both sides and the parts of the change
    say ""
    say "Worst listed endpoints, the routed worst path of each timed again on the global routes (ps)"
    set sums [dict create]
    set net_paths [dict create]
    set clock_rows {}
    set cause_rows {}
    set worst_drivers {}
    set cell_changes {}
    set index 0
    foreach routed $routed_paths grt $grt_paths clock $clock_paths guided $guide_paths {
      incr index
      set end [dict get $routed endpoint]
      if {[dict get $grt endpoint] ne $end || [dict get $clock endpoint] ne $end || [dict get $guided endpoint] ne $end} {
        fail "the traced paths of $end are out of order"
      }
      set before [path_parts $grt]
      set after [path_parts $routed]
      set trim [path_parts $clock]
      set effects [slack_effects $before $after]
      foreach part $part_names {
        dict set sums $part [expr {[value_or $sums $part 0.0] + [dict get $effects $part]}]
      }
      set grt_endpoint [dict get $sides global_route $end]
      say [format "%2d %s" $index $end]
      say "   from [dict get $routed start]"
      say [format "   slack %.1f routed, %.1f on the routing guides, %.1f on the global routes (%+.1f), endpoint %.1f there" \
        [dict get $after slack] [dict get $guided slack] [dict get $before slack] \
        [expr {[dict get $after slack] - [dict get $before slack]}] $grt_endpoint]
      say [format "   change: launch clock %+.1f, capture clock %+.1f, pessimism removal %+.1f, cells %+.1f, wires %+.1f, setup %+.1f" \
        {*}[lmap part $part_names { dict get $effects $part }]]

      # Rank the data stages by their loss
      set stages {}
      set before_stages [dict get $before stages]
      dict for {net delays} [dict get $after stages] {
        lassign [value_or $before_stages $net {0.0 0.0}] cell_before wire_before
        lassign $delays cell_after wire_after
        lappend stages [list $net [expr {$cell_before - $cell_after}] [expr {$wire_before - $wire_after}] \
          [expr {$cell_before + $wire_before - $cell_after - $wire_after}]]
        dict lappend net_paths $net [list $index [expr {$cell_before + $wire_before - $cell_after - $wire_after}]]
      }
      set stages [lsort -real -index 3 $stages]
      foreach stage [lrange $stages 0 2] {
        lassign $stage net cell wire total
        say [format "   %-44s stage %+.1f (driver %+.1f, wire %+.1f)" $net $total $cell $wire]
        say "     [net_text $net]"
      }

      # Keep the worst stage's driver, the clock arrivals and the cells that changed
      set worst_net [lindex $stages 0 0]
      foreach cell [dict get $routed cells] {
        lassign $cell name master x y
        foreach point [dict get $routed data_points] {
          if {[lindex $point 2] eq "drive" && [lindex $point 5] eq $worst_net && [string first "$name/" [lindex $point 0]] == 0} {
            lappend worst_drivers [list $index $name $x $y]
          }
        }
      }
      set grt_masters [dict create]
      foreach cell [dict get $grt cells] {
        dict set grt_masters [lindex $cell 0] [lindex $cell 1]
      }
      foreach cell [dict get $routed cells] {
        lassign $cell name master
        if {[value_or $grt_masters $name $master] ne $master} {
          lappend cell_changes [list $name [dict get $grt_masters $name] $master]
        }
      }
      lappend clock_rows [list $index [dict get $before launch] [dict get $trim launch] [dict get $after launch] \
        [dict get $before capture] [dict get $trim capture] [dict get $after capture] \
        [dict get $before pessimism] [dict get $trim pessimism] [dict get $after pessimism] \
        [lindex [dict get $routed capture_points] end 0]]
      set cause [lindex [lsort -real -index 1 [lmap part $part_names { list $part [dict get $effects $part] }]] 0 0]
      regsub -all {\[[0-9]+\](_reg)?/} $end {[*]\1/} class
      lappend cause_rows [list $class $cause [dict get $before slack] [dict get $after slack]]
    }
    set count [llength $routed_paths]

    # Sum what the traced paths share
    say ""
    say "In common over the $count traced paths"
    say [format "  mean change: launch clock %+.1f, capture clock %+.1f, pessimism removal %+.1f, cells %+.1f, wires %+.1f, setup %+.1f" \
      {*}[lmap part $part_names { expr {[dict get $sums $part] / $count} }]]
    set slack_means [lmap paths [list $grt_paths $guide_paths $routed_paths] {
      lindex [statistics [lmap record $paths { dict get $record slack }]] 0
    }]
    say [format "  mean slack: %.1f on the global routes, %.1f on the routing guides, %.1f routed" {*}$slack_means]

    # Sum the paths by class and by the part that lost most
    set groups [dict create]
    foreach row $cause_rows {
      lassign $row class cause grt_slack slack
      dict lappend groups [list $class $cause] [list $grt_slack $slack]
    }
    say "  by endpoint class and largest loss (worst and mean slack, global routes and routed):"
    dict for {key values} $groups {
      lassign $key class cause
      set grt_values [lmap value $values { lindex $value 0 }]
      set routed_values [lmap value $values { lindex $value 1 }]
      say [format "    %-58s %-9s %3d paths  %7.1f %7.1f  %7.1f %7.1f" $class $cause [llength $values] \
        [tcl::mathfunc::min {*}$grt_values] [lindex [statistics $grt_values] 0] \
        [tcl::mathfunc::min {*}$routed_values] [lindex [statistics $routed_values] 0]]
    }

    # List the data nets that lie on more than one traced path
    set shared {}
    dict for {net entries} $net_paths {
      if {[llength $entries] > 1} {
        set losses [lmap entry $entries { lindex $entry 1 }]
        lappend shared [list $net [llength $entries] [lindex [statistics $losses] 0]]
      }
    }
    say "  data nets on more than one path: [llength $shared]"
    foreach row [lrange [lsort -integer -decreasing -index 1 [lsort -real -index 2 $shared]] 0 9] {
      lassign $row net paths loss
      say [format "    %-44s %3d paths, stage %+.1f mean" $net $paths $loss]
      say "      [net_text $net]"
    }

    # Place the driver of each path's worst stage against the macros
    set near [dict create]
    foreach driver $worst_drivers {
      lassign $driver index name x y
      set best ""
      foreach macro $macros {
        lassign $macro macro_name x1 y1 x2 y2
        set distance [expr {max($x1 - $x, 0.0, $x - $x2) + max($y1 - $y, 0.0, $y - $y2)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $macro_name $distance]
        }
      }
      dict lappend near [lindex $best 0] [list $index [lindex $best 1] $x $y]
    }
    say "  driver of the worst stage, by nearest macro:"
    dict for {macro entries} $near {
      set xs [lmap entry $entries { lindex $entry 2 }]
      set ys [lmap entry $entries { lindex $entry 3 }]
      say [format "    %-44s %3d paths, %.1f to %.1f um from it, x %.1f to %.1f um, y %.1f to %.1f um" $macro [llength $entries] \
        [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]] [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }

    # Follow the clock arrivals from the global routes through the trim stage to routing
    say "  clock arrivals, mean over the paths: global routes, routed clock wires at the trim, after signal routing"
    foreach {label column} {"launch" 1 "capture" 4 "pessimism removal" 7} {
      set means [lmap offset {0 1 2} { lindex [statistics [lmap row $clock_rows { lindex $row [expr {$column + $offset}] }]] 0 }]
      say [format "    %-18s %8.1f %8.1f %8.1f" $label {*}$means]
    }
    set capture_pins [dict create]
    foreach row $clock_rows {
      dict lappend capture_pins [lindex $row 10] $row
    }
    say "    capture clock pins: [dict size $capture_pins] distinct"

    # Compare each clock net's wires and capacitance at the trim with the routed ones
    set changed {}
    set capacitance [dict create trim 0.0 routed 0.0]
    dict for {name line} $clock_nets {
      set routed_line [dict get $routed_nets $name]
      set moved 0
      foreach layer [lsort -unique [concat [dict keys [lindex $line 3]] [dict keys [lindex $routed_line 3]]]] {
        if {abs([value_or [lindex $line 3] $layer 0.0] - [value_or [lindex $routed_line 3] $layer 0.0]) >= 0.01} {
          set moved 1
        }
      }
      foreach cut [lsort -unique [concat [dict keys [lindex $line 4]] [dict keys [lindex $routed_line 4]]]] {
        if {[value_or [lindex $line 4] $cut 0] != [value_or [lindex $routed_line 4] $cut 0]} {
          set moved 1
        }
      }
      if {$moved} {
        lappend changed $name
      }
      if {[llength [lindex $line 5]] == 2 && [llength [lindex $routed_line 5]] == 2} {
        dict set capacitance trim [expr {[dict get $capacitance trim] + [lindex $line 5 0]}]
        dict set capacitance routed [expr {[dict get $capacitance routed] + [lindex $routed_line 5 0]}]
      }
    }
    say "  clock nets of these paths with other lengths by layer or cuts than at the trim: [llength $changed] of [dict size $clock_nets]"
    foreach name [lrange $changed 0 4] {
      say "    $name: [layer_text [lindex [dict get $clock_nets $name] 3]] at the trim, [layer_text [lindex [dict get $routed_nets $name] 3]] routed"
    }
    say [format "  their capacitance: %.1f fF at the trim, %.1f fF routed" [dict get $capacitance trim] [dict get $capacitance routed]]
    say "  clock wires within 10 um of each macro at the trim (um):"
    foreach line [require_lines $out_dir/clock_windows.txt] {
      lassign $line macro sums
      say [format "    %-44s %s" $macro [layer_text $sums]]
    }

    # Compare the data nets' guides and wires with their first global routes
    set layer_sums [dict create]
    set ratios [dict create guides {} routed {}]
    set detours {}
    set cuts 0
    dict for {name line} $routed_nets {
      if {[lindex $line 1] ne "data" || ![dict exists $grt_nets $name]} {
        continue
      }
      set net_lengths [dict create]
      set sources [dict create global [lindex [dict get $grt_nets $name] 3] guides [lindex $line 7] routed [lindex $line 3]]
      dict for {source lengths} $sources {
        dict set net_lengths $source [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
        dict for {layer value} $lengths {
          dict set layer_sums $source $layer [expr {[value_or [value_or $layer_sums $source {}] $layer 0.0] + $value}]
        }
      }
      incr cuts [tcl::mathop::+ 0 {*}[dict values [lindex $line 4]]]
      if {[dict get $net_lengths global] > 0.0} {
        foreach source {guides routed} {
          dict lappend ratios $source [expr {[dict get $net_lengths $source] / [dict get $net_lengths global]}]
        }
        lappend detours [list $name [expr {[dict get $net_lengths routed] - [dict get $net_lengths global]}]]
      }
    }
    if {[llength [dict get $ratios routed]] == 0} {
      fail "no data net with both a routed wire and a first global route"
    }
    foreach source {guides routed} {
      set values [dict get $ratios $source]
      lassign [statistics $values] mean spread low high
      set long [llength [lmap ratio $values { expr {$ratio > 1.5 ? 1 : [continue]} }]]
      say [format "  data nets, %s over first global route length: %.2f mean (%.2f to %.2f) over %d nets, %d above 1.5" \
        [dict get {guides "routing guides" routed "routed wires"} $source] $mean $low $high [llength $values] $long]
    }
    say "  cuts on the data nets, routed: $cuts"
    foreach source {global guides routed} {
      set total [tcl::mathop::+ 0.0 {*}[dict values [dict get $layer_sums $source]]]
      set words [lmap layer [lsort [dict keys [dict get $layer_sums $source]]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $layer_sums $source $layer] / $total}]
      }]
      say [format "  layers, %-7s %5.0f um: %s" $source $total [join $words ", "]]
    }
    say "  largest added lengths:"
    foreach row [lrange [lsort -real -decreasing -index 1 $detours] 0 4] {
      say [format "    %-44s %+.1f um" {*}$row]
    }
    say "  cells with another master than on the global routes: [llength $cell_changes]"
    foreach row [lrange $cell_changes 0 9] {
      say [format "    %s: %s to %s" {*}$row]
    }

    # Compare the guides of every signal net: the first global route against the routing stage's
    say ""
    say "Guides of all signal nets, first global route against the routing stage's"
    set guides [dict create]
    foreach side {global_route routed} {
      foreach line [require_lines $out_dir/${side}_guides.txt] {
        dict set guides [lindex $line 0] $side [lindex $line 1]
      }
    }
    set layer_sums [dict create]
    set moves {}
    dict for {name sides} $guides {
      set first [value_or $sides global_route {}]
      set second [value_or $sides routed {}]
      foreach {side lengths} [list global_route $first routed $second] {
        dict for {layer length} $lengths {
          dict set layer_sums $layer $side [expr {[value_or [value_or $layer_sums $layer {}] $side 0.0] + $length}]
        }
      }
      set change [expr {[value_or $second M6 0.0] - [value_or $first M6 0.0]}]
      if {abs($change) >= 0.01} {
        lappend moves [list $name $change $first $second]
      }
    }
    say [format "  %-5s %10s %10s %8s" layer "first um" "routing um" change]
    foreach layer [lsort [dict keys $layer_sums]] {
      set first [value_or [dict get $layer_sums $layer] global_route 0.0]
      set second [value_or [dict get $layer_sums $layer] routed 0.0]
      say [format "  %-5s %10.0f %10.0f %+7.1f%%" $layer $first $second [expr {$first > 0.0 ? 100.0 * ($second - $first) / $first : 0.0}]]
    }
    set lost [llength [lmap move $moves { expr {[lindex $move 1] < 0.0 ? 1 : [continue]} }]]
    say "  nets with less M6 in the routing stage's guides: $lost, with more: [expr {[llength $moves] - $lost}]; the largest losses:"
    foreach move [lrange [lsort -real -index 1 $moves] 0 4] {
      lassign $move name change first second
      say [format "    %-44s %+.1f um: %s first, %s in the routing stage" $name $change [length_text $first] [length_text $second]]
    }
    close $report
  }
  default {
    fail "TRACE_STAGE must be global_route_slack, routed, routing_guides, global_route, clock_route or compare"
  }
}
