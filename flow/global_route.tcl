# Global routing and fill
source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the lower layers for global routing. M2 carries the cells' pin access and the rails'
# vias, so it gets the largest share held back, which keeps detailed routing short.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally, and stop on any overflow. Pin access is left to the detailed router, which
# computes it again in any case (13 minutes at this size).
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose
step_done "Global routing"

# Report timing on the global routes
estimate_parasitics -global_routing
set wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
puts [format "Global routes: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $wns $hold_wns]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/7_grt_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/7_grt_hold_endpoints.txt

# Repair antennas; the kit's technology LEF has no antenna rules, so this finds nothing today
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/7_grt_antennas.txt

# Fill every row before detailed routing. The decap cells hold M1 shapes of their own, which
# the router then avoids instead of meeting them afterwards. Each gap takes fill of its
# neighbours' Vt, so every flavour is listed.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect
step_done "Fill"
write_db $build_dir/7_1_global_route.odb

