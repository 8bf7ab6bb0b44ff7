# Timing ECO on the routed database
source [file dirname [info script]]/setup.tcl
read_db $build_dir/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use $dont_use

# Extract the routed wires at both corners
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
step_done "Extraction"

# Report timing before the ECO
proc report_slack {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  set slow_hold_wns [sta::worst_slack -min -corner slow]
  puts [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; FF hold WNS %.1f ps, TNS %.1f ps; SS hold WNS %.1f ps" \
    $stage $wns $tns $hold_wns $hold_tns $slow_hold_wns]
  return [list $wns $tns $hold_wns $hold_tns $slow_hold_wns]
}
set before [report_slack "Routed"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_2_eco_before_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_2_eco_before_hold_endpoints.txt

# Record every cell's master and place, to find what the repair touches
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take out the fill to free the sites
remove_fillers
global_route -start_incremental

# Buffer register groups that see slow clock edges
# A leaf net whose registers lie across a bank macro from its buffer is routed around the macro.
# On route-03 such registers read 90 ps of clock slew at TT (limit 60 ps) and 94 ps at SS, which
# the tree stage's placement estimates did not show. Each group of registers on such a net with a
# clock pin over the limit gets a buffer of its own at its centre. Wire sets these slews, which
# read about 3% higher at SS than at TT. Clock gates are left as routed: on rebuild-02 every
# buffer of this step stood ahead of clock gates, the repairs that followed timed those nets
# without wire, and the gated branches came up to 28 ps later after the reroute than the hold
# repair had seen.
set register_clock_slew_limit 60.0
set group_distance 10.0
set slow_clock_pins [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_slew_limit $register_clock_slew_limit
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {$slew > $clock_slew_limit} {
    dict lappend slow_clock_pins [[$clock_pin getNet] getName] $clock_pin
    puts [format "%s/CLK: %.1f ps" [$inst getName] $slew]
  }
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set clock_split_count 0
dict for {net_name slow_pins} $slow_clock_pins {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Group the loads by single linkage
  set groups {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [pin_location $other] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $group_distance} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }

  foreach group $groups {
    set slow 0
    foreach iterm $group {
      if {$iterm in $slow_pins} {
        set slow 1
      }
    }
    if {!$slow} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
      -load_pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
      -location $centre -buffer_name clock_split -net_name clock_split_net
    [[lindex $group 0] getNet] setSigType CLOCK
    puts [format "%s: buffer for %d loads at %.1f %.1f" $net_name [llength $group] {*}$centre]
    incr clock_split_count
  }
}
puts "Clock buffers added: $clock_split_count"

# Bring late port registers towards their clock's mean arrival
# Sign-off holds every register on a port path within 5% of the period (46.9 ps) of its clock's
# mean arrival at each corner. On rebuild-02 one of 368 core_clk port registers, bank 2's
# older_word[58] at the end of a scan chain, came 47.9 ps after the mean at SS. For each register
# more than 38 ps late at SS, the clock cells above it are tried in turn, up to three, in every
# size and Vt of their kind, and each keeps the one that brings the register nearest 25 ps after
# the mean, until it is within 30 ps. On the routed wires a larger leaf buffer alone made that
# register 5 ps later, because it loads the weak clock gate above it, so no size is taken
# without measuring it. Sizing keeps every net, so the routed parasitics still apply.
set port_clock_pins [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(vin|vout|wload|wdrain|s_axil)_|^scan_(in|out)\[} $port]} {
    continue
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          dict set port_clock_pins "[$inst getName]/CLK" [$inst findITerm CLK]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] && [$iterm isInputSignal]
            : [$other isInputSignal] && [$iterm isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
set clock_cell_sizes {
  {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set port_late_limit 38.0
set port_target 25.0
set port_resized 0
set arrivals [dict create]
dict for {name iterm} $port_clock_pins {
  set pin [get_pins $name]
  dict set arrivals [get_name [lindex [get_property $pin clocks] 0]] $name [get_property $pin arrival_max_rise]
}
dict for {clock clock_arrivals} $arrivals {
  set values [dict values $clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%d port registers of %s, mean clock arrival %.1f ps at SS, %.1f ps to %.1f ps" \
    [llength $values] $clock $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {name arrival} $clock_arrivals {
    if {$arrival - $mean <= $port_late_limit} {
      continue
    }
    puts [format "%s: %.1f ps after the mean" $name [expr {$arrival - $mean}]]
    set pin [get_pins $name]
    set driver [[[dict get $port_clock_pins $name] getNet] getFirstOutput]
    for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set best [list $master [get_property $pin arrival_max_rise]]
      if {[regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
        foreach sizes $clock_cell_sizes {
          if {$kind ni $sizes} {
            continue
          }
          foreach size $sizes {
            foreach flavour {L R SL} {
              set candidate ${size}_ASAP7_75t_$flavour
              if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
                continue
              }
              $inst swapMaster [[ord::get_db] findMaster $candidate]
              set time [get_property $pin arrival_max_rise]
              if {abs($time - $mean - $port_target) < abs([lindex $best 1] - $mean - $port_target) - 0.5} {
                set best [list $candidate $time]
              }
            }
          }
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      if {[lindex $best 0] ne $master} {
        puts [format "  %s: %s to %s, %.1f ps after the mean" [$inst getName] $master [lindex $best 0] \
          [expr {[lindex $best 1] - $mean}]]
        incr port_resized
      }
      if {[lindex $best 1] - $mean <= $port_target + 5.0} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
  }
}
puts "Port register clock drivers resized: $port_resized"
step_done "Port registers"

# Return the early arrival of a clock pin at one corner, read from the path tags
proc early_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise min]
  set early ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$early eq "" || $time < $early} {
        set early $time
      }
    }
  }
  $paths finish
  return $early
}

# Return the lead of a macro's clock pin over the mean early arrival of its slice registers
proc tap_lead {name slice_pins corner} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $slice_pins { early_arrival $pin $corner }]
  set slice [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [expr {$slice - [early_arrival "$name/rclk" $corner]}]
}

# Trim the macro taps again on the routed wires. The tree stage trims them on placement
# estimates to about 20 ps at SS, and the routed clock wires of the clean rebuild put four
# banks 41 to 50 ps ahead at SS, outside the window of 10 to 40 ps. Each tap that leads by more
# than 36 ps at SS gets the delay cell that brings its SS lead nearest 25 ps while its FF lead
# stays at least 12 ps, so that the reroute after the ECO has room on both sides.
set trim_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set tap_trims [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$macro getName]
  regsub {[^.]+\.[^.]+$} $name {} prefix
  set slice_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]
        && [string first $prefix [$inst getName]] == 0} {
      lappend slice_pins "[$inst getName]/CLK"
    }
  }
  set slow_lead [tap_lead $name $slice_pins slow]
  set fast_lead [tap_lead $name $slice_pins fast]
  puts [format "%s: %.1f ps ahead at SS, %.1f ps at FF on the routed wires" $name $slow_lead $fast_lead]
  if {$slow_lead <= 36.0} {
    continue
  }
  set tap [$block findInst "${prefix}memory.clock_tap"]
  if {$tap eq "NULL"} {
    puts "$name: no tap buffer found, left as it is"
    continue
  }
  set tap_input [$tap findITerm A]
  set driver NULL
  foreach iterm [[$tap_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match tap_delay* [$driver getName]]} {
    insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins "[$tap getName]/A"] \
      -location [lmap coordinate [$tap getLocation] { ord::dbu_to_microns $coordinate }] \
      -buffer_name tap_trim -net_name tap_trim_net
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  dict set tap_trims $name [dict create driver $driver slice_pins $slice_pins \
    best [list [[$driver getMaster] getName] $slow_lead $fast_lead]]
}
if {[dict size $tap_trims] > 0} {
  # Try every size on all such taps at once; the leads of the taps hardly touch each other
  foreach cell $trim_cells {
    dict for {name trim} $tap_trims {
      [dict get $trim driver] swapMaster [[ord::get_db] findMaster $cell]
    }
    dict for {name trim} $tap_trims {
      set slow_lead [tap_lead $name [dict get $trim slice_pins] slow]
      set fast_lead [tap_lead $name [dict get $trim slice_pins] fast]
      puts [format "%s with %s: %.1f ps ahead at SS, %.1f ps at FF" $name $cell $slow_lead $fast_lead]
      set best [dict get $trim best]
      if {$fast_lead >= 12.0 && abs($slow_lead - 25.0) < abs([lindex $best 1] - 25.0)} {
        dict set tap_trims $name best [list $cell $slow_lead $fast_lead]
      }
    }
  }
  dict for {name trim} $tap_trims {
    [dict get $trim driver] swapMaster [[ord::get_db] findMaster [lindex [dict get $trim best] 0]]
    puts [format "%s trimmed with %s: %.1f ps ahead at SS, %.1f ps at FF" $name {*}[dict get $trim best]]
  }
}
puts "Taps trimmed again: [dict size $tap_trims]"
step_done "Macro taps"

# Give each tie load a tie cell of its own, and repair slew, capacitance and fanout
# A single tie cell drove 170 loads at 745 ps of slew.
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# Repair slew with a margin. Sign-off's extraction of route-03 read 7 pins up to 329 ps against the
# 320 ps limit, which the flow's own parasitics showed inside it.
repair_design -slew_margin 10
step_done "Design repair"

# Repair setup by sizing and Vt swaps only, then hold
# Buffering for setup on global-route parasitics made no progress in 35 minutes at this size,
# while sizing leaves the nets in place. A 5 ps margin covers the reroute: on rebuild-02 a path
# repaired to -0.2 ps read -0.25 ps at sign-off.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 80
step_done "Setup repair"
repair_timing -hold -hold_margin 5 -max_utilization 80
step_done "Hold repair"

# Give the scan inputs a hold margin of 20 ps. The reroute that follows the ECO moves every
# clock wire, and on the clean rebuild it took up to 14 ps of hold from short scan hops
# (-8.8 ps at FF on 46 scan inputs after a repair to +5 ps). A hop has a full cycle of setup,
# so each scan input under the margin at either corner gets a buffer beside it, up to three.
set scan_margin 20.0
set scan_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/SI"]
    set slack [get_property $pin slack_min]
    if {$slack < $scan_margin} {
      lappend short [list $inst $slack]
    }
  }
  puts [format "Round %d: %d scan inputs under %.0f ps of hold slack" $round [llength $short] $scan_margin]
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry inst slack
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/SI"] \
      -location [lmap coordinate [$inst getLocation] { ord::dbu_to_microns $coordinate }] \
      -buffer_name scan_hold -net_name scan_hold_net
    incr scan_buffers
  }
}
puts "Scan hold buffers added: $scan_buffers"
step_done "Scan input hold"
detailed_placement

# Mirror cells to shorten wires, which strips most nets below
# Mirroring flips most cells, so nearly every net is routed again (119,108 nets in the clean
# rebuild). Legalizing without it left 3,290 nets to route, and the router then stopped on
# 7,588 nets with broken connectivity that the ECO had not touched.
optimize_mirroring

# Strip the wires of every net on a new, resized or moved cell, so the router connects its pins
# anew. The router keeps existing wires as they are, so a net whose pins moved would stay open.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}

# Strip every net on a macro pin as well. With their neighbours' wires kept, the router found no
# way onto a rerouted net's macro pin (DRT-0206 on a read data bit).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/7_2_eco_congestion.rpt
step_done "Incremental global routing"

# Fill the rows again and route the touched nets
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect
detailed_route -output_drc $report_dir/7_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
step_done "Detailed routing"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
write_db $build_dir/7_2_eco.odb

# Report timing after the ECO on fresh parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_2_eco.spef
read_spef -corner slow $build_dir/7_2_eco.spef
read_spef -corner fast $build_dir/7_2_eco.spef
set after [report_slack "After the ECO"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_2_eco_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_2_eco_hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/7_2_eco_paths.txt
set summary [open $report_dir/7_2_eco_summary.txt w]
foreach label {before after} {
  lassign [set $label] wns tns hold_wns hold_tns slow_hold_wns
  puts $summary [format "%s_ss_setup_wns_ps %.1f" $label $wns]
  puts $summary [format "%s_ss_setup_tns_ps %.1f" $label $tns]
  puts $summary [format "%s_ff_hold_wns_ps %.1f" $label $hold_wns]
  puts $summary [format "%s_ff_hold_tns_ps %.1f" $label $hold_tns]
  puts $summary [format "%s_ss_hold_wns_ps %.1f" $label $slow_hold_wns]
}
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "clock_split_buffers $clock_split_count"
puts $summary "port_clock_drivers_resized $port_resized"
puts $summary "taps_trimmed [dict size $tap_trims]"
puts $summary "scan_hold_buffers $scan_buffers"
close $summary
