# Drops the spare clusters of the south-west quarter from a copy of the database.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set lost 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {2 * $x < [$die xMin] + [$die xMax] && 2 * $y < [$die yMin] + [$die yMax]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr lost
  }
}
puts "spares_lost: $lost spare cells removed"
write_db $::env(SPARE_FAULT_DB)
