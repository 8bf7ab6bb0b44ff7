# Setup trim by Vt swaps on the routed database
source [file dirname [info script]]/setup.tcl
read_db $build_dir/7_2_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
read_spef -corner slow $build_dir/7_2_eco.spef
read_spef -corner fast $build_dir/7_2_eco.spef

# Report setup at SS and hold at FF
proc report_slack {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set slow_hold_wns [sta::worst_slack -min -corner slow]
  puts [format "%s: SS setup WNS %.2f ps, TNS %.2f ps; FF hold WNS %.2f ps; SS hold WNS %.2f ps" \
    $stage $wns $tns $hold_wns $slow_hold_wns]
  return [list $wns $tns $hold_wns $slow_hold_wns]
}
set before [report_slack "Routed ECO"]

# Swap Vt on the worst setup paths
# The reroute at the end of the ECO moves every wire, and it took up to 10.5 ps from the paths
# that the ECO's setup repair had left at its 5 ps margin. A Vt swap keeps the cell's footprint
# and pins, so it needs no routing, and the routed parasitics stay exact.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The global router must be open for cell swaps, or its callback crashes.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -verbose
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    error "Vt trim added [$inst getName]"
  }
  set master [[$inst getMaster] getName]
  set old [dict get $masters_before [$inst getName]]
  if {$master ne $old} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} kind
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_kind
    if {$kind ne $old_kind} {
      error "Vt trim resized [$inst getName] from $old to $master"
    }
    puts "[$inst getName]: $old to $master"
    incr swapped
  }
}
set after [report_slack "After Vt swaps"]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_3_vt_trim_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_3_vt_trim_hold_endpoints.txt

# Keep the ECO's database where hold got worse
if {[lindex $after 2] < min([lindex $before 2], 0.0)} {
  error "Vt swaps took FF hold from [lindex $before 2] ps to [lindex $after 2] ps"
}

# Apply the swaps to a fresh copy of the ECO's database
# A swap in this session drops the routed wires of the cell's nets (rebuild-03 lost two), so the
# new masters go onto a copy that no tool is attached to, and every net keeps its wire.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/7_2_eco.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $masters_before [$inst getName]]} {
    continue
  }
  set copy [$routed_block findInst [$inst getName]]
  $copy swapMaster [$routed findMaster $master]
  foreach iterm [$copy getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      error "[$net getName] lost its wire in the swap of [$inst getName]"
    }
  }
}
odb::write_db $routed $build_dir/7_3_vt_trim.odb

set summary [open $report_dir/7_3_vt_trim_summary.txt w]
foreach label {before after} {
  lassign [set $label] wns tns hold_wns slow_hold_wns
  puts $summary [format "%s_ss_setup_wns_ps %.2f" $label $wns]
  puts $summary [format "%s_ss_setup_tns_ps %.2f" $label $tns]
  puts $summary [format "%s_ff_hold_wns_ps %.2f" $label $hold_wns]
  puts $summary [format "%s_ss_hold_wns_ps %.2f" $label $slow_hold_wns]
}
puts $summary "vt_swaps $swapped"
close $summary
