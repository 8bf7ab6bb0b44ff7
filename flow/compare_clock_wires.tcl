# Clock wire comparison
source [file dirname [info script]]/wires.tcl
set trim_file $::env(TRIM_DB)
set check_file $::env(CHECK_DB)

# Read both databases
puts "Reading the trim database $trim_file"
read_db $trim_file
set trim_block [ord::get_db_block]
puts "Reading the checked database $check_file"
set checked [odb::dbDatabase_create]
odb::read_db $checked $check_file
set check_block [[$checked getChip] getBlock]

# Compare the shapes of every clock net
set compared 0
set changed {}
set missing {}
foreach net [$trim_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr compared
  set other [$check_block findNet [$net getName]]
  if {$other eq "NULL" || [$other getSigType] ne "CLOCK"} {
    lappend missing [$net getName]
    continue
  }
  set shapes [wire_shapes $net]
  set other_shapes [wire_shapes $other]
  if {$shapes ne $other_shapes} {
    set lost [llength [lmap shape $shapes { if {$shape in $other_shapes} continue; set shape }]]
    set added [llength [lmap shape $other_shapes { if {$shape in $shapes} continue; set shape }]]
    lappend changed [list [$net getName] [llength $shapes] $lost $added]
  }
}

# Report the changed and missing nets
foreach entry [lrange $changed 0 19] {
  lassign $entry name count lost added
  puts "Changed: $name, $lost of its $count shapes gone, $added new"
}
foreach name [lrange $missing 0 19] {
  puts "Missing: $name"
}
puts "Clock nets compared: $compared, changed: [llength $changed], missing: [llength $missing]"
if {$compared == 0} {
  puts "FAIL the trim database holds no clock net"
  exit 1
}
if {[llength $changed] > 0 || [llength $missing] > 0} {
  puts "FAIL clock wires differ from the trim database"
  exit 1
}
puts "PASS every clock net keeps its wires"
