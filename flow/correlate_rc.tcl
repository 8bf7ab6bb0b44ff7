# Wire estimate correlation
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_records.tcl
set stage $::env(CORRELATE_STAGE)
set out_dir $::env(CORRELATE_DIR)
file mkdir $out_dir
set path_count 300
if {[info exists ::env(CORRELATE_PATHS)]} {
  set path_count $::env(CORRELATE_PATHS)
}
set checks {setup hold}
set layers {M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}

# Return the corner and the min or max for a check
proc check_corner {check} {
  return [expr {$check eq "setup" ? {slow max} : {fast min}}]
}

# Return the arrival in ps at a clock pin at one corner, read from the path tags since
# arrival_max_rise gives the latest over both corners
proc corner_arrival {pin_name corner min_max} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  set best ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$best eq "" || ($min_max eq "max" && $time > $best) || ($min_max eq "min" && $time < $best)} {
      set best $time
    }
  }
  $paths finish
  return [expr {$best eq "" ? 0.0 : $best}]
}

# Return the nets driven along a path, from its end backwards
proc path_nets {path} {
  set nets {}
  foreach pin [$path pins] {
    if {[sta::pin_direction $pin] eq "input" && ![get_property $pin is_port]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Describe a path: its end, start and launching clock pin, the slack, arrival and required
# time, the capture and launch clock latency, and the nets of the data path and of both clocks
proc path_record {check path_end} {
  lassign [check_corner $check] corner min_max
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set data_nets {}
  set launch_nets {}
  set launch_pin ""
  set in_clock 0
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {$in_clock && $launch_pin eq ""} {
      set launch_pin $name
    }
    if {[sta::pin_direction $pin] ne "input" || [get_property $pin is_port]} {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        if {$in_clock} {
          lappend launch_nets [get_full_name $net]
        } else {
          lappend data_nets [get_full_name $net]
        }
      }
    }
    if {$name eq $start} {
      set in_clock 1
    }
  }
  set capture_nets {}
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_nets [path_nets $capture_path]
  }
  set launch_latency 0.0
  if {$launch_pin ne "" && [llength [get_pins -quiet $launch_pin]] > 0} {
    set launch_latency [corner_arrival $launch_pin $corner $min_max]
  }
  return [list $check [get_full_name [$path_end pin]] $start $launch_pin \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
    [expr {[$path_end data_required_time] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
    $launch_latency [lsort -unique $data_nets] [lsort -unique [concat $launch_nets $capture_nets]]]
}

# Solve the least-squares fit of y over the columns of rows (normal equations)
proc least_squares {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $row $i]
      if {$a == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $row $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + $a * $value}]
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($k,$j)
      set matrix($k,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    if {$matrix($k,$k) == 0} {
      error "least-squares fit: column $k is empty"
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $k} {
        continue
      }
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      for {set j $k} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

switch -- $stage {
  extracted {
    # Time the routed database on its extraction
    read_design $::env(ROUTED_DB)
    read_spef -corner slow $::env(ROUTED_SPEF)
    read_spef -corner fast $::env(ROUTED_SPEF)
    step_done "Reading the extraction"

    # List the worst endpoints of each check
    set path_nets [dict create]
    foreach check $checks {
      lassign [check_corner $check] corner min_max
      set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count $path_count \
        -endpoint_path_count 1 -corner $corner]
      set records [lrange [lsort -real -index 4 [lmap path_end $ends { path_record $check $path_end }]] 0 [expr {$path_count - 1}]]
      write_lines $out_dir/extracted_$check.txt $records
      foreach record $records {
        foreach net [concat [lindex $record 9] [lindex $record 10]] {
          dict set path_nets $net 1
        }
      }
      puts [format "%d %s endpoints, worst slack %.1f ps" [llength $records] $check [lindex $records 0 4]]
    }
    step_done "Worst paths"

    # Add every eighth net for the layer fit
    set block [ord::get_db_block]
    set sample [dict create]
    set index 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [incr index] % 8 == 0} {
        dict set sample [$net getName] 1
      }
    }

    # Write each net's extracted totals, routed lengths and cuts
    set totals [spef_totals $::env(ROUTED_SPEF) [dict merge $sample $path_nets]]
    set lines {}
    dict for {name total} $totals {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      lassign [layer_lengths $net] lengths vias
      set group [expr {[dict exists $path_nets $name] ? "path" : "sample"}]
      lappend lines [list $name $group [$net getSigType] {*}$total $lengths $vias]
    }
    write_lines $out_dir/extracted_nets.txt $lines
    puts "[llength $lines] nets with extracted totals and routed lengths"
    step_done "Net totals"
  }
  placement - global_route {
    # Estimate the wires of the earlier database and time the same paths
    set database [expr {$stage eq "placement" ? $::env(CTS_DB) : $::env(GRT_DB)}]
    read_design $database
    source $::env(RC_FILE)
    puts "Wire parasitics of $::env(RC_FILE)"
    estimate_parasitics -[expr {$stage eq "placement" ? "placement" : "global_routing"}] -spef_file $out_dir/$stage.spef
    step_done "Estimating parasitics"

    set path_nets [dict create]
    foreach check $checks {
      lassign [check_corner $check] corner min_max
      set records {}
      foreach reference [read_lines $out_dir/extracted_$check.txt] {
        lassign $reference kind end start launch
        if {$launch eq ""} {
          set ends [find_timing_paths -path_delay $min_max -to [get_pins $end] -corner $corner]
        } elseif {[llength [get_ports -quiet $launch]] > 0} {
          set ends [find_timing_paths -path_delay $min_max -from [get_ports $launch] -to [get_pins $end] -corner $corner]
        } else {
          set ends [find_timing_paths -path_delay $min_max -from [get_pins $launch] -to [get_pins $end] -corner $corner]
        }
        if {[llength $ends] == 0} {
          puts "No path from $launch to $end"
          continue
        }
        set record [path_record $check [lindex $ends 0]]
        lappend records $record
        foreach net [concat [lindex $record 9] [lindex $record 10]] {
          dict set path_nets $net 1
        }
      }
      write_lines $out_dir/${stage}_$check.txt $records
      puts "[llength $records] $check paths timed again"
    }
    step_done "Timing the paths"

    # The SPEF writer appends the corner to the file name
    set lines {}
    dict for {name total} [spef_totals $out_dir/${stage}_slow.spef $path_nets] {
      lappend lines [list $name path {} {*}$total {} {}]
    }
    write_lines $out_dir/${stage}_nets.txt $lines
    step_done "Net totals"
  }
  compare {
    set report [open $out_dir/correlation.txt w]
    proc say {line} {
      global report
      puts $line
      puts $report $line
    }

    # Compare slack, and its data and clock parts, on the same endpoints
    # For setup, slack = required - arrival. The data part is the arrival less the launching
    # clock latency, the clock part is capture less launch latency, and the rest is
    # required time less capture latency (period, uncertainty, setup time, pessimism removal).
    say [format "%-7s %-13s %5s %8s %8s %8s %8s %8s %9s %9s %9s %8s" check stage paths "worst" \
      "d mean" "d sd" "d min" "d max" "data" "clock" "rest" "within10"]
    foreach check $checks {
      set extracted [dict create]
      foreach record [read_lines $out_dir/extracted_$check.txt] {
        dict set extracted [lindex $record 1] $record
      }
      foreach estimate {placement global_route} {
        set file $out_dir/${estimate}_$check.txt
        if {![file exists $file]} {
          continue
        }
        set slack_deltas {}
        set data_deltas {}
        set clock_deltas {}
        set rest_deltas {}
        set worst ""
        foreach record [read_lines $file] {
          set end [lindex $record 1]
          if {![dict exists $extracted $end]} {
            continue
          }
          set reference [dict get $extracted $end]
          lassign [lrange $record 4 8] slack arrival required capture launch
          lassign [lrange $reference 4 8] slack0 arrival0 required0 capture0 launch0
          lappend slack_deltas [expr {$slack - $slack0}]
          lappend data_deltas [expr {($arrival - $launch) - ($arrival0 - $launch0)}]
          lappend clock_deltas [expr {($capture - $launch) - ($capture0 - $launch0)}]
          lappend rest_deltas [expr {($required - $capture) - ($required0 - $capture0)}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        set within 0
        foreach delta $slack_deltas {
          if {abs($delta) <= 10.0} {
            incr within
          }
        }
        lassign [statistics $slack_deltas] mean spread low high
        say [format "%-7s %-13s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f %8d" $check $estimate \
          [llength $slack_deltas] $worst $mean $spread $low $high [lindex [statistics $data_deltas] 0] \
          [lindex [statistics $clock_deltas] 0] [lindex [statistics $rest_deltas] 0] $within]
      }
      set worst0 [tcl::mathfunc::min {*}[lmap record [dict values $extracted] { lindex $record 4 }]]
      say [format "%-7s %-13s %5d %8.1f" $check extracted [dict size $extracted] $worst0]
    }

    # Compare wire capacitance and resistance of the nets on those paths
    set extracted_nets [dict create]
    foreach line [read_lines $out_dir/extracted_nets.txt] {
      dict set extracted_nets [lindex $line 0] $line
    }
    set classes [dict create]
    foreach check $checks {
      foreach record [read_lines $out_dir/extracted_$check.txt] {
        foreach net [lindex $record 9] {
          dict set classes $net data
        }
        foreach net [lindex $record 10] {
          dict set classes $net clock
        }
      }
    }
    say ""
    say [format "%-13s %-6s %6s %10s %10s %8s %10s %10s %8s" stage nets count "C est fF" "C ext fF" "ext/est" "R est ohm" "R ext ohm" "ext/est"]
    foreach estimate {placement global_route} {
      if {![file exists $out_dir/${estimate}_nets.txt]} {
        continue
      }
      foreach class {data clock} {
        set count 0
        lassign {0.0 0.0 0.0 0.0} cap cap0 res res0
        foreach line [read_lines $out_dir/${estimate}_nets.txt] {
          set name [lindex $line 0]
          if {![dict exists $classes $name] || [dict get $classes $name] ne $class || ![dict exists $extracted_nets $name]} {
            continue
          }
          incr count
          set cap [expr {$cap + [lindex $line 3]}]
          set res [expr {$res + [lindex $line 4]}]
          set cap0 [expr {$cap0 + [lindex [dict get $extracted_nets $name] 3]}]
          set res0 [expr {$res0 + [lindex [dict get $extracted_nets $name] 4]}]
        }
        if {$count > 0} {
          say [format "%-13s %-6s %6d %10.0f %10.0f %8.3f %10.0f %10.0f %8.3f" $estimate $class $count \
            $cap $cap0 [expr {$cap0 / $cap}] $res $res0 [expr {$res0 / $res}]]
        }
      }
    }

    # Fit capacitance and resistance per unit length of each layer, and resistance per cut
    say ""
    foreach type {SIGNAL CLOCK} {
      set rows {}
      set cap_values {}
      set res_rows {}
      set res_values {}
      set length_sum [dict create]
      foreach line [dict values $extracted_nets] {
        lassign $line name group sig_type cap res lengths vias
        if {$sig_type ne $type || [dict size $lengths] == 0} {
          continue
        }
        set row [lmap layer $layers { value_or $lengths $layer 0.0 }]
        lappend rows $row
        lappend cap_values $cap
        lappend res_rows [concat $row [lmap cut $cuts { value_or $vias $cut 0 }]]
        lappend res_values $res
        foreach layer $layers value $row {
          dict set length_sum $layer [expr {[value_or $length_sum $layer 0.0] + $value}]
        }
      }
      if {[llength $rows] < 20} {
        say "$type: [llength $rows] routed nets, too few for a layer fit"
        continue
      }
      # Fit only the layers that carry at least 1% of the wire
      set total [tcl::mathop::+ {*}[dict values $length_sum]]
      set used {}
      foreach layer $layers {
        if {[dict get $length_sum $layer] >= 0.01 * $total} {
          lappend used $layer
        }
      }
      set columns [lmap layer $used { lsearch $layers $layer }]
      set cap_fit [least_squares [lmap row $rows { lmap column $columns { lindex $row $column } }] $cap_values]
      set res_columns [concat $columns [lmap cut $cuts { expr {[llength $layers] + [lsearch $cuts $cut]} }]]
      set res_fit [least_squares [lmap row $res_rows { lmap column $res_columns { lindex $row $column } }] $res_values]
      say "$type nets: [llength $rows] routed, [format %.0f $total] um"
      foreach layer $used cap $cap_fit res [lrange $res_fit 0 [expr {[llength $used] - 1}]] {
        say [format "  %-3s %5.1f%% of length  C %.4f fF/um  R %.2f ohm/um" $layer \
          [expr {100.0 * [dict get $length_sum $layer] / $total}] $cap $res]
      }
      foreach cut $cuts res [lrange $res_fit [llength $used] end] {
        say [format "  %-3s R %.2f ohm a cut" $cut $res]
      }
    }
    close $report
  }
  default {
    error "CORRELATE_STAGE must be extracted, placement, global_route or compare"
  }
}
