# Spare cell plan

set spare_columns 16
set spare_rows 4
set spare_reach_limit 30.0
set spare_tie_limit 24

# List the kinds of one group: name, master and count
# A master missing from the kit's RVT library is replaced here by its nearest one, and the
# floorplan check and the spare report read the change from this table.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R   2
  drv   INVx3_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  mux   AO22x1_ASAP7_75t_R  1
  xor   XOR2x1_ASAP7_75t_R  1
  xnor  XNOR2x1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R  2
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# Print the kind table
proc print_spare_kinds {} {
  global spare_kinds spare_columns spare_rows
  set cells 0
  puts [format "Spare plan: %d x %d groups, each of these kinds" $spare_columns $spare_rows]
  foreach {kind master count} $spare_kinds {
    puts [format "  %-6s %-22s %d" $kind $master $count]
    incr cells $count
  }
  puts "  $cells cells a group"
}

# Collect the spare cells by group, as a dict of "column row" to a list of kind, index and instance
# Names that do not follow spare_<column>_<row>_<kind><index> are returned as the second element.
proc spare_groups {block} {
  set groups [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)([0-9]+)$} $name -> column row kind index]} {
      dict lappend groups [list $column $row] [list $kind $index $inst]
    } else {
      lappend strays $name
    }
  }
  return [list $groups $strays]
}

# Return the centre of a group's cells in database units
proc spare_centre {cells} {
  set boxes [lmap cell $cells { [lindex $cell 2] getBBox }]
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

# Find the row site centre farthest (Manhattan) from its nearest group centre
# centres is a list of name, x and y in database units. Along one row the distance to the nearest
# centre is min(x + west, east - x), where west is the least (dy - cx) over centres at or west of
# x and east the least (cx + dy) over centres east of it, so its maximum between two neighbouring
# centres lies where the two terms meet, or at a row end. Only those sites are evaluated.
# Returns the distance, the site centre and the nearest group, in database units.
proc spare_worst_reach {block centres} {
  set centres [lsort -real -index 1 $centres]
  set apexes [lmap centre $centres { lindex $centre 1 }]
  set count [llength $centres]
  set worst -1
  set worst_site {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set pitch [$row getSpacing]
    set sites [$row getSiteCount]
    set y [expr {$row_y + [$site getHeight] / 2.0}]
    set first [expr {$row_x + [$site getWidth] / 2.0}]
    set last [expr {$first + ($sites - 1) * $pitch}]

    # Take the minima from the west and from the east
    set west {}
    set least Inf
    foreach centre $centres {
      set least [expr {min($least, abs($y - [lindex $centre 2]) - [lindex $centre 1])}]
      lappend west $least
    }
    set east {}
    set least Inf
    foreach centre [lreverse $centres] {
      set least [expr {min($least, abs($y - [lindex $centre 2]) + [lindex $centre 1])}]
      lappend east $least
    }
    set east [lreverse $east]

    # Evaluate the row ends and the sites either side of each meeting point
    set candidates [list $first $last]
    for {set index 0} {$index < $count - 1} {incr index} {
      set meet [expr {([lindex $east [expr {$index + 1}]] - [lindex $west $index]) / 2.0}]
      if {$meet < [lindex $apexes $index] || $meet > [lindex $apexes [expr {$index + 1}]] ||
          $meet < $first || $meet > $last} {
        continue
      }
      set step [expr {floor(($meet - $first) / $pitch)}]
      lappend candidates [expr {$first + $step * $pitch}] [expr {min($last, $first + ($step + 1) * $pitch)}]
    }
    foreach x $candidates {
      set index [lsearch -real -sorted -bisect $apexes $x]
      set distance Inf
      if {$index >= 0} {
        set distance [expr {$x + [lindex $west $index]}]
      }
      if {$index + 1 < $count} {
        set distance [expr {min($distance, [lindex $east [expr {$index + 1}]] - $x)}]
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_site [list $x $y]
      }
    }
  }

  # Name the nearest group of the worst site
  lassign $worst_site x y
  set nearest ""
  set least Inf
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
    if {$distance < $least} {
      set least $distance
      set nearest [lindex $centre 0]
    }
  }
  return [list $worst $x $y $nearest]
}
