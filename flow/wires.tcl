# Wire shapes and held routing

# Return the sorted shapes of a net's wire: "layer x1 y1 x2 y2" for each segment and patch,
# "via name x y" for each via at its origin
# The path iterator leaves out the router's patches (RECT opcodes), so a second pass takes them
# from the decoder, relative to the point before them.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set point [$path_shape cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {0 0}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign $last x y
      set x1 [expr {$x + [$wire getData $id]}]
      set y1 [expr {$y + [$wire getData [expr {$id + 1}]]}]
      set x2 [expr {$x + [$wire getData [expr {$id + 2}]]}]
      set y2 [expr {$y + [$wire getData [expr {$id + 3}]]}]
      lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return [lsort $shapes]
}

# Return the shapes of every clock net of a block by name
proc clock_wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set shapes [$net getName] [wire_shapes $net]
    }
  }
  return $shapes
}

# Return how many clock nets lost the shapes recorded before, and stop where any did
proc check_clock_wires {block recorded step} {
  set changed [count_clock_wires $block $recorded $step]
  if {$changed > 0} {
    error "$step changed the wires of $changed clock nets"
  }
}

# Count the clock nets whose shapes differ from those recorded
proc count_clock_wires {block recorded step} {
  set changed 0
  dict for {name shapes} $recorded {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      incr changed
    }
  }
  puts "Clock nets with changed wires after $step: $changed of [dict size $recorded]"
  return $changed
}

# Route with the clock nets held only when HOLD_CLOCK_NETS is 1
proc hold_clock_nets {} {
  return [expr {[info exists ::env(HOLD_CLOCK_NETS)] && $::env(HOLD_CLOCK_NETS) eq "1"}]
}

# Copy the wire of a net in one database onto the net of the same name in another
# The encoder writes the source's paths, points, vias, patches and rules again with the target's
# own layers, vias and rules, found by name. Terminal references are left out, since extraction
# orders every wire anew and adds them.
proc copy_wire {source target} {
  set target_block [$target getBlock]
  set tech [[$target_block getDb] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [$source getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  set pending {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    # Start a path once its rule, which follows the path opcode, is known
    if {$pending ne "" && $opcode != $::odb::dbWireDecoder_RULE} {
      lassign $pending kind start type rule
      if {$kind eq "layer"} {
        if {$rule eq ""} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type $rule
        }
      } elseif {$rule eq ""} {
        $encoder newPath $start $type
      } else {
        $encoder newPath $start $type $rule
      }
      set pending {}
    }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set pending [list layer [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] ""]
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set pending [list junction [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType] ""]
    } elseif {$opcode == $::odb::dbWireDecoder_SHORT} {
      $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
        [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
      $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
        [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      set layer_name [[$rule getLayer] getName]
      set ndr_name [[$rule getNonDefaultRule] getName]
      set ndr [$target_block findNonDefaultRule $ndr_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $ndr_name]
      }
      if {$ndr eq "NULL"} {
        error "[$target getName]: rule $ndr_name is not in the target database"
      }
      lset pending 3 [$ndr getLayerRule [$tech findLayer $layer_name]]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set name [[$decoder getVia] getName]
      set via [$target_block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_copy $target_block [$decoder getVia]]
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      $encoder addRect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
        [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]
    }
  }
  $encoder end
}

# Turn a net's wire into special wires of the same shapes, so that the router keeps it as it is
proc hold_net {net} {
  set shapes [wire_shapes $net]
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $net clearGuides
}

# Route the stage's unheld nets in a session of their own and take their wires back
# The other session reads the DEF, holds the clock nets as special nets there and routes along
# this session's guides. Only the nets' wires come back: a DEF read back would lose the
# dont_touch flags, FIRM placement and the masters' V1 obstructions of this database. Returns
# the routing session's figures and the count of nets whose wires changed.
set wires_dir [file dirname [info script]]
proc route_held {stage} {
  global build_dir threads wires_dir
  set block [ord::get_db_block]
  set held_dir $build_dir/held_$stage
  file delete -force $held_dir
  file mkdir $held_dir
  write_def $held_dir/held.def
  write_guides $held_dir/held.guide
  set log $held_dir/held_route.log
  puts "Routing in a session of its own, log $log"
  set command [list env HELD_DIR=$held_dir HELD_STAGE=$stage HELD_LOG=$log TIMING_CORNER=slow \
    openroad -exit -no_splash -threads $threads $wires_dir/held_route.tcl]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    error "routing with held clock nets failed: $message"
  }
  catch {exec grep -E "held as special|Router violations|done in" $log} lines
  puts $lines
  set handle [open $held_dir/result.txt]
  set result [read $handle]
  close $handle

  # Take the wire of every net that is not held, where its shapes changed
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $held_dir/routed.odb
  set routed_block [[$routed getChip] getBlock]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL")} {
      continue
    }
    set source [$routed_block findNet [$net getName]]
    if {$source eq "NULL" || [$source isSpecial]} {
      error "net [$net getName] is missing or special in the routed session"
    }
    if {[wire_shapes $source] ne [wire_shapes $net]} {
      copy_wire $source $net
      incr changed
    }
  }
  odb::dbDatabase_destroy $routed
  puts "Nets whose wires the routing changed: $changed"
  return [dict merge $result [dict create changed_nets $changed]]
}

# Route, and free a pin that the router finds no access to
# The router stops with DRT-1231 where the kept wires of neighbouring nets cover a new or moved
# pin. The signal nets of the cells within 1.5 um of such a pin, its own among them, are then
# stripped too, and routing starts again, up to five times. Clock and supply nets keep their
# wires. The router's messages are read from the file ::route_log.
proc eco_route {report} {
  global block neighbour_nets
  for {set attempt 0} {1} {incr attempt} {
    set log_size [file size $::route_log]
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    set handle [open $::route_log]
    seek $handle $log_size
    set text [read $handle]
    close $handle
    if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed routing stopped: $message"
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "detailed routing stopped on $pin_name, which is not in the database"
    }
    set box [[$inst findITerm $mterm_name] getBBox]
    set reach [ord::microns_to_dbu 1.5]
    set freed {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
          continue
        }
        dict set freed [$net getName] $net
      }
    }
    foreach net [dict values $freed] {
      odb::dbWire_destroy [$net getWire]
    }
    incr neighbour_nets [dict size $freed]
    puts "No access to $pin_name: stripped [dict size $freed] nets of the cells beside it"
  }
}

# Return the pins of a net as text: each cell pin with its master, place and orientation, and
# each port
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Give each signal net of a block the wire of its namesake in a routed database, where its pins
# are as they were there; returns the counts of nets that took a wire and of signal nets left
# without one. Clock, supply and special nets are left as they are.
proc take_routed_wires {block file} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $file
  set routed_block [[$routed getChip] getBlock]
  set taken 0
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch {CLOCK POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    set source [$routed_block findNet [$net getName]]
    if {$source ne "NULL" && [$source getWire] ne "NULL" && [net_pins $source] eq [net_pins $net]} {
      copy_wire $source $net
      incr taken
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr left
    }
  }
  odb::dbDatabase_destroy $routed
  return [list $taken $left]
}
