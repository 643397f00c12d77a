# Deliberate test bug: removes one spare cell and puts another spare's input on the design's clock, so the floorplan check must fail.
# Run by make check-floorplan-spare-fault, which expects the check to fail on the spares.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set removed [$block findInst spare_1_2_nor1]
set rewired [$block findInst spare_2_1_inv0]
if {$removed eq "NULL" || $rewired eq "NULL"} {
  error "the slice has no spare clusters 1_2 and 2_1"
}

# Spares and their tie nets are dont_touch, which the database enforces
foreach inst [list $removed $rewired] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

odb::dbInst_destroy $removed
set input [$rewired findITerm A]
$input disconnect
$input connect [[$block findBTerm clk_core] getNet]
write_db $::env(BAD_DB)
