# Picture of a placed level, for the run records

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells (by their M1 shapes), macros and pins, without the supply grid; a routed level shows
# its signal layers too (PICTURE_LAYERS). M9 shows the spare clusters' marks alone.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
foreach layer {M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}

# Spare clusters, each marked by an M9 obstruction 1 um wider than its cells all round, which
# only the picture's own copy of the design gets
set block [ord::get_db_block]
set margin [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> tag]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $tag]} {
    lassign [dict get $clusters $tag] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $tag $corners
}
set mark_layer [[ord::get_db_tech] findLayer M9]
dict for {tag corners} $clusters {
  lassign $corners x0 y0 x1 y1
  odb::dbObstruction_create $block $mark_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
