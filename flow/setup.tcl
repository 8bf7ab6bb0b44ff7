# Kit and design setup

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set threads $::env(THREADS)
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_master fakeregfile_128x64

# Collect the kit's Liberty files for one corner and a list of Vt flavours
proc kit_libraries {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Synthesis uses LVT and RVT at SS
set synth_libs [kit_libraries SS {L R}]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/$macro_master.lib

# Placement repair may add SLVT
set slow_libs [concat [kit_libraries SS {L R SL}] $macro_lib]
set fast_libs [concat [kit_libraries FF {L R SL}] $macro_lib]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$macro_master.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Fill and decap cells of every flavour, largest first, so that each gap takes its neighbours' Vt
set filler_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Return the ps arrival of a clock pin early at one corner, read from the path tags since
# arrival_min_rise gives the earliest over both corners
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

# Repair hold with a margin for each class of endpoint, each class measured against the routed
# figures (hold correlation record). repair_timing takes one margin, so the classes with the
# smaller margins are held out by hold-only false paths while the larger margin is repaired.
proc repair_hold_by_class {scan_margin macro_margin functional_margin args} {
  set scan_pins [get_pins -hierarchical */SI]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set_false_path -hold -to [concat $scan_pins $macro_pins]
  puts "Hold repair of functional endpoints at $functional_margin ps"
  repair_timing -hold -hold_margin $functional_margin {*}$args
  unset_path_exceptions -hold -to $macro_pins
  puts "Hold repair of macro inputs at $macro_margin ps"
  repair_timing -hold -hold_margin $macro_margin {*}$args
  unset_path_exceptions -hold -to $scan_pins
  puts "Hold repair of scan inputs at $scan_margin ps"
  repair_timing -hold -hold_margin $scan_margin {*}$args
}

# Route again the nets that a detailed routing's violations name
# The router can end with a few shorts and spacing misses that its last passes no longer move.
# Each round reads the router's violation report, strips the wires of the signal nets that the
# violations name (clock and supply nets keep theirs, and the stripped neighbour goes round
# them), and routes in detail again with route_command, which takes the next report's path.
# Returns the violations before the first round, the violations left and the nets routed again.
# A violation that names no signal net ends the rounds, and the count left says so.
proc count_route_violations {report} {
  if {![file exists $report]} {
    error "the router's violation report $report does not exist"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [list [regexp -all {violation type} $text] $text]
}
proc repair_route_violations {report route_command rounds} {
  set block [ord::get_db_block]
  lassign [count_route_violations $report] first text
  set left $first
  set routed 0
  for {set round 1} {$round <= $rounds && $left > 0} {incr round} {
    set nets [dict create]
    foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
      foreach {net_match name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "the report $report names net $name, which the database does not hold"
        }
        if {[lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0 || [$net getWire] eq "NULL"} {
          continue
        }
        dict set nets $name $net
      }
    }
    puts "Route repair round $round: $left violations in $report, [dict size $nets] signal nets named"
    if {[dict size $nets] == 0} {
      break
    }
    foreach net [dict values $nets] {
      odb::dbWire_destroy [$net getWire]
    }
    incr routed [dict size $nets]
    set report [file rootname $report]_repair$round.rpt
    {*}$route_command $report
    lassign [count_route_violations $report] left text
    puts "Route repair round $round: $left violations left"
  }
  return [list $first $left $routed]
}

# Keep the router's V1 cuts off the corners of the cells' own V1 cuts
# The technology LEF gives V1 a plain spacing of 18 nm, while the kit's DRC deck holds cuts on
# neighbouring M2 tracks to 23 to 30 nm corner to corner (V1.S.2 to V1.S.4). Where a pin's M1
# reaches the M2 track next to one of the cell's own V1 cuts, the router can put its pin-access
# VIA12 there diagonally beside that cut: in rebuild-08 it did so at the CLK pins of the DC
# clock gates (V1.S.2 at 20.6 and 18.4 nm). For each master in the design, every stretch of M1
# pin shape on a neighbouring track where a cut's edge would come within corner_nm of a cell
# V1 (but not straight above or below it) gets a V1 obstruction one cut high, so the router
# takes another access point. Returns a list of master, obstructions added.
proc guard_v1_corners {corner_nm} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set v1 [$tech findLayer V1]
  set dbu [$tech getDbUnitsPerMicron]
  set cut [expr {round(0.018 * $dbu)}]
  set half [expr {$cut / 2}]
  set pitch [expr {round(0.036 * $dbu)}]
  set track_gap [expr {$pitch - $cut}]
  set corner [expr {$corner_nm * $dbu / 1000.0}]
  # Largest horizontal gap at which two cuts on neighbouring tracks are closer than corner_nm
  set reach [expr {int(ceil(sqrt($corner * $corner - $track_gap * $track_gap))) - 1}]
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      dict set masters [$master getName] $master
    }
  }
  set added {}
  foreach name [lsort [dict keys $masters]] {
    set master [dict get $masters $name]
    set cuts {}
    set pin_m1 {}
    foreach mterm [$master getMTerms] {
      set power [expr {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$layer eq "V1"} {
            lappend cuts $rect
          } elseif {$layer eq "M1" && !$power} {
            lappend pin_m1 $rect
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "V1"} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set guards {}
    foreach rect $cuts {
      lassign $rect cx1 cy1 cx2 cy2
      set centre [expr {($cy1 + $cy2) / 2}]
      foreach track [list [expr {$centre - $pitch}] [expr {$centre + $pitch}]] {
        foreach m1 $pin_m1 {
          lassign $m1 mx1 my1 mx2 my2
          if {$track < $my1 || $track > $my2} {
            continue
          }
          # Cut centres left and right of the cell's cut whose edge lands 1 to reach dbu away
          foreach {low high} [list [expr {$cx1 - $half - $reach}] [expr {$cx1 - $half - 1}]                                    [expr {$cx2 + $half + 1}] [expr {$cx2 + $half + $reach}]] {
            set low [expr {max($low, $mx1)}]
            set high [expr {min($high, $mx2)}]
            if {$low > $high} {
              continue
            }
            dict set guards [list [expr {$low - $half}] [expr {$track - $half}] [expr {$high + $half}] [expr {$track + $half}]] 1
          }
        }
      }
    }
    foreach guard [dict keys $guards] {
      odb::dbBox_create $master $v1 {*}$guard
    }
    if {[dict size $guards] > 0} {
      lappend added $name [dict size $guards]
    }
  }
  return $added
}

# Report the time of each step
set step_start [clock seconds]
# With STEP_CHECKSUM_DIR set, each step also writes the database and prints its SHA-256, so
# that two runs from one input show the first step whose result differs.
set step_count 0
proc step_done {name} {
  global step_start step_count
  puts [format "%s done in %d s" $name [expr {[clock seconds] - $step_start}]]
  if {[info exists ::env(STEP_CHECKSUM_DIR)]} {
    incr step_count
    file mkdir $::env(STEP_CHECKSUM_DIR)
    set file [format "%s/step_%02d.odb" $::env(STEP_CHECKSUM_DIR) $step_count]
    write_db $file
    set sum [lindex [exec sha256sum $file] 0]
    set log [open $::env(STEP_CHECKSUM_DIR)/checksums.txt a]
    puts $log [format "%02d %s %s" $step_count $sum $name]
    close $log
    puts [format "Step %02d checksum %s" $step_count $sum]
  }
  set step_start [clock seconds]
}

# Read the libraries into OpenROAD
# TIMING_CORNER loads one corner alone, for views and clock figures that must not mix corners.
if {[namespace exists ::ord]} {
  set_thread_count $threads
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message PPL 70
  set corners {slow fast}
  if {[info exists ::env(TIMING_CORNER)]} {
    set corners $::env(TIMING_CORNER)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Spare cells
# OpenROAD's repair commands skip only dont_touch instances, and the spare flops can't be
# dont_touch while the chains and the clock tree still connect them. Stages therefore record the
# spares at their start and stop if a command changed one, and commands that only size or swap
# run with the flops marked dont_touch as well.
proc spare_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    dict set state $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $state
}

proc spare_flops_hold {on} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
}

# Stop when a spare cell was changed, moved or removed, or a spare gate's output was connected
proc spare_verify {before stage} {
  set after [spare_state]
  set changed {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend changed "$name [dict get $after $name] was $entry"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop* $name] && ![string match spare_*_tie* $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend changed "$name output on [[$iterm getNet] getName]"
        }
      }
    }
  }
  if {[llength $changed] > 0} {
    puts "Spare cells changed in $stage:"
    foreach line [lrange $changed 0 19] {
      puts "  $line"
    }
    error "$stage changed [llength $changed] spare cells"
  }
  puts "Spare cells unchanged in $stage: [dict size $after]"
}
