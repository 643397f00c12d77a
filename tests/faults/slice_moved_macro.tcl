# Deliberate test bug: moves one register file of the final slice a strap step west, so the
# comparison with the base floorplan must fail. Run by make final-check-floorplan-fault.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - round(2.16 * $dbu)}] $y
    puts "moved [$inst getName] 2.16 um west"
    break
  }
}
write_db $::env(BAD_DB)
