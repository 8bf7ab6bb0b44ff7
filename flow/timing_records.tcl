# Design reading, records and wire measures

# Read the design and the constraints of a database
proc read_design {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_routing_layers -signal M2-M7 -clock M4-M7
  puts "Read $database"
}

# Write and read records, one Tcl list a line
proc write_lines {file lines} {
  set handle [open $file w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# Total each net's capacitance (fF) and resistance (ohm) in a SPEF, for the nets of a dict
proc spef_totals {file wanted} {
  set handle [open $file]
  fconfigure $handle -buffersize 1048576
  set cap_scale 1.0
  set res_scale 1.0
  set names [dict create]
  set totals [dict create]
  set section ""
  set net ""
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      set word [lindex $fields 0]
      switch -- $word {
        *C_UNIT {
          set cap_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "PF" ? 1000.0 : 1.0)}]
        }
        *R_UNIT {
          set res_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1000.0 : 1.0)}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set section net
          set raw [lindex $fields 1]
          if {[dict exists $names $raw]} {
            set raw [dict get $names $raw]
          }
          set net [string map {\\ {}} $raw]
          if {[dict exists $wanted $net]} {
            dict set totals $net [list [expr {[lindex $fields 2] * $cap_scale}] 0.0]
          } else {
            set net ""
          }
        }
        *RES {
          set section res
        }
        *CONN - *CAP - *END {
          set section other
        }
        default {
          if {$section eq "map"} {
            dict set names $word [lindex $fields 1]
          }
        }
      }
    } elseif {$section eq "res" && $net ne "" && $line ne ""} {
      lassign [dict get $totals $net] cap res
      dict set totals $net [list $cap [expr {$res + [lindex [split $line] 3] * $res_scale}]]
    }
  }
  close $handle
  return $totals
}

# Return 1 when a point lies inside a window
proc point_inside {point window} {
  lassign $point x y
  lassign $window left bottom right top
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# Return the Manhattan length (dbu) of a wire segment, or of its part inside a window
proc clipped_length {from to window} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {[llength $window] == 0} {
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  lassign $window left bottom right top
  set low_x [expr {max(min($x1, $x2), $left)}]
  set high_x [expr {min(max($x1, $x2), $right)}]
  set low_y [expr {max(min($y1, $y2), $bottom)}]
  set high_y [expr {min(max($y1, $y2), $top)}]
  if {$low_x > $high_x || $low_y > $high_y} {
    return 0
  }
  return [expr {$high_x - $low_x + $high_y - $low_y}]
}

# Return the routed length (um) on each layer and the count of each cut of a net, or of its
# part inside a window (dbu)
proc layer_lengths {net {window {}}} {
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [clipped_length $last $point $window]
        if {$length > 0 || [llength $window] == 0} {
          dict set lengths $layer [expr {[value_or $lengths $layer 0.0] + [ord::dbu_to_microns $length]}]
        }
      }
      dict set points [$decoder getJunctionId] $point
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
      set counted [expr {[llength $window] == 0 || $last ne "" && [point_inside $last $window]}]
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$counted && $box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
          dict incr vias [$box_layer getName]
        }
      }
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  return [list $lengths $vias]
}

# Return the value of a key, or a default when it is missing
proc value_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Return the mean, spread, least and largest of a list
proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
