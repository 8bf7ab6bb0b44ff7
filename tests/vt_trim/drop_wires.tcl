# Bad input for the Vt trim: the ECO database with the routed wires taken off every signal net of
# the cells that the trim swapped in the good run, found by comparing its database with the ECO's
set eco_db $::env(ECO_DB)
set trim_db $::env(TRIM_DB)
set bad_db $::env(BAD_DB)
set trimmed [odb::dbDatabase_create]
odb::read_db $trimmed $trim_db
set trimmed_block [[$trimmed getChip] getBlock]
read_db $eco_db
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  set other [$trimmed_block findInst [$inst getName]]
  if {$other eq "NULL" || [[$other getMaster] getName] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "[$inst getName]: wire of [$net getName] removed"
      incr dropped
    }
  }
}
if {$dropped == 0} {
  error "the trimmed database swaps no cell of the ECO's, so no bad input was made"
}
write_db $bad_db
puts "Wrote $bad_db with $dropped wires removed"
