# Global placement
source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_slices.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep SLVT for timing repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# Remove the synthesis buffers, keeping those on ports
# Timing-driven placement buffers every net again from its placement. With ABC's buffers left in,
# its first pass spent over 20 minutes updating parasitics while it took them out one by one.
# Buffers on ports stay, because removing the one behind a tied scan output merges the tie net
# into the port net, and the chain stitched onto that net then has two drivers.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
remove_buffers
foreach net $port_nets {
  $net setDoNotTouch 0
}

# Place globally
global_placement -timing_driven -density 0.62
step_done "Global placement"

# Place the spare groups, whose flops join the chains
source [file dirname [info script]]/spares.tcl
step_done "Spare cells"

# Stitch the scan chains by location
source [file dirname [info script]]/chains.tcl
step_done "Scan stitching"

# Connect the supplies of the buffers that placement added
global_connect

write_db $build_dir/5_1_global_place.odb
