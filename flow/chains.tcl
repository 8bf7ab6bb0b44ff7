# Scan chain stitching

# Find the clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort flops into the two clock domains
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list $inst [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  switch $source {
    core_clk { lappend core_flops $entry }
    cfg_clk { lappend cfg_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $cfg_flops] on cfg_clk"

# Order flops in 5 um columns, snaking up and down
proc snake_order {flops} {
  set ordered {}
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / 5.0)}] $flop
  }
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$up} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set up [expr {!$up}]
  }
  return $ordered
}

# Split the core flops into eight chains along the strip
set core_flops [lsort -real -index 1 $core_flops]
set core_chains 8
set chain_lists {}
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_lists [snake_order [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chain_lists [snake_order $cfg_flops]

# Move a synchronizer's first stage off the end of its chain
# A first stage may go metastable, and the chain's last flop drives scan_out without a stage behind it.
set chain_lists [lmap flops $chain_lists {
  set last [lindex $flops end]
  if {[string match *first_stage* [[lindex $last 0] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }
  set flops
}]

# Keep spare flops off both ends of each chain
# The end flops are port registers, held close to the clock mean, while an ungated spare flop
# can arrive up to 60 ps early.
proc spare_flop {entry} {
  return [string match spare_* [[lindex $entry 0] getName]]
}
set chain_lists [lmap flops $chain_lists {
  if {[spare_flop [lindex $flops 0]]} {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {![spare_flop [lindex $flops $index]]} {
        set flops [concat [list [lindex $flops $index]] [lreplace $flops $index $index]]
        break
      }
    }
  }
  if {[spare_flop [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index > 0} {incr index -1} {
      set entry [lindex $flops $index]
      if {![spare_flop $entry] && ![string match *first_stage* [[lindex $entry 0] getName]]} {
        set flops [concat [lreplace $flops $index $index] [list $entry]]
        break
      }
    }
  }
  set flops
}]

# Stitch each chain from scan_in to scan_out
# The RTL ties scan_out low, so each output leaves its tie net first.
set chain 0
set report [open $report_dir/scan_chains.txt w]
foreach flops $chain_lists {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    puts $report "$chain [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $output connect $net
  puts "Chain $chain: [llength $flops] flops"
  incr chain
}
close $report
