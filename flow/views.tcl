# Hand-off views
source [file dirname [info script]]/setup.tcl
read_db $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)
set view_start [clock seconds]
puts "Writing the $view view of $design"

# Abstract
if {$view eq "lef"} {
  set view_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $view_file
}

# Netlist without fill, decap and tap cells
if {$view eq "netlist"} {
  set view_file $view_dir/$design.v
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_file
}

# Parasitics
# Stop on a database without signal wires, because extraction then writes no SPEF and warns only.
if {$view eq "spef"} {
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  puts "$routed_nets routed nets"
  if {$routed_nets == 0} {
    puts "Error: $build_dir/final.odb has no routed nets to extract"
    exit 1
  }
  set view_file $view_dir/$design.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_file
}

# Timing model at one corner
# Leave out the port drivers, which write_timing_model would count into every arc, and the
# source latency of cfg_clk, which belongs to the divider outside the block. Put the port delays
# on the clock edge, since a reference pin would add its own derated latency to the port slacks.
if {$view eq "liberty"} {
  set corner $::env(TIMING_CORNER)
  set handle [open constraints/$design.func.sdc]
  set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $handle] ""]
  close $handle
  regsub -all {\[at_mean_arrival (\S+)\]} $constraints {[list -clock \1]} constraints
  set view_sdc $build_dir/$design.views_$corner.sdc
  set handle [open $view_sdc w]
  puts $handle "# Written by flow/views.tcl from constraints/$design.func.sdc without set_driving_cell and at_mean_arrival"
  puts -nonewline $handle $constraints
  close $handle
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $view_dir/$design.spef
  report_parasitic_annotation
  set_clock_latency -source 0 [all_clocks]
  set library [dict get {slow ss fast ff} $corner]
  set view_file $view_dir/${design}_$library.lib
  write_timing_model -scene $corner -library_name ${design}_$library -cell_name $design $view_file

  # Time the input ports with and without derates
  # write_timing_model sets the derates aside while it builds the model, so its input checks
  # carry no OCV. Each pin's loss of slack is added to its setup and hold constraints afterwards.
  # The clock ports are left out, because the model has no checks on them.
  proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
      dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
  }
  set input_ports [all_inputs -no_clocks]
  set derated [port_slacks $input_ports]
  unset_timing_derate
  set nominal [port_slacks $input_ports]

  # Find the loss of slack of every port
  set rows {}
  set losing 0
  dict for {port slacks} $derated {
    set row [list $port]
    foreach with $slacks without [dict get $nominal $port] {
      if {$with eq "INF" && $without eq "INF"} {
        lappend row INF INF 0.000
      } elseif {$with eq "INF" || $without eq "INF"} {
        puts "Error: $port has a slack of $with with derates and $without without"
        exit 1
      } else {
        lappend row [format %.3f $with] [format %.3f $without] [format %.3f [expr {$without - $with}]]
      }
    }
    if {[lindex $row 3] != 0 || [lindex $row 6] != 0} {
      incr losing
    }
    lappend rows $row
  }
  puts "Timed [llength $rows] input ports with and without derates, $losing of them lose slack"

  # Write the losses next to the view
  set ocv_file $view_dir/${design}_${library}_ocv.txt
  set handle [open $ocv_file w]
  puts $handle "# Loss of slack to the derates at [string toupper $library], added to the input checks of ${design}_$library (ps)"
  puts $handle [format "# %-22s %32s %32s" "" "Setup slack and loss" "Hold slack and loss"]
  puts $handle [format "# %-22s %10s %10s %10s %10s %10s %10s" Port Derated Nominal Loss Derated Nominal Loss]
  foreach row $rows {
    puts $handle [format "  %-22s %10s %10s %10s %10s %10s %10s" {*}$row]
  }
  close $handle
  puts "Wrote $ocv_file"
}

# Constraints of one mode, with ideal clocks for the chip's own tree
if {$view eq "sdc"} {
  set view_file $view_dir/$design.$::env(MODE).sdc
  read_sdc constraints/$design.$::env(MODE).sdc
  write_sdc -no_timestamp $view_file
}

# Check that this session wrote the view
if {![file exists $view_file] || [file size $view_file] == 0 || [file mtime $view_file] < $view_start} {
  puts "Error: no $view view in $view_file"
  exit 1
}
puts "Wrote $view_file ([file size $view_file] bytes)"
