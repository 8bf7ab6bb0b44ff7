# Placement
source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_1_global_place.odb
set block [ord::get_db_block]
set spares_before [spare_state]
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep SLVT for timing repair. Scan flops stay at x2 or below, which still fits a fixed slice
# register's column pitch.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFHx3* SDFHx4*}
set_dont_use [concat $dont_use *_SL]

# Buffer ports and repair slew, capacitance and fanout
# Cap the fanout for repair only, so that scan_en, the resets and the gate enables get trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_design
step_done "Design repair"

# Repair setup at both corners, SLVT allowed
# Work on the worst fifth of the failing endpoints only, which keeps the run near ten minutes
# at 100,000 cells.
unset_dont_use *_SL
set_dont_use $dont_use
# Repair 15 ps past zero, since legalization moved cells by up to 10 um and cost 10 ps
# in the run place-04.
repair_timing -setup -setup_margin 15 -repair_tns 20 -max_utilization 75
step_done "Timing repair"

# Legalize
detailed_placement
optimize_mirroring
step_done "Detailed placement"

# Repair what legalization lost, and legalize the changed cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 75
detailed_placement
check_placement -verbose
step_done "Repair after legalization"

# Report timing at SS
estimate_parasitics -placement
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
puts [format "SS setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/5_place_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/5_place_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.txt

# Report cells, SLVT share and utilization of cells, taps and macros
set cells 0
set slvt 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization_pct [expr {100.0 * $placed_area / $core_area}]
set summary [open $report_dir/5_place_summary.txt w]
puts $summary [format "ss_setup_wns_ps %.1f" $wns]
puts $summary [format "ss_setup_tns_ps %.1f" $tns]
puts $summary "placed_cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.2f" $utilization_pct]
close $summary
puts [format "Placed %d cells, %d SLVT (%.1f%%), utilization %.2f%%" $cells $slvt [expr {100.0 * $slvt / $cells}] $utilization_pct]
report_design_area

# Connect the supplies of new buffers and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

spare_verify $spares_before "placement"
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# Write instance boxes for the layout picture
source [file dirname [info script]]/layout_boxes.tcl
write_layout_boxes $block $build_dir/5_place.boxes
