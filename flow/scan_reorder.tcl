# Scan chain order by clock leaf

namespace eval scan_reorder {
  variable chain_count 9
  variable core_chains 8
}

# Return a net's driver pin, empty for a port net
proc scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return a net's input pins
proc scan_reorder::loads {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue } { set iterm } }]
}

proc scan_reorder::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_reorder::is_hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

proc scan_reorder::microns {value} {
  return [ord::dbu_to_microns $value]
}

# Return the centre of an instance or port in database units
proc scan_reorder::centre {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Return the clock port, nearest clock gate and leaf above a flop's clock net
# The leaf is the gate or buffer that drives the clock pin. Ungated flops get an empty gate.
proc scan_reorder::clock_path {net} {
  set gate ""
  set leaf ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$leaf eq ""} {
        set leaf [$bterm getName]
      }
      return [list [$bterm getName] $gate $leaf]
    }
    set pin [driver $net]
    if {$pin eq ""} {
      break
    }
    set cell [$pin getInst]
    if {$leaf eq ""} {
      set leaf [$cell getName]
    }
    set input [$cell findITerm CLK]
    if {$input ne "NULL"} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
    } else {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gate $leaf]
}

# Find the scan inputs and scan output behind a net, through buffers
proc scan_reorder::chain_loads {net chain} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found $bterm
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output $chain]
      }
    }
  }
  return $found
}

# Trace the chains from scan_in to scan_out
proc scan_reorder::trace_chains {block} {
  variable chain_count
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set complete 0
    while {$net ne "NULL" && [llength $flops] < 100000} {
      set found [chain_loads $net $chain]
      if {[llength $found] != 1} {
        error "chain $chain reaches [llength $found] scan inputs or outputs from net [$net getName] after [llength $flops] flops"
      }
      set load [lindex $found 0]
      if {[string match *dbBTerm* $load]} {
        set complete 1
        break
      }
      set inst [$load getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$complete} {
      error "chain $chain stops after [llength $flops] flops"
    }
    lappend chains $flops
  }
  return $chains
}

# List the faults of a set of chains
proc scan_reorder::chain_misses {block chains} {
  variable core_chains
  variable port
  set misses {}
  set seen [dict create]
  set chain 0
  foreach flops $chains {
    set expected [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
    set wrong 0
    foreach inst $flops {
      dict incr seen $inst
      if {$port($inst) ne $expected} {
        incr wrong
      }
    }
    if {$wrong > 0} {
      lappend misses "chain $chain has $wrong flops off $expected"
    }
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
      lappend misses "chain $chain ends on [[lindex $flops end] getName]"
    }
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
      if {[string match spare_* [$end getName]]} {
        lappend misses "chain $chain has the spare flop [$end getName] at an end"
      }
    }
    incr chain
  }
  set off 0
  set twice 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $seen $inst]} {
      if {$off < 3} {
        lappend misses "[$inst getName] is on no chain"
      }
      incr off
    } elseif {[dict get $seen $inst] > 1} {
      incr twice
    }
  }
  if {$off > 0} {
    lappend misses "$off scan flops on no chain"
  }
  if {$twice > 0} {
    lappend misses "$twice scan flops on more than one chain"
  }
  return $misses
}

# Read the clock leaf, gate and centre of every scan flop
proc scan_reorder::read_flops {block} {
  variable port
  variable gate
  variable leaf
  variable point
  array unset port
  array unset gate
  array unset leaf
  array unset point
  set paths [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $paths $net]} {
      dict set paths $net [clock_path $net]
    }
    lassign [dict get $paths $net] port($inst) gate($inst) leaf($inst)
    set point($inst) [centre $inst]
  }
  return [dict size $paths]
}

# Measure a chain, port hops included in its wire
proc scan_reorder::chain_figures {flops head tail} {
  variable gate
  variable leaf
  variable point
  set length [distance $head $point([lindex $flops 0])]
  set length [expr {$length + [distance $point([lindex $flops end]) $tail]}]
  set leaf_crossings 0
  set gate_crossings 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set length [expr {$length + [distance $point($previous) $point($inst)]}]
      incr leaf_crossings [expr {$leaf($previous) ne $leaf($inst)}]
      incr gate_crossings [expr {$gate($previous) ne $gate($inst)}]
    }
    set previous $inst
  }
  return [list $length $leaf_crossings $gate_crossings]
}

# Print the chain figures
proc scan_reorder::report_figures {title chains heads tails} {
  puts "$title: chain, flops, wire um, hops across leaves, hops across gates"
  set totals {0 0 0 0}
  set chain 0
  foreach flops $chains {
    lassign [chain_figures $flops [lindex $heads $chain] [lindex $tails $chain]] length leaves gates
    puts [format "  %d %5d %9.1f %5d %5d" $chain [llength $flops] [microns $length] $leaves $gates]
    set totals [lmap total $totals value [list [llength $flops] $length $leaves $gates] { expr {$total + $value} }]
    incr chain
  }
  lassign $totals flops length leaves gates
  puts [format "  all %d flops, %.1f um, %d hops across leaves, %d across gates" $flops [microns $length] $leaves $gates]
  return $totals
}

# Take out a hold cell
proc scan_reorder::bypass {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Find the net that feeds a chain's first flop
# The port buffer and the repeaters behind scan_in stay, and hold cells among them go.
proc scan_reorder::head_net {block chain} {
  variable removed_hold_cells
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set pins [loads $net]
    if {[llength $pins] != 1 || [[[lindex $pins 0] getMTerm] getName] ne "A"} {
      return $net
    }
    set cell [[lindex $pins 0] getInst]
    if {![is_buffer $cell]} {
      return $net
    }
    if {[is_hold_cell $cell]} {
      bypass $cell
      incr removed_hold_cells
    } else {
      set net [[$cell findITerm Y] getNet]
    }
  }
}

# Find the pin that a chain's last flop drives
# This is the input of the first buffer in the run that serves scan_out alone, or the port.
proc scan_reorder::tail_pin {block chain} {
  variable removed_hold_cells
  set anchor [$block findBTerm "scan_out\[$chain\]"]
  set net [$anchor getNet]
  while {1} {
    set pin [driver $net]
    if {$pin eq "" || [llength [loads $net]] + [llength [$net getBTerms]] != 1} {
      return $anchor
    }
    set cell [$pin getInst]
    if {![is_buffer $cell]} {
      return $anchor
    }
    set input [[$cell findITerm A] getNet]
    if {[is_hold_cell $cell] && [llength [$net getBTerms]] == 0} {
      bypass $cell
      incr removed_hold_cells
    } else {
      set anchor [$cell findITerm A]
    }
    set net $input
  }
}

# Remove unloaded buffers upwards from a net
proc scan_reorder::prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set pin [driver $net]
    if {$pin eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set cell [$pin getInst]
    if {![is_buffer $cell]} {
      break
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Plan core chain lengths within one flop
# Of the lengths within one flop of each other, those that move the fewest flops across the
# borders between neighbouring chains are taken.
proc scan_reorder::target_lengths {lengths} {
  set count [llength $lengths]
  set total [tcl::mathop::+ {*}$lengths]
  set base [expr {$total / $count}]
  set current 0
  set planned 0
  set targets {}
  for {set chain 0} {$chain < $count} {incr chain} {
    incr current [lindex $lengths $chain]
    set best ""
    foreach length [list $base [expr {$base + 1}]] {
      set rest [expr {$total - $planned - $length}]
      set left [expr {$count - $chain - 1}]
      if {$rest < $left * $base || $rest > $left * ($base + 1)} {
        continue
      }
      set miss [expr {abs($current - $planned - $length)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $length $miss]
      }
    }
    lappend targets [lindex $best 0]
    incr planned [lindex $best 0]
  }
  return $targets
}

# Move flops to a neighbouring chain
# The flops nearest the border go first. A flop whose leaf already has flops in the receiving
# chain counts as 10 um nearer, so that a move splits no leaf that was whole.
proc scan_reorder::move_flops {from to count} {
  variable leaf
  variable point
  set giver_x [lmap inst $from { lindex $point($inst) 0 }]
  set taker_x [lmap inst $to { lindex $point($inst) 0 }]
  if {[tcl::mathfunc::min {*}$taker_x] > [tcl::mathfunc::min {*}$giver_x]} {
    set border [expr {([tcl::mathfunc::max {*}$giver_x] + [tcl::mathfunc::min {*}$taker_x]) / 2.0}]
  } else {
    set border [expr {([tcl::mathfunc::min {*}$giver_x] + [tcl::mathfunc::max {*}$taker_x]) / 2.0}]
  }
  set taker_leaves [dict create]
  foreach inst $to {
    dict set taker_leaves $leaf($inst) 1
  }
  set advantage [ord::microns_to_dbu 10.0]
  set ranked [lsort -real -index 1 [lmap inst $from {
    set key [expr {abs([lindex $point($inst) 0] - $border)}]
    if {[dict exists $taker_leaves $leaf($inst)]} {
      set key [expr {$key - $advantage}]
    }
    list $inst $key
  }]]
  set moved [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]
  set kept [lmap entry [lrange $ranked $count end] { lindex $entry 0 }]
  return [list $kept [concat $to $moved] $moved]
}

# Order a chain's leaves in a snake
# The snake runs in columns or in rows. Every band count from 1 to 8 and both directions are
# tried on the leaf centres, and the shortest path from the chain's head to its tail is kept.
proc scan_reorder::snake_leaves {centres head tail} {
  set xs [lmap {name centre} $centres { lindex $centre 0 }]
  set ys [lmap {name centre} $centres { lindex $centre 1 }]
  set low [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
  set high [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set best ""
  foreach axis {0 1} {
    set across [expr {1 - $axis}]
    set span [expr {[lindex $high $axis] - [lindex $low $axis] + 1}]
    for {set bands 1} {$bands <= 8} {incr bands} {
      foreach backwards {0 1} {
        foreach first_down {0 1} {
          set members [dict create]
          foreach {name centre} $centres {
            set band [expr {int(([lindex $centre $axis] - [lindex $low $axis]) * $bands / double($span))}]
            if {$backwards} {
              set band [expr {$bands - 1 - $band}]
            }
            dict lappend members $band [list $name [lindex $centre $across]]
          }
          set order {}
          set down $first_down
          for {set band 0} {$band < $bands} {incr band} {
            if {[dict exists $members $band]} {
              set sorted [lsort -real -index 1 [dict get $members $band]]
              if {$down} {
                set sorted [lreverse $sorted]
              }
              lappend order {*}[lmap entry $sorted { lindex $entry 0 }]
            }
            set down [expr {!$down}]
          }
          set length 0
          set previous $head
          foreach name $order {
            set centre [dict get $centres $name]
            set length [expr {$length + [distance $previous $centre]}]
            set previous $centre
          }
          set length [expr {$length + [distance $previous $tail]}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $order]
          }
        }
      }
    }
  }
  return [lindex $best 1]
}

# Shorten a path between fixed ends (2-opt)
proc scan_reorder::shorten_path {flops start end} {
  variable point
  set count [llength $flops]
  set points [concat [list $start] [lmap inst $flops { set point($inst) }] [list $end]]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          set flops [lreplace $flops $i [expr {$j - 1}] {*}[lreverse [lrange $flops $i [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $flops
}

# Order a chain's flops
# Each leaf's flops start at the nearest to where the previous leaf ended, follow by nearest
# neighbour, and the path is then shortened towards the next leaf's centre.
proc scan_reorder::order_chain {flops head tail} {
  variable leaf
  variable point
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups $leaf($inst) $inst
  }
  set centres [dict create]
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      incr x [lindex $point($inst) 0]
      incr y [lindex $point($inst) 1]
    }
    dict set centres $name [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  set current $head
  set leaves [snake_leaves $centres $head $tail]
  set position 0
  foreach name $leaves {
    incr position
    set next $tail
    if {$position < [llength $leaves]} {
      set next [dict get $centres [lindex $leaves $position]]
    }
    set start $current
    set path {}
    set left [dict get $groups $name]
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach inst $left {
        set gap [distance $current $point($inst)]
        if {$nearest_distance eq "" || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
        incr index
      }
      set inst [lindex $left $nearest]
      lappend path $inst
      set current $point($inst)
      set left [lreplace $left $nearest $nearest]
    }
    set path [shorten_path $path $start $next]
    lappend order {*}$path
    set current $point([lindex $path end])
  }

  # Keep a synchronizer's first stage off the end
  # The last flop drives scan_out with no stage behind it, and a first stage may go metastable.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} {
        set inst [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $inst]]
        puts "  moved [$inst getName] to the end, after a first stage"
        break
      }
    }
  }

  # Keep spare flops off both ends
  # The end flops are port registers, held close to the clock mean, and an ungated spare flop
  # can arrive up to 60 ps early.
  if {[string match spare_* [[lindex $order 0] getName]]} {
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {![string match spare_* [$inst getName]]} {
        set order [concat [list $inst] [lreplace $order $index $index]]
        puts "  moved [$inst getName] to the start, before a spare flop"
        break
      }
    }
  }
  if {[string match spare_* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index > 0} {incr index -1} {
      set inst [lindex $order $index]
      if {![string match spare_* [$inst getName]] && ![string match *first_stage* [$inst getName]]} {
        set order [concat [lreplace $order $index $index] [list $inst]]
        puts "  moved [$inst getName] to the end, after a spare flop"
        break
      }
    }
  }
  return $order
}

# Stitch chains between their head nets and tail pins
# The buffers that served the old hops alone are removed, hold cells included, since they were
# sized for other hops. Hold repair must follow.
proc scan_reorder::stitch {block chains heads tails} {
  variable chain_count
  # Disconnect every scan input and tail pin
  set protected [dict create]
  foreach net $heads {
    dict set protected $net 1
  }
  set removed 0
  foreach flops $chains {
    foreach inst $flops {
      set pin [$inst findITerm SI]
      set net [$pin getNet]
      $pin disconnect
      if {$net ne "NULL" && ![dict exists $protected $net]} {
        incr removed [prune $net]
      }
    }
  }
  foreach tail $tails {
    set net [$tail getNet]
    $tail disconnect
    if {$net ne "NULL"} {
      incr removed [prune $net]
    }
  }
  puts "Disconnected the scan inputs and outputs, removed $removed buffers that served the old hops alone"

  # Connect each flop to its predecessor
  set created 0
  set chain 0
  foreach flops $chains {
    set net [lindex $heads $chain]
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        $output connect $net
        incr created
      }
    }
    [lindex $tails $chain] connect $net
    incr chain
  }
  puts "Stitched $chain_count chains, $created nets created"
}

# Reorder and stitch every chain in its region
proc scan_reorder::run {block {report ""}} {
  variable core_chains
  variable chain_count
  variable removed_hold_cells
  variable point
  variable leaf
  set started [clock seconds]

  # Read the chains and check them
  set leaf_nets [read_flops $block]
  set chains [trace_chains $block]
  set misses [chain_misses $block $chains]
  if {[llength $misses] > 0} {
    error "input chains: [join $misses {; }]"
  }
  puts "Traced $chain_count chains, [array size point] scan flops on $leaf_nets clock nets: lengths [lmap flops $chains { llength $flops }]"

  # Find the ends at the ports, taking hold cells out of the port buffer runs
  set removed_hold_cells 0
  set heads {}
  set tails {}
  set head_points {}
  set tail_points {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [head_net $block $chain]
    set tail [tail_pin $block $chain]
    lappend heads $net
    lappend tails $tail
    set pin [driver $net]
    lappend head_points [centre [expr {$pin eq "" ? [lindex [$net getBTerms] 0] : [$pin getInst]}]]
    lappend tail_points [centre [expr {[string match *dbBTerm* $tail] ? $tail : [$tail getInst]}]]
  }
  puts "Port ends found, $removed_hold_cells hold cells taken out of port buffer runs"
  set before [report_figures "Before" $chains $head_points $tail_points]

  # Balance the core chains at their borders
  set lengths [lmap flops [lrange $chains 0 [expr {$core_chains - 1}]] { llength $flops }]
  set targets [target_lengths $lengths]
  set balanced [lrange $chains 0 [expr {$core_chains - 1}]]
  set flow 0
  for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
    set flow [expr {$flow + [lindex $lengths $chain] - [lindex $targets $chain]}]
    if {$flow == 0} {
      continue
    }
    set next [expr {$chain + 1}]
    if {$flow > 0} {
      lassign [move_flops [lindex $balanced $chain] [lindex $balanced $next] $flow] kept taken moved
      lset balanced $chain $kept
      lset balanced $next $taken
      puts "Moved [llength $moved] flops from chain $chain to chain $next: [lmap inst $moved { $inst getName }]"
    } else {
      lassign [move_flops [lindex $balanced $next] [lindex $balanced $chain] [expr {-$flow}]] kept taken moved
      lset balanced $next $kept
      lset balanced $chain $taken
      puts "Moved [llength $moved] flops from chain $next to chain $chain: [lmap inst $moved { $inst getName }]"
    }
  }
  lappend balanced {*}[lrange $chains $core_chains end]
  puts "Core chain lengths [lmap flops [lrange $balanced 0 [expr {$core_chains - 1}]] { llength $flops }], cfg_clk chain [llength [lindex $balanced end]]"

  # Count the leaves that the chain regions split
  set leaf_chains [dict create]
  set chain 0
  foreach flops $balanced {
    foreach inst $flops {
      dict set leaf_chains $leaf($inst) $chain 1
    }
    incr chain
  }
  set split 0
  dict for {name members} $leaf_chains {
    incr split [expr {[dict size $members] > 1}]
  }
  puts "$split of [dict size $leaf_chains] clock leaves have flops on more than one chain"

  # Order each chain
  set ordered {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ordered [order_chain [lindex $balanced $chain] [lindex $head_points $chain] [lindex $tail_points $chain]]
  }
  puts "Ordered the chains in [expr {[clock seconds] - $started}] s"

  # Stitch the chains in their new order
  stitch $block $ordered $heads $tails

  # Check the result
  set traced [trace_chains $block]
  set misses [chain_misses $block $traced]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $traced $chain] ne [lindex $ordered $chain]} {
      lappend misses "chain $chain does not trace in the planned order"
    }
    if {[lsort [lindex $traced $chain]] ne [lsort [lindex $balanced $chain]]} {
      lappend misses "chain $chain holds other flops than its region's"
    }
  }
  set core_lengths [lmap flops [lrange $traced 0 [expr {$core_chains - 1}]] { llength $flops }]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend misses "core chain lengths $core_lengths differ by more than one flop"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pin [driver $net]
    if {$pin ne "" && [is_buffer [$pin getInst]] && [llength [loads $net]] == 0} {
      lappend misses "buffer [[$pin getInst] getName] drives nothing"
    }
  }
  if {[llength $misses] > 0} {
    error "reordered chains: [join $misses {; }]"
  }
  puts "Checked the reordered chains: every scan flop on exactly one chain, in the planned order, on its own clock"
  set after [report_figures "After" $traced $head_points $tail_points]
  puts [format "Hop wire %.1f um to %.1f um, hops across leaves %d to %d, across gates %d to %d" \
    [microns [lindex $before 1]] [microns [lindex $after 1]] [lindex $before 2] [lindex $after 2] \
    [lindex $before 3] [lindex $after 3]]

  # Write the chain list
  if {$report ne ""} {
    set handle [open $report w]
    set chain 0
    foreach flops $traced {
      foreach inst $flops {
        puts $handle "$chain [$inst getName]"
      }
      incr chain
    }
    close $handle
    puts "Wrote $report"
  }
  puts "Scan reorder took [expr {[clock seconds] - $started}] s"
}

# Reorder a database on its own
# Sourced into a session that holds a database already, the script only defines its procs.
if {[info exists ::env(SCAN_REORDER_INPUT)] && [ord::get_db_block] eq "NULL"} {
  set input $::env(SCAN_REORDER_INPUT)
  set output $::env(SCAN_REORDER_OUTPUT)
  read_db $input
  puts "Read $input"
  if {[catch {scan_reorder::run [ord::get_db_block] [file rootname $output]_chains.txt} message]} {
    puts "FAIL scan reorder: $message"
    exit 1
  }
  file mkdir [file dirname $output]
  write_db $output
  puts "Wrote $output"
}
