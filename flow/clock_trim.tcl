# Clock trims on the routed clock wires
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/wires.tcl
read_db $build_dir/7_1_clock_wires.odb
set block [ord::get_db_block]
set spares_before [spare_state]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the clock wires' parasitics at both corners
# Signal nets are not routed yet and time without wire, which leaves the clock arrivals exact.
read_spef -corner slow $build_dir/7_1_clock_wires.spef
read_spef -corner fast $build_dir/7_1_clock_wires.spef

# Record every cell's master and place, to find what the trims touch
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Bring late port registers towards their clock's mean arrival
# Sign-off holds every register on a port path within 5% of the period (46.9 ps) of its clock's
# mean arrival at each corner. On rebuild-02 one of 368 core_clk port registers, bank 2's
# older_word[58] at the end of a scan chain, came 47.9 ps after the mean at SS. For each register
# more than 4% of its clock's period late at SS (37.5 ps on core_clk), the clock cells above it
# are tried in turn, up to three, in every size and Vt of their kind, and each keeps the one that
# brings the register nearest 2.7% of the period after the mean (25 ps), until it is within 5 ps
# of that. A fixed 38 ps resized the cfg_clk tree's root buffers in dev-12, although cfg_clk's
# 5% is 93.8 ps. On the routed wires a larger leaf buffer alone made that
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
set port_resized 0
set arrivals [dict create]
dict for {name iterm} $port_clock_pins {
  set pin [get_pins $name]
  dict set arrivals [get_name [lindex [get_property $pin clocks] 0]] $name [get_property $pin arrival_max_rise]
}
dict for {clock clock_arrivals} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set port_late_limit [expr {0.04 * $period}]
  set port_target [expr {0.027 * $period}]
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


# Return the lead of a macro's clock pin over the mean early arrival of its slice registers
proc tap_lead {name slice_pins corner} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin $slice_pins { early_arrival $pin $corner }]
  set slice [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [expr {$slice - [early_arrival "$name/rclk" $corner]}]
}

# Trim the macro taps on the routed clock wires. The tree stage trims them on placement
# estimates, and routed clock wires put taps of earlier builds 41 to 50 ps ahead at SS, outside
# the window of 10 to 40 ps. Each tap that leads by more than 38 ps at SS gets the delay cell
# that brings its SS lead nearest 30 ps while its FF lead stays at least 15 ps, since every
# macro input needs 58 ps of hold at FF and the read path has time to spare.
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
  if {$slow_lead <= 38.0} {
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
  set inserted 0
  if {$driver eq "NULL" || ![string match tap_delay* [$driver getName]]} {
    set inserted 1
    insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins "[$tap getName]/A"] \
      -location [lmap coordinate [$tap getLocation] { ord::dbu_to_microns $coordinate }] \
      -buffer_name tap_trim -net_name tap_trim_net
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  set start [expr {$inserted ? "none" : [[$driver getMaster] getName]}]
  dict set tap_trims $name [dict create driver $driver slice_pins $slice_pins tap $tap \
    best [list $start $slow_lead $fast_lead]]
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
      if {$fast_lead >= 15.0 && abs($slow_lead - 30.0) < abs([lindex $best 1] - 30.0)} {
        dict set tap_trims $name best [list $cell $slow_lead $fast_lead]
      }
    }
  }
  # Take out an inserted cell that no size bettered
  dict for {name trim} $tap_trims {
    set driver [dict get $trim driver]
    set cell [lindex [dict get $trim best] 0]
    if {$cell eq "none"} {
      set trim_net [[$driver findITerm Y] getNet]
      set source_net [[$driver findITerm A] getNet]
      set tap_input [[dict get $trim tap] findITerm A]
      $tap_input disconnect
      $tap_input connect $source_net
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $trim_net
      dict unset tap_trims $name
      puts [format "%s left as it is: %.1f ps ahead at SS, %.1f ps at FF" $name {*}[lrange [dict get $trim best] 1 2]]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $cell]
    puts [format "%s trimmed with %s: %.1f ps ahead at SS, %.1f ps at FF" $name {*}[dict get $trim best]]
  }
}
puts "Taps trimmed again: [dict size $tap_trims]"
step_done "Macro taps"


# Legalize the trim cells with every other cell held in place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement -prefix FILLER_ $filler_cells
check_placement -verbose

# Strip the wires of the clock nets on trimmed cells
# A net that the tap trim inserts is a clock net too and is typed so. The clock gates' enables
# are signal nets and stay unrouted.
set stripped {}
set reroute {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0
        || [[$iterm getMTerm] getName] in {ENA SE} || $net in $reroute} {
      continue
    }
    $net setSigType CLOCK
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stripped $net
    }
    lappend reroute $net
  }
}
puts "Trimmed cells: [llength $changed], clock wires stripped: [llength $stripped], clock nets to route: [llength $reroute]"
global_connect

# Route those clock nets again, with every other clock net held
# Signal nets stay unrouted until the routing stage, so global routing keeps the guides of these
# nets alone and the detailed router routes nothing else.
if {[llength $reroute] > 0} {
  global_route -congestion_iterations 50
  foreach net [$block getNets] {
    if {$net ni $reroute} {
      $net clearGuides
    }
  }
  set routing [route_held clock_trim]
  puts "Clock routing of the stripped nets: [dict get $routing changed_nets] nets routed,\
    [dict get $routing violations_routed] router violations"
  step_done "Stripped clock nets"
}

# Check that every clock net is routed
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] clock nets have no wire: [lrange $open 0 9]"
}
spare_verify $spares_before "the clock trim"
write_db $build_dir/7_1_clock_route.odb
