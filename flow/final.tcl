# Final database
source [file dirname [info script]]/setup.tcl
set routed_db $build_dir/7_3_vt_trim.odb
if {[info exists ::env(ROUTED_DB)]} {
  set routed_db $::env(ROUTED_DB)
}
read_db $routed_db
set block [ord::get_db_block]

# Check placement and supplies
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Write instance boxes for the layout picture
source [file dirname [info script]]/layout_boxes.tcl
write_layout_boxes $block $build_dir/final.boxes
