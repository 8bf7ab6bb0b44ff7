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
set handle [open $build_dir/final.boxes w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
