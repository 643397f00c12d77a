# Deliberate test bug: moves a slice pin to the north edge and mirrors a register-file macro, so the floorplan check must fail.
# Run by make check-floorplan-fault, which expects the check to fail on pins and orientation.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pin [[$block findBTerm iss_valid] getBBox]
place_pin -pin_name iss_valid -layer M5 \
  -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
  -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}
write_db $::env(BAD_DB)
