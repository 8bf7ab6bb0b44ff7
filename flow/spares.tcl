# Spare cell groups

# Group contents, in two rows of about 3.9 um
# Each entry is kind, index, master and the tie of every input pin (L or H). The ties are split
# so that TIELO drives 17 inputs and TIEHI 12, under the placement repair's fanout cap of 24.
set spare_rows {
  {
    {flop 0 SDFHx1 {D L}}
    {aoi 0 AOI22x1 {A1 H A2 H B1 H B2 H}}
    {xor 0 XOR2x1 {A L B L}}
    {nand 0 NAND2x1 {A H B H}}
    {nor 0 NOR2x1 {A L B L}}
    {inv 0 INVx1 {A L}}
    {drv 0 INVx3 {A L}}
    {tielo 0 TIELOx1 {}}
  }
  {
    {flop 1 SDFHx1 {D L}}
    {oai 0 OAI22x1 {A1 L A2 L B1 L B2 L}}
    {xnor 0 XNOR2x1 {A L B L}}
    {nand 1 NAND2x1 {A H B H}}
    {nor 1 NOR2x1 {A L B L}}
    {inv 1 INVx1 {A L}}
    {mux 0 AO22x1 {A1 H A2 H B1 H B2 H}}
    {tiehi 0 TIEHIx1 {}}
  }
}
set spare_columns 16
set spare_grid_rows 4
set spare_flavour R

# Find the rows, the core and the placement keep-outs
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $rows]]

proc spare_box {x0 y0 x1 y1} {
  return [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
}

# Block macros with their halos
set keep_outs {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 2.0]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keep_outs [spare_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Block the slices' flop columns, the fixed flops within 12 um of a macro's side, as one box
# a side, so that no group sits between two flops of a column
set reach [ord::microns_to_dbu 12.0]
set fixed_flops [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set inst
}]
foreach macro $macro_boxes {
  lassign $macro mx0 my0 mx1 my1
  foreach side {west east} {
    set column {}
    foreach inst $fixed_flops {
      set box [$inst getBBox]
      if {[$box yMax] <= $my0 || [$box yMin] >= $my1} {
        continue
      }
      if {($side eq "west" && [$box xMax] <= $mx0 && [$box xMax] >= $mx0 - $reach)
          || ($side eq "east" && [$box xMin] >= $mx1 && [$box xMin] <= $mx1 + $reach)} {
        if {$column eq ""} {
          set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $column cx0 cy0 cx1 cy1
          set column [list [expr {min($cx0, [$box xMin])}] [expr {min($cy0, [$box yMin])}] \
            [expr {max($cx1, [$box xMax])}] [expr {max($cy1, [$box yMax])}]]
        }
      }
    }
    if {$column ne ""} {
      lappend keep_outs $column
    }
  }
}

# Block the pin-access strips, 1.5 um of core along every edge that carries signal pins
set strip [ord::microns_to_dbu 1.5]
set die [$block getDieArea]
set pin_edges [dict create]
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { dict set pin_edges west 1 }
    if {[$box xMax] >= [$die xMax]} { dict set pin_edges east 1 }
    if {[$box yMin] <= [$die yMin]} { dict set pin_edges south 1 }
    if {[$box yMax] >= [$die yMax]} { dict set pin_edges north 1 }
  }
}
foreach edge [dict keys $pin_edges] {
  switch $edge {
    west { lappend keep_outs [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]] }
    east { lappend keep_outs [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]] }
    south { lappend keep_outs [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] }
    north { lappend keep_outs [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]] }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Spare keep-outs: [llength $keep_outs] boxes, pin edges [lsort [dict keys $pin_edges]]"

# Record the busy spans of each row: keep-outs and fixed cells such as taps
set busy [dict create]
proc spare_mark_busy {x0 y0 x1 y1} {
  global busy row_bottoms rows row_height
  foreach bottom $row_bottoms {
    if {$bottom >= $y1} {
      break
    }
    if {$bottom + $row_height <= $y0} {
      continue
    }
    dict lappend busy $bottom [list $x0 $x1]
  }
}
foreach box $keep_outs {
  spare_mark_busy {*}$box
}
foreach inst [$block getInsts] {
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  spare_mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the free spans of a row of at least a width, on the site grid of each row piece
# Macros cut the rows, so one height can hold several pieces. Spans are kept until a group
# takes sites in the row.
set free_spans [dict create]
proc spare_free_spans {bottom width} {
  global busy rows site_width free_spans
  if {[dict exists $free_spans $bottom]} {
    return [dict get $free_spans $bottom]
  }
  set taken {}
  if {[dict exists $busy $bottom]} {
    set taken [lsort -integer -index 0 [dict get $busy $bottom]]
  }
  set spans {}
  foreach piece [dict get $rows $bottom] {
    lassign $piece row_x0 row_x1
    set x $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      set end [expr {min($x0, $row_x1)}]
      if {$end - $x >= $width} {
        lappend spans [list $x $end $row_x0]
      }
      set start [expr {$row_x0 + int(ceil(($x1 - $row_x0) / double($site_width))) * $site_width}]
      set x [expr {max($x, $start)}]
      if {$x >= $row_x1} {
        break
      }
    }
  }
  dict set free_spans $bottom $spans
  return $spans
}

# Place a group on the two free rows nearest a grid point, with both rows free over its width
# Row pairs are searched outwards from the point. Of two sites at the same distance, the one in
# the lower row pair, then the one further west, is taken.
proc spare_site {centre_x centre_y width} {
  global row_bottoms site_width row_height
  set pairs {}
  for {set index 0} {$index < [llength $row_bottoms] - 1} {incr index} {
    set lower [lindex $row_bottoms $index]
    set upper [lindex $row_bottoms [expr {$index + 1}]]
    if {$upper == $lower + $row_height} {
      lappend pairs [list [expr {abs($upper - $centre_y)}] $index $lower $upper]
    }
  }
  set best ""
  foreach pair [lsort -real -index 0 [lsort -integer -index 1 $pairs]] {
    lassign $pair dy index lower upper
    if {$best ne "" && $dy > [lindex $best 0]} {
      break
    }
    foreach span_lower [spare_free_spans $lower $width] {
      foreach span_upper [spare_free_spans $upper $width] {
        set x0 [expr {max([lindex $span_lower 0], [lindex $span_upper 0])}]
        set x1 [expr {min([lindex $span_lower 1], [lindex $span_upper 1])}]
        if {$x1 - $x0 < $width} {
          continue
        }
        set row_x0 [lindex $span_lower 2]
        set x [expr {$centre_x - $width / 2}]
        set x [expr {$row_x0 + int(round(($x - $row_x0) / double($site_width))) * $site_width}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {abs($x + $width / 2 - $centre_x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]
            || ($distance == [lindex $best 0] && $index < [lindex $best 4])} {
          set best [list $distance $x $lower $upper $index]
        }
      }
    }
  }
  return [lrange $best 0 3]
}

# Create the groups on the grid
set width 0
foreach row $spare_rows {
  set row_width 0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 2]_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spare master [lindex $cell 2]_ASAP7_75t_$spare_flavour is not in the libraries"
    }
    incr row_width [$master getWidth]
  }
  set width [expr {max($width, $row_width)}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_grid_rows)}]
set untouched {}
set untouched_nets {}
set report [open $report_dir/spare_groups.txt w]
puts $report "# column row grid_x grid_y x y moved_um"
set created 0
set moved 0
for {set row_index 0} {$row_index < $spare_grid_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
    set site [spare_site $grid_x $grid_y $width]
    if {$site eq ""} {
      error "no free sites for spare group $column $row_index"
    }
    lassign $site distance x lower upper
    set prefix spare_${column}_${row_index}
    set tie_nets [dict create \
      L [odb::dbNet_create $block ${prefix}_tielo] \
      H [odb::dbNet_create $block ${prefix}_tiehi]]

    # Place each row of the group and tie its inputs
    foreach cells $spare_rows bottom [list $lower $upper] {
      set cell_x $x
      foreach cell $cells {
        lassign $cell kind index master_name ties
        set master [$db findMaster ${master_name}_ASAP7_75t_$spare_flavour]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
        $inst setOrient [dict get $row_orients $bottom]
        $inst setLocation $cell_x $bottom
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        dict for {pin tie} $ties {
          [$inst findITerm $pin] connect [dict get $tie_nets $tie]
        }
        switch $kind {
          tielo { [$inst findITerm L] connect [dict get $tie_nets L] }
          tiehi { [$inst findITerm H] connect [dict get $tie_nets H] }
          flop {
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $core_clock
          }
        }
        if {$kind ne "flop"} {
          lappend untouched $inst
        }
        incr created
      }
    }
    lappend untouched_nets {*}[dict values $tie_nets]
    spare_mark_busy $x $lower [expr {$x + $width}] [expr {$upper + $row_height}]
    dict unset free_spans $lower
    dict unset free_spans $upper
    set shift [expr {[ord::dbu_to_microns [expr {round($distance)}]]}]
    if {$shift > 1.0} {
      incr moved
    }
    puts $report [format "%d %d %.3f %.3f %.3f %.3f %.2f" $column $row_index \
      [ord::dbu_to_microns [expr {round($grid_x)}]] [ord::dbu_to_microns [expr {round($grid_y)}]] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $lower] $shift]
  }
}
close $report

# Connect the supplies before the gates and ties are made dont_touch
# global_connect skips dont_touch cells (ODB-0383), which would leave their supply pins open.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $untouched_nets {
  $net setDoNotTouch 1
}
puts "Spare cells: $created in [expr {$spare_columns * $spare_grid_rows}] groups, $moved groups moved off their grid points by more than 1 um"
