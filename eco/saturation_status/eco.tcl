# Saturation status ECO
source [file dirname [info script]]/../../flow/setup.tcl
set start_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../../flow/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $build_dir/found_nets.tcl
set gate_flavour R
set flop_master SDFHx1_ASAP7_75t_L

# Look up names
# The database keeps the brackets of hierarchical names escaped, as the netlist reader wrote them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_object {kind name} {
  global block
  foreach candidate [list [escaped $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name"
}

proc inst_named {name} {
  return [find_object Inst $name]
}

proc net_named {name} {
  return [find_object Net $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Find the timer's pin of a database pin name, whose escaped brackets the timer's patterns miss
proc timer_pin {name} {
  set pins [get_pins -quiet [string map {\\[ ? \\] ?} $name]]
  if {[llength $pins] != 1} {
    error "[llength $pins] timer pins match $name"
  }
  return [lindex $pins 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Pick the copy of a found net with the given polarity whose driver is nearest a point
proc found_net {key polarity point} {
  global found_nets
  set best ""
  set best_distance 1e9
  foreach entry $found_nets($key) {
    lassign $entry name entry_polarity
    if {$entry_polarity != $polarity} {
      continue
    }
    set net [net_named $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance [centre $driver] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no [expr {$polarity ? {true} : {inverted}}] copy of $key"
  }
  return $best
}

# Give a found net in the wanted polarity, with an inverter where synthesis left only the other
proc literal {key polarity point} {
  global gate_flavour block
  if {![catch {found_net $key $polarity $point} net]} {
    return $net
  }
  set net [$block findNet "${key}_inverted"]
  if {$net ne "NULL"} {
    return $net
  }
  set source [found_net $key [expr {!$polarity}] $point]
  set inverter [add_cell INVx1_ASAP7_75t_$gate_flavour "${key}_inverter" $point]
  set net [new_net "${key}_inverted"]
  connect $inverter A $source
  connect $inverter Y $net
  puts "$key: inverter on [$source getName]"
  return $net
}

# Record the start
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "Start database $start_db: [dict size $start_cells] instances"

# Report the banks' loop endpoints on the start's parasitics
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
proc report_banks {label file} {
  set handle [open $file w]
  puts $handle "# Worst SS setup slack of each bank's accumulator and write data endpoints, $label"
  for {set bank 0} {$bank < 8} {incr bank} {
    foreach register {accumulator memory_write_data} {
      set pins {}
      foreach pin [get_pins -quiet "datapath.bank_slice?$bank?.accumulation.${register}*/D"] {
        if {[regexp "\\.${register}\\\[\[0-9\]+\\\]_reg/D\$" [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] != 64} {
        error "bank $bank has [llength $pins] $register endpoints, not 64"
      }
      set path [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
      set slack [get_property $path slack]
      puts $handle [format "bank %d %-18s %8.2f ps" $bank $register $slack]
    }
  }
  close $handle
}
report_banks "release 1.0 start" $report_dir/eco_banks_start.txt
set start_setup [sta::worst_slack -max -corner slow]
set start_hold [sta::worst_slack -min -corner fast]
puts [format "Start: SS setup WNS %.2f ps, FF hold WNS %.2f ps" $start_setup $start_hold]
step_done "Start timing"

# Free the sites of the fill
# Each fill cell is recorded first, so that every one that no new cell needs goes back as it
# was. A cell's pin access depends on its neighbours, and the router stopped with no access
# point on an untouched register (DRT-1231) after the whole fill had been placed anew.
set start_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Add a cell near a point
set new_cells {}
set chain_followers {}
proc add_cell {master name point} {
  global block new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# Add a scan flop that shares the clock and scan enable of a reference flop
# It goes into the reference flop's chain just ahead of it, so its chain grows by one.
proc add_flop {name reference data} {
  global flop_master
  set point [centre $reference]
  set flop [add_cell $flop_master $name [list [expr {[lindex $point 0] + 1.0}] [lindex $point 1]]]
  connect $flop CLK [pin_net $reference CLK]
  connect $flop SE [pin_net $reference SE]
  connect $flop D $data
  set chain_net [pin_net $reference SI]
  [$reference findITerm SI] disconnect
  connect $flop SI $chain_net
  set output [new_net "[string map {_reg {}} $name]_n"]
  connect $flop QN $output
  connect $reference SI $output
  global chain_followers
  lappend chain_followers $reference
  return $flop
}

proc replace_leaf {name old new} {
  set at [string last $old $name]
  return "[string range $name 0 [expr {$at - 1}]]$new"
}

# Flag each bank's clipped updates
# The overflow is split into a positive and a negative half, and the flop of the update valid
# gives its inverse, so one AOI211 forms overflow AND update AND NOT reset.
set bank_flags {}
for {set bank 0} {$bank < 8} {incr bank} {
  set update [inst_named "datapath.bank_slice\[$bank\].accumulation.accumulator_update_reg"]
  set point [centre $update]
  set name [replace_leaf [$update getName] accumulator_update_reg saturation_flag_reg]
  set clip [new_net [replace_leaf [$update getName] accumulator_update_reg saturation_clip]]
  set gate [add_cell AOI211x1_ASAP7_75t_$gate_flavour [replace_leaf [$update getName] accumulator_update_reg saturation_clip_gate] $point]
  connect $gate A1 [literal positive_overflow_$bank 0 $point]
  connect $gate A2 [literal negative_overflow_$bank 0 $point]
  connect $gate B [pin_net $update QN]
  connect $gate C [literal core_reset 1 $point]
  connect $gate Y $clip
  lappend bank_flags [add_flop $name $update $clip]
}
puts "Bank flags: [llength $bank_flags]"

# Flag clipped running sums
set valid [inst_named "datapath.sum.delay_stage\[8\].valid_reg"]
set point [centre $valid]
set clip [new_net datapath.sum.saturation_clip]
set gate [add_cell AOI211x1_ASAP7_75t_$gate_flavour datapath.sum.saturation_clip_gate $point]
connect $gate A1 [literal positive_overflow_sum 0 $point]
connect $gate A2 [literal negative_overflow_sum 0 $point]
connect $gate B [pin_net $valid QN]
connect $gate C [literal core_reset 1 $point]
connect $gate Y $clip
set sum_flag [add_flop datapath.sum.saturation_flag_reg $valid $clip]

# Register the east half's flags and the sum's flag near the centre
# The flops give inverted flags, so an AND5 of them is the inverted OR.
set busy [inst_named datapath.busy_reg]
set point [centre $busy]
set east_clear [new_net datapath.east_saturation_clear]
set gate [add_cell AND5x1_ASAP7_75t_$gate_flavour datapath.east_saturation_gate $point]
foreach pin {A B C D} flag [lrange $bank_flags 4 7] {
  connect $gate $pin [pin_net $flag QN]
}
connect $gate E [pin_net $sum_flag QN]
connect $gate Y $east_clear
set east_next [new_net datapath.east_saturation_next]
set gate [add_cell NOR2x1_ASAP7_75t_$gate_flavour datapath.east_saturation_reset_gate $point]
connect $gate A $east_clear
connect $gate B [literal core_reset 1 $point]
connect $gate Y $east_next
set east_flag [add_flop datapath.east_saturation_reg $busy $east_next]

# Keep the running flag in the sequencer
# The D input of view_start is the commit that starts a view, which clears the flag.
set view_busy [inst_named sequencer.view_busy_reg]
set view_start [inst_named sequencer.view_start_reg]
set point [centre $view_busy]
set west_clear [new_net sequencer.saturation_west_clear]
set gate [add_cell AND3x1_ASAP7_75t_$gate_flavour sequencer.saturation_west_gate $point]
foreach pin {A B C} flag [lrange $bank_flags 0 2] {
  connect $gate $pin [pin_net $flag QN]
}
connect $gate Y $west_clear
set running_clear [new_net sequencer.saturation_running_clear]
set running_next [new_net sequencer.saturation_running_next]
set running_gate [add_cell AND3x1_ASAP7_75t_$gate_flavour sequencer.saturation_running_hold_gate $point]
connect $running_gate A [pin_net [lindex $bank_flags 3] QN]
connect $running_gate B [pin_net $east_flag QN]
connect $running_gate Y $running_clear
set gate [add_cell AOI211x1_ASAP7_75t_$gate_flavour sequencer.saturation_running_gate $point]
connect $gate A1 $west_clear
connect $gate A2 $running_clear
connect $gate B [pin_net $view_start D]
connect $gate C [literal core_reset 1 $point]
connect $gate Y $running_next
set running [add_flop sequencer.saturation_running_reg $view_busy $running_next]
connect $running_gate C [pin_net $running QN]

# Load SATURATED where VIEW_COUNT counts, on the same gated clock
set count [inst_named "sequencer.view_count\[0\]_reg"]
set point [centre $count]
set saturated_next [new_net sequencer.saturated_next]
set gate [add_cell NOR2x1_ASAP7_75t_$gate_flavour sequencer.saturated_gate $point]
connect $gate A [pin_net $running QN]
connect $gate B [literal core_reset 1 $point]
connect $gate Y $saturated_next
set saturated [add_flop sequencer.saturated_reg $count $saturated_next]

# Return SATURATED in bit 7 of STATUS
# STATUS reads 0 in bit 7 today, so the bit is ORed in front of the read data register.
set read_bit [inst_named "registers.s_axil_rdata\[7\]_reg"]
set point [centre $read_bit]
set status_bit [new_net registers.status_saturated]
set gate [add_cell NOR3x1_ASAP7_75t_$gate_flavour registers.status_saturated_gate $point]
connect $gate A [literal status_address 0 $point]
connect $gate B [pin_net $saturated QN]
connect $gate C [literal cfg_reset 1 $point]
connect $gate Y $status_bit
set old_data [pin_net $read_bit D]
[$read_bit findITerm D] disconnect
set read_next [new_net registers.read_data_next_7]
set gate [add_cell OR2x2_ASAP7_75t_$gate_flavour registers.read_data_gate_7 $point]
connect $gate A $old_data
connect $gate B $status_bit
connect $gate Y $read_next
connect $read_bit D $read_next
puts "Cells added for the function: [llength $new_cells]"
step_done "Edit"

# Repeat long flag nets
# A flag travels up to half the strip, about 170 um, which an X1 output drives with a slow edge.
set repeaters 0
proc repeat_long_nets {limit} {
  global new_cells repeaters gate_flavour
  foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [pin_net $inst QN]
    set start [centre $inst]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      set end [centre $load]
      set length [distance $start $end]
      if {$length <= $limit} {
        continue
      }
      set middle [list [expr {([lindex $start 0] + [lindex $end 0]) / 2}] [expr {([lindex $start 1] + [lindex $end 1]) / 2}]]
      set buffer [add_cell BUFx4f_ASAP7_75t_$gate_flavour "[$inst getName]_repeater_[incr repeaters]" $middle]
      set far [new_net "[$buffer getName]_net"]
      $iterm disconnect
      connect $buffer A $net
      connect $buffer Y $far
      $iterm connect $far
      puts [format "%s to %s: %.0f um, repeater at %.1f %.1f" [$inst getName] [$load getName] $length {*}$middle]
    }
  }
}
repeat_long_nets 70.0
puts "Repeaters: $repeaters"

# Place the new cells with every start cell locked
# Each start cell gets its own status back afterwards, so the macros and the slice registers
# stay fixed as the floorplan and slice checks require.
proc place_new_cells {} {
  global block start_status
  global_connect
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
}
place_new_cells
foreach inst $new_cells {
  puts [format "%-70s %-24s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]]
}
step_done "Placement"

# Check hold at every changed D pin and new scan hop on placement estimates
# The SATURATED flop sits behind the view count's clock gate, so its clock comes later than the
# running flag's, and a new flop and the flop after it in the chain share a clock net, so the
# hop between them is short. STATUS bit 7 takes the cfg reset and the address decode through
# two gates only, and on the first routed run, which did not check it here, it missed hold at FF
# by 0.95 ps. On that run routed hold at the new flops read up to 14.7 ps below these estimates,
# so a pin that holds less than 25 ps here gets a delay cell.
estimate_parasitics -placement
set hold_margin 25.0
set delay_cells 0
set hold_pins [list "[$read_bit getName]/D"]
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend hold_pins "[$inst getName]/D" "[$inst getName]/SI"
  }
}
foreach inst $chain_followers {
  lappend hold_pins "[$inst getName]/SI"
}
foreach pin_name $hold_pins {
  set pin [timer_pin $pin_name]
  set slack [get_property [find_timing_paths -to $pin -path_delay min -scenes fast] slack]
  puts [format "%s: FF hold %.1f ps" $pin_name $slack]
  if {$slack < $hold_margin} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_$gate_flavour -load_pins $pin \
      -location [centre [inst_named [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]] -buffer_name saturation_hold -net_name saturation_hold_net
    incr delay_cells
  }
}
if {$delay_cells > 0} {
  place_new_cells
}
puts "Hold delay cells: $delay_cells"

# Count what changed
set added {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend added $inst
    }
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "Start cell changed: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "$moved start cells were moved or resized"
}
puts "Cells added: [llength $added]"

# Strip the wires of every net whose pins changed
set touched [dict create]
proc touch_nets {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $added {
  touch_nets $inst
}
set changed_nets [dict size $touched]

# Strip the nets of the start cells that abut a new cell as well
# In the clean rebuild the router found no access point on the SI pin of a delay-stage register
# beside the new cells (DRT-1231) and stopped, with that register's nets still routed as before.
# Rerouting the neighbours' nets lets the router reach their pins anew.
set reach [ord::microns_to_dbu 0.3]
set new_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend new_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach new_box $new_boxes {
    lassign $new_box x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      touch_nets $inst
      incr neighbours
      break
    }
  }
}
puts "Start cells beside the new cells: $neighbours, their nets and the changed ones: [dict size $touched]"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
step_done "Incremental global routing"

# Put back the fill that no new cell overlaps, fill the rest of its sites and route
# The detailed placer's filler command does not see fill cells made after its last run, so the
# sites that the new cells left free are filled here, widest cell first.
set fill_masters {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
proc fill_span {x_min x_max y orient} {
  global block fill_masters new_fill
  set x $x_min
  while {$x < $x_max} {
    set placed 0
    foreach entry $fill_masters {
      lassign $entry width master
      if {$x + $width <= $x_max} {
        set inst [odb::dbInst_create $block $master "FILLER_ECO_[incr new_fill]"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "a gap of [expr {$x_max - $x}] dbu at $x $y is narrower than every fill cell"
    }
  }
}

set restored 0
set new_fill 0
foreach entry $start_fill {
  lassign $entry name master location orient
  set lib_master [[ord::get_db] findMaster $master]
  lassign $location x y
  set x_max [expr {$x + [$lib_master getWidth]}]
  set y_max [expr {$y + [$lib_master getHeight]}]
  set covering {}
  foreach new_box $new_boxes {
    lassign $new_box x_min y_min new_x_max new_y_max
    set new_x_min [expr {$x_min + $reach}]
    set new_x_max [expr {$new_x_max - $reach}]
    if {$x_max > $new_x_min && $x < $new_x_max && $y_max > $y_min && $y < $new_y_max} {
      lappend covering [list $new_x_min $new_x_max]
    }
  }
  if {$covering eq ""} {
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  set start $x
  foreach span [lsort -integer -index 0 $covering] {
    lassign $span cover_min cover_max
    if {$cover_min > $start} {
      fill_span $start [expr {min($cover_min, $x_max)}] $y $orient
    }
    set start [expr {max($start, $cover_max)}]
  }
  if {$start < $x_max} {
    fill_span $start $x_max $y $orient
  }
}
puts "Fill cells put back: $restored of [llength $start_fill], new fill cells: $new_fill"
check_placement -verbose
global_connect
# Route, and route again when the router stops on a pin without access point
# The router finds access points only for the pins of the nets that it has to route. When its
# repair rips up a neighbouring net, that net's pin has none, and it stops (DRT-1231 on the SI pin
# of a delay-stage register in rebuild-05). The log names the pin, so that pin's nets lose their
# wires too and the router runs again.
set route_log $::env(ECO_LOG)
set pins_without_access {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set log_start [file size $route_log]
  if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error $message
  }
  set handle [open $route_log]
  seek $handle $log_start
  set text [read $handle]
  close $handle
  set found 0
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst [inst_named [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    touch_nets $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend pins_without_access $pin_name
    incr found
  }
  if {$found == 0} {
    error "the router stopped with DRT-1231 and the log names no pin"
  }
  puts "Routing attempt $attempt stopped on $found pins without access point, routing again"
}
step_done "Detailed routing"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
write_db $build_dir/eco_routed.odb

# Report timing on fresh parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
read_spef -corner slow $build_dir/eco_routed.spef
read_spef -corner fast $build_dir/eco_routed.spef
report_banks "after the saturation status ECO" $report_dir/eco_banks_after.txt
set after_setup [sta::worst_slack -max -corner slow]
set after_hold [sta::worst_slack -min -corner fast]
puts [format "After the ECO: SS setup WNS %.2f ps, FF hold WNS %.2f ps" $after_setup $after_hold]
set new_pins {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_pins [timer_pin "[$inst getName]/D"]
  }
}
lappend new_pins [timer_pin "[$read_bit getName]/D"]
report_checks -to $new_pins -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/eco_new_setup.txt
report_checks -to $new_pins -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/eco_new_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/eco_setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/eco_hold_endpoints.txt

set summary [open $report_dir/eco_summary.txt w]
puts $summary "start_database $start_db"
puts $summary "cells_added [llength $added]"
puts $summary "function_cells [expr {[llength $added] - $repeaters - $delay_cells}]"
puts $summary "repeaters $repeaters"
puts $summary "hold_delay_cells $delay_cells"
puts $summary "start_cells_moved $moved"
puts $summary "nets_with_changed_pins $changed_nets"
puts $summary "start_cells_beside_new_cells $neighbours"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "pins_without_access [llength $pins_without_access]"
puts $summary [format "start_ss_setup_wns_ps %.2f" $start_setup]
puts $summary [format "start_ff_hold_wns_ps %.2f" $start_hold]
puts $summary [format "eco_ss_setup_wns_ps %.2f" $after_setup]
puts $summary [format "eco_ff_hold_wns_ps %.2f" $after_hold]
close $summary
