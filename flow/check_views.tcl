# Hand-off view check
source [file dirname [info script]]/setup.tcl
set step $::env(VIEWS_CHECK)
set check_db $build_dir/final.odb
set view_dir $build_dir/views
set check_dir $build_dir/check_views
set lef_file $view_dir/$design.lef
set spef_file $view_dir/$design.spef
foreach {name variable} {CHECK_DB check_db VIEWS_CHECK_DIR check_dir VIEWS_LEF lef_file VIEWS_SPEF spef_file} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
file mkdir $check_dir
set tolerance 10.0

proc give_up {message} {
  puts "FAIL views: $message"
  exit 1
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc read_database {} {
  global check_db
  if {![file exists $check_db]} {
    give_up "$check_db does not exist"
  }
  puts "Reading $check_db"
  read_db $check_db
  return [ord::get_db_block]
}

# Ports timed on the block and the model
set timed_ports {
  vin_tvalid       input
  wload_tdata[0]   input
  wdrain_tready    input
  s_axil_wdata[0]  input
  vout_tdata[0]    output
  wdrain_tdata[0]  output
  s_axil_rdata[0]  output
}
set input_checks {{setup slack} {hold slack}}
set output_checks {{clock to output}}

# Abstract against the database
if {$step eq "lef"} {
  set block [read_database]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {![file exists $lef_file]} {
    give_up "$lef_file does not exist"
  }
  puts "Reading $lef_file"
  if {[catch {read_lef -library $lef_file} message]} {
    give_up "$lef_file can't be read: $message"
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    give_up "$lef_file has no macro $design"
  }
  set misses 0
  proc miss {message} {
    global misses
    incr misses
    puts "miss: $message"
  }

  # Compare the size with the die
  set width [$master getWidth]
  set height [$master getHeight]
  puts "LEF size [microns $width] x [microns $height] um, die [microns [$die dx]] x [microns [$die dy]] um"
  if {$width != [$die dx] || $height != [$die dy]} {
    miss "SIZE [microns $width] BY [microns $height] differs from the die"
  }

  # Name the layers above M7
  set tech [ord::get_db_tech]
  set top_signal_layer [$tech findLayer M7]
  proc above_signal_layers {layer} {
    global top_signal_layer
    return [expr {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > [$top_signal_layer getNumber]}]
  }

  # Match the pins with the ports of the database
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getSigType]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] $mterm
  }
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
      miss "port $name has no pin in the LEF"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
      miss "pin $name is no port of the database"
    }
  }

  # Check each signal pin against its edge in the integration notes
  set edges {
    north {vin_* vout_* wload_* wdrain_*}
    west {s_axil_* core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_in* scan_out*}
  }
  set signal_pins 0
  set pin_layers {}
  dict for {name mterm} $pins {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set edge ""
    dict for {side patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {$edge eq ""} {
      miss "pin $name belongs to no pin group of the integration notes"
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        dict incr pin_layers $layer_name
        set place "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
          miss "pin $name has a shape on $layer_name ($place)"
        }
        if {$edge eq "north" && [$box yMax] != $height} {
          miss "pin $name is not on the north edge ($layer_name $place)"
        }
        if {$edge eq "west" && [$box xMin] != 0} {
          miss "pin $name is not on the west edge ($layer_name $place)"
        }
      }
    }
    if {$shapes == 0} {
      miss "pin $name has no shape"
    }
  }
  puts "Signal pins: $signal_pins, shapes by layer: $pin_layers"

  # Check the supply pins on M7
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
      miss "no supply pin $name"
      continue
    }
    set mterm [dict get $pins $name]
    if {[$mterm getSigType] ne $use} {
      miss "pin $name has USE [$mterm getSigType] rather than $use"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "Supply pin $name, shapes by layer: $layers"
    if {[dict size $layers] == 0} {
      miss "supply pin $name has no shape"
    }
    foreach layer_name [dict keys $layers] {
      if {$layer_name ne "M7"} {
        miss "supply pin $name has shapes on $layer_name"
      }
    }
  }

  # Check that obstructions cover the core on M1 to M7 and that nothing lies above M7
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    if {[above_signal_layers $layer]} {
      miss "obstruction on $layer_name ([microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]])"
    }
    if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      dict set covered $layer_name 1
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top_signal_layer getRoutingLevel]} {
      if {![dict exists $covered [$layer getName]]} {
        miss "no obstruction on [$layer getName] covers the core ([microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]])"
      }
    }
  }
  puts "Obstructions covering the core: [dict keys $covered]"

  if {$misses > 0} {
    give_up "$misses misses in $lef_file"
  }
  puts "PASS views: LEF size, $signal_pins signal pins on their edges, supplies on M7, obstructions on M1 to M7 and none above"
  exit 0
}

# Constraints of the timing models
# The model has no registers, so at_mean_arrival would put its port delays on the ideal clock edge
# while the block's sit on the mean register arrival. Put both on the clock edge. The input hold
# slacks then read far below zero, and only their difference counts.
proc read_model_constraints {} {
  global design check_dir
  set corner $::env(TIMING_CORNER)
  set handle [open constraints/$design.func.sdc]
  set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $handle] ""]
  close $handle
  regsub -all {\[at_mean_arrival (\S+)\]} $constraints {[list -clock \1]} constraints
  set check_sdc $check_dir/views_$corner.sdc
  set handle [open $check_sdc w]
  puts -nonewline $handle $constraints
  close $handle
  set ::clock_tree_built 1
  read_sdc $check_sdc
  set_clock_latency -source 0 [all_clocks]
}

# Time the chosen ports and write their figures
proc write_figures {file_name} {
  global timed_ports input_checks output_checks
  set handle [open $file_name w]
  foreach {port direction} $timed_ports {
    if {[llength [get_ports -quiet $port]] == 0} {
      puts "No port $port"
      foreach check [set ${direction}_checks] {
        puts $handle [list $port $check missing]
      }
      continue
    }
    if {$direction eq "input"} {
      foreach check $input_checks delay {max min} {
        set slack ""
        foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] {
          set path_slack [get_property $path slack]
          if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
            set endpoint [get_full_name [get_property $path endpoint]]
          }
        }
        if {$slack eq ""} {
          puts "$port $check: no path"
          puts $handle [list $port $check missing]
        } else {
          puts [format "%s %s: %.1f ps at %s" $port $check $slack $endpoint]
          puts $handle [list $port $check [format %.1f $slack]]
        }
      }
    } else {
      set arrival ""
      foreach path [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] {
        set path_arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival eq "" || $path_arrival > $arrival} {
          set arrival $path_arrival
          set startpoint [get_full_name [get_property $path startpoint]]
        }
      }
      if {$arrival eq ""} {
        puts "$port clock to output: no path"
        puts $handle [list $port {clock to output} missing]
      } else {
        puts [format "%s clock to output: %.1f ps from %s" $port $arrival $startpoint]
        puts $handle [list $port {clock to output} [format %.1f $arrival]]
      }
    }
  }
  close $handle
  puts "Wrote $file_name"
}

# Block on its own parasitics
if {$step eq "block"} {
  set corner $::env(TIMING_CORNER)
  file delete $check_dir/block_$corner.txt
  set block [read_database]
  if {![file exists $spef_file]} {
    give_up "$spef_file does not exist"
  }
  read_spef $spef_file
  report_parasitic_annotation
  read_model_constraints

  # Write a wrapper that brings out every port of the block
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name match bus bit]} {
      dict lappend buses $bus [list $direction $bit]
    } else {
      dict lappend buses $name [list $direction ""]
    }
  }
  set wrapper_file $check_dir/${design}_wrapper.v
  set handle [open $wrapper_file w]
  puts $handle "module ${design}_wrapper ("
  puts $handle "  [join [lsort [dict keys $buses]] ",\n  "]"
  puts $handle ");"
  set connections {}
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
      puts $handle "  $direction $bus;"
    } else {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
      puts $handle "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    lappend connections ".$bus\($bus\)"
  }
  puts $handle "  $design model ("
  puts $handle "    [join $connections ",\n    "]"
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle
  puts "Wrote $wrapper_file with [dict size $buses] ports"

  write_figures $check_dir/block_$corner.txt
  exit 0
}

# Timing model in the wrapper
if {$step eq "model"} {
  set corner $::env(TIMING_CORNER)
  file delete $check_dir/model_$corner.txt
  set liberty_file $::env(VIEWS_LIBERTY)
  set wrapper_file $check_dir/${design}_wrapper.v
  foreach input [list $lef_file $liberty_file $wrapper_file] {
    if {![file exists $input]} {
      give_up "$input does not exist"
    }
  }
  read_lef $tech_lef
  read_lef $lef_file
  puts "Reading $liberty_file at the $corner corner"
  read_liberty -corner $corner $liberty_file
  read_verilog $wrapper_file
  link_design ${design}_wrapper
  read_model_constraints
  write_figures $check_dir/model_$corner.txt
  exit 0
}

# Compare the model with the block
if {$step eq "compare"} {
  set rows {}
  set misses 0
  puts [format "%-16s %-16s %-6s %10s %10s %16s" Port Check Corner "Block (ps)" "Model (ps)" "Difference (ps)"]
  foreach corner $::env(VIEWS_CORNERS) {
    set label [dict get {slow SS fast FF} $corner]
    foreach source {block model} {
      set figures($source) {}
      set file_name $check_dir/${source}_$corner.txt
      if {![file exists $file_name]} {
        give_up "no figures of the $source at $label in $file_name"
      }
      set handle [open $file_name]
      foreach line [split [string trim [read $handle]] "\n"] {
        dict set figures($source) [lrange $line 0 1] [lindex $line 2]
      }
      close $handle
    }
    foreach {port direction} $timed_ports {
      foreach check [set ${direction}_checks] {
        set key [list $port $check]
        set values {}
        foreach source {block model} {
          if {[dict exists $figures($source) $key]} {
            lappend values [dict get $figures($source) $key]
          } else {
            lappend values missing
          }
        }
        lassign $values block_value model_value
        if {"missing" in $values} {
          set difference missing
          incr misses
        } else {
          set difference [format %.1f [expr {$model_value - $block_value}]]
          if {abs($difference) > $tolerance} {
            incr misses
          }
        }
        puts [format "%-16s %-16s %-6s %10s %10s %16s" $port $check $label $block_value $model_value $difference]
      }
    }
  }
  if {$misses > 0} {
    give_up "$misses figures of the timing models missing or more than $tolerance ps from the block"
  }
  puts "PASS views: timing models within $tolerance ps of the block at [join $::env(VIEWS_CORNERS) " and "]"
  exit 0
}

give_up "unknown step $step"
