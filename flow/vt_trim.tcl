# Setup trim by Vt swaps on the routed database
source [file dirname [info script]]/setup.tcl
read_db $build_dir/7_2_eco.odb
set block [ord::get_db_block]
set spares_before [spare_state]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
read_spef -corner slow $build_dir/7_2_eco.spef
read_spef -corner fast $build_dir/7_2_eco.spef

# Report setup at SS and hold at FF
proc report_slack {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set slow_hold_wns [sta::worst_slack -min -corner slow]
  puts [format "%s: SS setup WNS %.2f ps, TNS %.2f ps; FF hold WNS %.2f ps; SS hold WNS %.2f ps" \
    $stage $wns $tns $hold_wns $slow_hold_wns]
  return [list $wns $tns $hold_wns $slow_hold_wns]
}
set before [report_slack "Routed ECO"]

# Swap Vt on the worst setup paths
# The reroute at the end of the ECO moves every wire, and it took up to 10.5 ps from the paths
# that the ECO's setup repair had left at its 5 ps margin. A Vt swap keeps the cell's footprint
# and pins, so it needs no routing, and the routed parasitics stay exact.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The global router must be open for cell swaps, or its callback crashes.
global_route -start_incremental
spare_flops_hold 1
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -verbose
spare_flops_hold 0
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    error "Vt trim added [$inst getName]"
  }
  set master [[$inst getMaster] getName]
  set old [dict get $masters_before [$inst getName]]
  if {$master ne $old} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} kind
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_kind
    if {$kind ne $old_kind} {
      error "Vt trim resized [$inst getName] from $old to $master"
    }
    puts "[$inst getName]: $old to $master"
    incr swapped
  }
}
set after [report_slack "After Vt swaps"]

# Narrow the core_clk spread by Vt swaps of clock cells
# On rebuild-04 the registers spread over 128.4 ps at SS (limit 120 ps): bank 2's word registers
# came last, 568 ps, behind an ICGx1 whose 93 ps output slew slows the buffer after it, and 14
# registers of the window's load gate came first, 440 ps, 15 ps ahead of any other group. Each
# round takes the latest and the earliest register, tries the other Vt flavours of the clock
# cells above it, up to its clock gate, and keeps the one swap that narrows the spread most while
# hold stays at 0.5 ps or more at both corners, setup at the trim margin or above, and the macro
# taps stay at least 12 ps ahead of their slice registers at FF and at most 38 ps ahead at SS, or
# no further outside than before. The taps' late leads read up to 44 ps where check-clocks, on
# early arrivals at SS alone, reads under 40.
set spread_target 115.0
set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]

# Return the spread of the core_clk registers' late arrival, with the earliest and latest pin
proc register_spread {} {
  global clock_pins
  set first ""
  set last ""
  foreach pin $clock_pins {
    set time [get_property $pin arrival_max_rise]
    if {$first eq "" || $time < [lindex $first 0]} {
      set first [list $time $pin]
    }
    if {$last eq "" || $time > [lindex $last 0]} {
      set last [list $time $pin]
    }
  }
  return [list [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
}

# Return the clock cells above a register's clock pin, up to and with its clock gate
proc clock_cells_above {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set cells {}
  while {[llength $cells] < 4} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# Collect the clock pins of each bank's slice registers
set slice_clock_pins [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  regsub {[^.]+\.[^.]+$} [$macro getName] {} prefix
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]
        && [string first $prefix [$inst getName]] == 0} {
      dict lappend slice_clock_pins [$macro getName] [get_pins "[$inst getName]/CLK"]
    }
  }
}

# Return the smallest tap lead at FF (early arrivals) and the largest at SS (late arrivals)
proc tap_lead_range {} {
  global slice_clock_pins
  set low ""
  set high ""
  dict for {macro pins} $slice_clock_pins {
    foreach {edge property} {early arrival_min_rise late arrival_max_rise} {
      set slice [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin $property }]]
        / double([llength $pins])}]
      set lead [expr {$slice - [get_property [get_pins "$macro/rclk"] $property]}]
      if {$edge eq "early" && ($low eq "" || $lead < $low)} {
        set low $lead
      }
      if {$edge eq "late" && ($high eq "" || $lead > $high)} {
        set high $lead
      }
    }
  }
  return [list $low $high]
}

set setup_floor [expr {min([lindex $after 0], 5.0)}]
lassign [register_spread] spread first_pin last_pin
set spread_before $spread
puts [format "core_clk register spread %.1f ps at SS, from %s to %s" $spread \
  [get_full_name $first_pin] [get_full_name $last_pin]]
lassign [tap_lead_range] base_low base_high
puts [format "Macro taps %.1f ps to %.1f ps ahead of their slice registers" $base_low $base_high]
set clock_swaps 0
for {set round 0} {$round < 12 && $spread > $spread_target} {incr round} {
  set best ""
  foreach pin [list $first_pin $last_pin] {
    foreach inst [clock_cells_above $pin] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
        continue
      }
      foreach flavour {L R SL} {
        set candidate ${kind}_ASAP7_75t_$flavour
        if {$flavour eq $vt || [[ord::get_db] findMaster $candidate] eq "NULL"} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set trial_spread [lindex [register_spread] 0]
        set hold_ff [sta::worst_slack -min -corner fast]
        set hold_ss [sta::worst_slack -min -corner slow]
        set setup [sta::worst_slack -max -corner slow]
        lassign [tap_lead_range] lead_low lead_high
        puts [format "  %s %s: spread %.1f ps, FF hold %.2f ps, SS hold %.2f ps, setup %.2f ps, taps %.1f to %.1f ps" \
          [$inst getName] $candidate $trial_spread $hold_ff $hold_ss $setup $lead_low $lead_high]
        if {$trial_spread < $spread - 0.5 && $hold_ff >= 0.5 && $hold_ss >= 0.5 && $setup >= $setup_floor
            && $lead_low >= min(12.0, $base_low) && $lead_high <= max(38.0, $base_high)
            && ($best eq "" || $trial_spread < [lindex $best 2])} {
          set best [list $inst $candidate $trial_spread]
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
  if {$best eq ""} {
    puts "No clock cell swap narrows the spread further"
    break
  }
  lassign $best inst candidate
  puts [format "%s: %s to %s" [$inst getName] [[$inst getMaster] getName] $candidate]
  $inst swapMaster [[ord::get_db] findMaster $candidate]
  incr clock_swaps
  lassign [register_spread] spread first_pin last_pin
  puts [format "core_clk register spread %.1f ps at SS, from %s to %s" $spread \
    [get_full_name $first_pin] [get_full_name $last_pin]]
}
set after [report_slack "After clock cell swaps"]

# Raise the Vt of cells with setup slack to spare
# Each round moves every signal cell whose worst setup slack at SS is above the round's floor one
# flavour up (SLVT to LVT, LVT to RVT), then takes the swaps back along every path that fell
# under the margin. The routed ECO's slack here was within 0.3 ps of sign-off's in rebuild-07,
# so the margin of 8 ps is the trim margin with room for the models' interpolation. Clock cells
# keep their flavour, since a swap there moves the tree.
set recovery_margin 8.0
set slew_ceiling 288.0
proc worst_load_slew {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set higher_flavour {SL L L R}
set recovered 0
foreach floor {200.0 120.0 80.0 50.0} {
  set swapped_here [dict create]
  set floor_wns [sta::worst_slack -max -corner slow]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> kind flavour] || [string match ICG* $kind]} {
      continue
    }
    set worst ""
    set clock_cell 0
    # Read the output's slack and that of each input net's driver, since a swap changes the
    # input's capacitance and so every path through the driver
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock_cell 1
        break
      }
      set pin_iterm [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
      if {$pin_iterm eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$clock_cell || $worst eq "" || $worst < $floor} {
      continue
    }
    dict set swapped_here [$inst getName] $master
  }

  # Swap after every slack is read, since a swap between reads makes the timer update each time
  dict for {name master} $swapped_here {
    regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> kind flavour
    [$block findInst $name] swapMaster [[ord::get_db] findMaster ${kind}_ASAP7_75t_[dict get $higher_flavour $flavour]]
  }
  set taken_back 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set short [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $recovery_margin -sort_by_slack]
    if {[llength $short] == 0} {
      break
    }
    foreach path_end $short {
      foreach point [get_property $path_end points] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set name [[$load getInst] getName]
          if {[dict exists $swapped_here $name]} {
            [$load getInst] swapMaster [[ord::get_db] findMaster [dict get $swapped_here $name]]
            dict unset swapped_here $name
            incr taken_back
          }
        }
      }
    }
  }
  # Take back each swap whose output now drives a pin over the slew ceiling at SS
  # A higher Vt drives more weakly: in rebuild-08 a NAND2 raised from SLVT to RVT gave seven
  # clock gate enables 323.9 ps at sign-off, over the 320 ps limit. The ceiling is the limit
  # less the ECO's 10% slew margin.
  set slew_taken_back 0
  dict for {name master} $swapped_here {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[worst_load_slew [$iterm getNet]] > $slew_ceiling} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict unset swapped_here $name
        incr slew_taken_back
        break
      }
    }
  }
  puts [format "Floor %.0f ps: %d swaps taken back for slew over %.0f ps" $floor $slew_taken_back $slew_ceiling]
  # Take the whole round back if setup ends under the margin, or under the round's start
  if {[sta::worst_slack -max -corner slow] < min($recovery_margin, $floor_wns) - 0.01} {
    dict for {name master} $swapped_here {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "Floor %.0f ps: taken back whole, %d paths still under the margin" $floor \
      [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $recovery_margin]]]
    break
  }
  incr recovered [dict size $swapped_here]
  puts [format "Floor %.0f ps: %d cells one flavour up, %d taken back" $floor [dict size $swapped_here] $taken_back]
}
set after [report_slack "After Vt recovery"]
if {[lindex $after 0] < min($recovery_margin, [lindex $before 0])} {
  error "Vt recovery left SS setup at [lindex $after 0] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_3_vt_trim_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_3_vt_trim_hold_endpoints.txt

# Keep the ECO's database where hold got worse
if {[lindex $after 2] < min([lindex $before 2], 0.0)} {
  error "Vt swaps took FF hold from [lindex $before 2] ps to [lindex $after 2] ps"
}

spare_verify $spares_before "the Vt trim"

# Apply the swaps to a fresh copy of the ECO's database
# A swap in this session drops the routed wires of the cell's nets (rebuild-03 lost two), so the
# new masters go onto a copy that no tool is attached to, and every net keeps its wire.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/7_2_eco.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $masters_before [$inst getName]]} {
    continue
  }
  set copy [$routed_block findInst [$inst getName]]
  $copy swapMaster [$routed findMaster $master]
  foreach iterm [$copy getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      error "[$net getName] lost its wire in the swap of [$inst getName]"
    }
  }
}
odb::write_db $routed $build_dir/7_3_vt_trim.odb

set summary [open $report_dir/7_3_vt_trim_summary.txt w]
foreach label {before after} {
  lassign [set $label] wns tns hold_wns slow_hold_wns
  puts $summary [format "%s_ss_setup_wns_ps %.2f" $label $wns]
  puts $summary [format "%s_ss_setup_tns_ps %.2f" $label $tns]
  puts $summary [format "%s_ff_hold_wns_ps %.2f" $label $hold_wns]
  puts $summary [format "%s_ss_hold_wns_ps %.2f" $label $slow_hold_wns]
}
puts $summary "vt_swaps $swapped"
puts $summary [format "clock_spread_before_ps %.1f" $spread_before]
puts $summary [format "clock_spread_after_ps %.1f" $spread]
puts $summary "clock_cell_swaps $clock_swaps"
puts $summary "vt_recovery_swaps $recovered"
close $summary
