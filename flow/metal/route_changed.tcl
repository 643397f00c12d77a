# Routing of a metal-only change in a scratch session read from DEF: the changed nets lose their
# wires (the patched DEF holds the design so), every other routed net becomes special with its
# segments and vias as special wires, and the router then routes the changed nets alone, within
# the flow's signal layers and with no repair of any kind. flow/metal/splice.py joins the two DEFs.

proc route_changed_nets {changed results_dir reports_dir} {
  set block [ord::get_db_block]
  set changed [lsort -unique $changed]
  set names [open $results_dir/changed_nets.txt w]
  foreach net $changed {
    puts $names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $names
  write_def $results_dir/patched.def

  # Held nets
  set shape [odb::dbShape]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || $net in $changed} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }

  lassign [split $::signal_layers -] bottom_layer top_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports_dir/change.drc.rpt -verbose 1
  write_def $results_dir/scratch.def
  return "$held made special"
}
