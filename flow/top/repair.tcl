# Setup and hold repair of the top at both corners, used behind the tree, on global routes and
# in the ECO

proc repair_top_timing {{design_options {}}} {
  repair_design_released {*}$design_options
  repair_timing -setup -setup_margin $::setup_margin
  set hold_cells [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  unset_dont_use $hold_cells
  set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin \
    -max_buffer_percent $::hold_buffer_percent {*}$options
  set_dont_use $hold_cells
}

# Parasitics of the routed top, one set for both corners, as the kit has one set of rules
proc read_extracted_parasitics {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

# Delay cells at the head of each net that an input port or a slice output drives, where its
# paths miss hold. The chain is sized by the miss at each corner, and hold repair trims what is
# left. A cell at the head serves every register on the net, where repair would give each
# register its own (each ld_data bit feeds two load-buffer entries).
proc delay_early_nets {cell cell_delays margin} {
  set block [ord::get_db_block]
  set heads {}
  foreach port [all_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getITermCount] > 0
        && ![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
      lappend heads [list -from $port [$bterm getNet]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend heads [list -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] [$iterm getNet]]
      }
    }
  }
  set master [lindex [get_lib_cells */$cell] 0]
  unset_dont_use $master
  set nets 0
  set cells 0
  foreach head $heads {
    lassign $head option object net
    set count 0
    foreach {corner delay} $cell_delays {
      set paths [find_timing_paths $option $object -path_delay min -group_path_count 1 -corner $corner]
      if {[llength $paths] > 0} {
        set slack [get_property [lindex $paths 0] slack]
        set count [expr {max($count, int(ceil(($margin - $slack) / $delay)))}]
      }
    }
    if {$count == 0} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$net getName] -buffer_cell [get_full_name $master] \
        -buffer_name early_delay -net_name early_delay
    }
    incr nets
    incr cells $count
  }
  set_dont_use $master
  puts "Hold: $cells cells of $cell on $nets nets from inputs and slice outputs"
}

# A cell at each port that meets logic directly, other than a buffer or an inverter. The reset
# inputs get a delay cell, because scan shift checks their hold, and the scan chain outputs that
# come straight from a slice get a buffer.
proc buffer_bare_ports {input_cell output_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set bare [expr {[$bterm getName] in $::reset_ports}]
    foreach iterm [$net getITerms] {
      if {![buffer_like [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare || [$net getITermCount] == 0} {
      continue
    }
    if {[sta::is_clock_src [sta::get_port_pin_error port [get_ports [$bterm getName]]]]} {
      continue
    }
    set cell [expr {[$bterm getIoType] eq "INPUT" ? $input_cell : $output_cell}]
    set master [lindex [get_lib_cells */$cell] 0]
    unset_dont_use $master
    set inst [insert_buffer -net [$net getName] -buffer_cell [get_full_name $master] -buffer_name port_buffer \
      -net_name port_buffer]
    set_dont_use $master
    # The functional mode leaves the resets without a hold check, so repair would size their
    # delay cells for speed alone
    if {[$bterm getIoType] eq "INPUT"} {
      set_dont_touch $inst
    }
    incr count
  }
  puts "Ports: $count given a cell of their own"
}

proc buffer_like {master_name} {
  if {![info exists ::buffer_like($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set ::buffer_like($master_name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::buffer_like($master_name)
}
