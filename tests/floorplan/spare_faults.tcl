# Spare plan faults for the floorplan check
source [file dirname [info script]]/../../flow/setup.tcl
set fault $::env(SPARE_FAULT)
puts "Reading $::env(GOOD_DB)"
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "$::env(GOOD_DB) holds no spare cells"
}

# Clear dont_touch on the spare cells and their nets while they are edited
set held {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held [list net [$net getName]]
    }
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [list inst [$inst getName]]
  }
}

# Find the next scan input or scan output that a net reaches, through buffers
proc scan_load {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set load [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$load ne ""} {
          return $load
        }
      }
    }
  }
  return ""
}

# Find the scan output at the end of a chain, from a net in it
proc chain_output {net} {
  for {set hops 0} {$hops < 100000} {incr hops} {
    set load [scan_load $net 0]
    if {$load eq ""} {
      error "net [$net getName] leads to no scan input or output"
    }
    if {[string match *dbBTerm* $load]} {
      return $load
    }
    set net [[[$load getInst] findITerm QN] getNet]
  }
  error "no scan output within $hops hops"
}

# Take a flop out of its chain, joining its neighbours
proc splice_out {flop} {
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  [$flop findITerm SI] disconnect
}

switch $fault {
  slice_column {
    # Move the group nearest the first slice flop column onto it
    set target ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
          [$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        if {$target eq "" || [$box xMin] < [lindex $target 0]} {
          set target [list [$box xMin] [$box yMin] [$inst getName]]
        }
      }
    }
    lassign $target target_x target_y
    set nearest ""
    foreach inst $spares {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group
        set nearest [list $distance $group $x $y]
      }
    }
    lassign $nearest distance group x y
    set site [ord::microns_to_dbu 0.054]
    set double_row [ord::microns_to_dbu 0.54]
    set shift_x [expr {$site * round(($target_x - $x) / double($site))}]
    set shift_y [expr {$double_row * round(($target_y - $y) / double($double_row))}]
    foreach inst $spares {
      if {[string match ${group}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus FIRM
      }
    }
    puts [format "Planted: moved %s by (%.3f, %.3f) um onto the slice flop column of %s" $group \
      [ord::dbu_to_microns $shift_x] [ord::dbu_to_microns $shift_y] [lindex $target 2]]
  }
  chain_end {
    # Move a spare flop to the end of its chain
    set flop [lindex [lsearch -inline -all -glob [lmap inst $spares { $inst getName }] spare_*_flop*] 0]
    set flop [$block findInst $flop]
    set output [chain_output [[$flop findITerm QN] getNet]]
    splice_out $flop
    set last [$output getNet]
    [$flop findITerm SI] connect $last
    $output disconnect
    $output connect [[$flop findITerm QN] getNet]
    puts "Planted: [$flop getName] stitched last, in front of [$output getName]"
  }
  gate_output {
    # Drive a spare inverter's input from another spare inverter
    set driver [lindex [lsearch -inline -all -glob [lmap inst $spares { $inst getName }] spare_*_inv0] 0]
    regsub {inv0$} $driver drv0 load
    set net [odb::dbNet_create $block spare_fault_net]
    [[$block findInst $driver] findITerm Y] connect $net
    [[$block findInst $load] findITerm A] disconnect
    [[$block findInst $load] findITerm A] connect $net
    puts "Planted: $driver drives $load"
  }
  no_spares {
    # Remove every spare cell, joining the chains around the spare flops
    set outputs {}
    foreach inst $spares {
      if {[$inst findITerm SI] ne "NULL"} {
        splice_out $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set outputs [[$iterm getNet] getName] 1
        }
      }
    }
    foreach inst $spares {
      odb::dbInst_destroy $inst
    }
    foreach name [dict keys $outputs] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    puts "Planted: removed [llength $spares] spare cells"
  }
  default {
    error "unknown fault $fault"
  }
}

# Set dont_touch again where it was
foreach entry $held {
  lassign $entry kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
  }
}

write_db $::env(BAD_DB)
puts "Wrote $::env(BAD_DB)"
