# Outline, pins and macro places of a base database, written as Tcl for a later floorplan

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(BASE_FLOORPLAN) w]
puts $channel "# Floorplan of [file normalize $::env(BASE_DB)], written by flow/common/base_floorplan.tcl"

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $channel "set base_die [list [microns [$block getDieArea]]]"
puts $channel "set base_core [list [microns [$block getCoreArea]]]"

# Blocks and macros, by instance name
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend places [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
puts $channel "set base_places [list [lsort -index 0 $places]]"

# Signal pins: layer and the centre of the shape on it. Supply pins follow the grid.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] x0 y0 x1 y1
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
}
puts $channel "set base_pins [list [lsort -index 0 $pins]]"
close $channel
puts "[llength $places] placed blocks and [llength $pins] pin shapes written to $::env(BASE_FLOORPLAN)"
