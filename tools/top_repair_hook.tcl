# Repair settings of the router's own for the top's stages behind placement
# Hold repair keeps nothing in hand at ends that already meet the margin. The padding that it
# adds otherwise took about 4,000 cells at the top, and the ECO on extracted wires mends what
# routing moves.
set ::hold_repair_options {-hold_missed_only}
set_signoff_parts -noise_cures 0
