# Detailed routing
source [file dirname [info script]]/setup.tcl
read_db $build_dir/7_1_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
step_done "Detailed routing"

# Check antennas and opens
check_antennas -report_file $report_dir/7_route_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
report_design_area

write_db $build_dir/7_route.odb
