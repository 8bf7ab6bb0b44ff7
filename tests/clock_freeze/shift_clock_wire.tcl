# Bad input for the clock wire comparison: the trim database with the wire of one clock net moved
# one M2 pitch east, which keeps its length, layers and vias
set trim_file $::env(TRIM_DB)
set bad_file $::env(BAD_DB)
read_db $trim_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shift [expr {[[$tech findLayer M2] getPitchX]}]
if {$shift <= 0} {
  set shift [[$tech findLayer M2] getPitch]
}

# Pick the first routed clock net by name
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    lappend names [$net getName]
  }
}
if {[llength $names] == 0} {
  error "the trim database $trim_file holds no routed clock net"
}
set net [$block findNet [lindex [lsort $names] 0]]

# Encode its wire again with every point moved
set old [$net getWire]
set new [odb::dbWire_create $block]
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
$decoder begin $old
$encoder begin $new
set junctions [dict create]
while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  if {$opcode == $::odb::dbWireDecoder_PATH} {
    $encoder newPath [$decoder getLayer] [$decoder getWireType]
  } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
    $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
  } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
    lassign [$decoder getPoint] x y
    dict set junctions [$decoder getJunctionId] [$encoder addPoint [expr {$x + $shift}] $y]
  } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
    lassign [$decoder getPoint_ext] x y extension
    dict set junctions [$decoder getJunctionId] [$encoder addPoint [expr {$x + $shift}] $y $extension]
  } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
    dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]]
  } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
    dict set junctions [$decoder getJunctionId] [$encoder addVia [$decoder getVia]]
  } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
    set id [$decoder getJunctionId]
    $encoder addRect [$old getData $id] [$old getData [expr {$id + 1}]] \
      [$old getData [expr {$id + 2}]] [$old getData [expr {$id + 3}]]
  } elseif {$opcode in [list $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RULE]} {
    error "[$net getName] has a short, virtual wire or rule, which this script does not move"
  }
}
$encoder end
$new attach $net
write_db $bad_file
puts "Wrote $bad_file with the wire of [$net getName] moved $shift database units east"
