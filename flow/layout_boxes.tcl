# Instance boxes for the layout picture

# Write one "kind x0 y0 x1 y1" line in database units for the die, each placed cell and each
# spare group, the group's box holding its cells
proc write_layout_boxes {block path} {
  set handle [open $path w]
  set die [$block getDieArea]
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
      set kind spare
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] left bottom right top
        dict set groups $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[$master getType] ne "CORE"} {
      set kind tap
    } elseif {[$master isSequential]} {
      set kind flop
    } else {
      set kind logic
    }
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach box [dict values $groups] {
    puts $handle "group $box"
  }
  close $handle
  puts "Wrote [dict size $groups] spare groups and the cells to $path"
}
