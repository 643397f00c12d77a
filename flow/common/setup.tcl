# Libraries, design and timing for one stage of either level

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_CORES)

# Level settings
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
# A speed grade's own settings, after the level's (none for the base grade)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Corners: placement is judged at SS alone; the tree and later stages time SS and FF together,
# and each timing view is written from one corner. LVT and SLVT, as synthesis maps them.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
set corner_libraries {slow SS typical TT fast FF}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_libraries $corner]_nldm_*.lib*] {
        read_liberty {*}$corner_option $lib
      }
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$corner_option $lib
  }
}

# Design
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

# A constraint that matches nothing stops the flow. Behind a built tree the port budgets count
# from the registers' mean clock arrival, so the stages after it read the constraints again
# once the wires are estimated.
proc read_constraints {tree_built} {
  set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $object_queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [sdc_QUERY {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $objects
    }]
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  foreach query $object_queries {
    rename ::$query ""
    rename ::sdc_$query ::$query
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]

# Ports that the constraints hold by case analysis although they switch in test: scan_en between
# every shift and capture, test_mode on entering and leaving test. The timer gives a held port's
# whole tree no slew, so design-rule repair would size and buffer that tree blind, and a limit
# report would pass it, while sign-off checks its slew in every mode. Design-rule repair and the
# limit reports therefore run with these ports released, and the constraints' values come back
# after. The values are taken from the constraint file itself; a case analysis that is not on a
# port named plainly stops the stage.
source $::env(FLOW_DIR)/common/held_ports.tcl

proc with_ports_released {script} {
  set held [held_ports]
  foreach {name value} $held {
    unset_case_analysis [get_ports $name]
  }
  set code [catch {uplevel 1 $script} result options]
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  return -options $options $result
}

proc repair_design_released {args} {
  with_ports_released [list repair_design {*}$args]
}
source $platform_dir/setRC.tcl
if {[info exists signal_rc_layers]} {
  set_wire_rc -signal -layers $signal_rc_layers
}
if {[info exists clock_rc_layers]} {
  set_wire_rc -clock -layers $clock_rc_layers
}

# Kit rules for what repair may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQNx1* ICGx* SDF* DHLx* DLLx*}
