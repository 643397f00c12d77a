# Slice clock insertion and the balance of the top's tree against it

# Insertion delay of the slice's clock at one corner, ps, from the max_clock_tree_path arc of its
# timing view; 0 where the view has none (an abstract of the placed slice)
proc slice_insertion {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?cell_rise[^\}]*?values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
    return 0.0
  }
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set value [expr {1000.0 * $value}]
  }
  return $value
}

# Rise arrival at a pin, ps, midway between early and late, at one corner
proc rise_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Each slice's clock pin plus its insertion against the mean arrival at the top's own
# registers, at each corner. Rows go to the report and to the log.
proc report_clock_balance {file insertion} {
  set channel [open $file w]
  puts $channel [format "%-8s %-9s %10s %10s %10s %10s" corner slice pin_ps insertion_ps slice_ps against_top_ps]
  set worst 0.0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set top [mean_clock_arrival clk_core $corner]
    foreach pin [lsort -dictionary [lmap slice_pin [get_pins u_slice*/clk_core] {get_full_name $slice_pin}]] {
      set arrival [rise_arrival $pin $corner clk_core]
      if {$arrival eq ""} {
        error "no clock arrives at $pin"
      }
      set inner [dict get $insertion $corner]
      set offset [expr {$arrival + $inner - $top}]
      set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
      puts $channel [format "%-8s %-9s %10.1f %10.1f %10.1f %10.1f" $corner [lindex [split $pin /] 0] \
        $arrival $inner [expr {$arrival + $inner}] $offset]
    }
    puts $channel [format "%-8s %-9s %10s %10s %10.1f" $corner top "" "" $top]
  }
  close $channel
  report_clock_latency >> $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  puts [exec cat $file]
  return $worst
}

# Clock tree path of the slice's view at one corner: the input slews and the max_clock_tree_path
# rise delays of its table, ps
proc slice_tree_table {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(\s*(\w+)\s*\)\s*\{\s*values\s*\("([^"]+)"} \
      $text -> template values]} {
    error "$liberty has no max_clock_tree_path table"
  }
  if {![regexp "lu_table_template\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\"(\[^\"\]+)\"" $text -> slews]} {
    error "$liberty has no index for template $template"
  }
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  return [list [lmap value [split $slews ,] {expr {$scale * $value}}] [lmap value [split $values ,] {expr {$scale * $value}}]]
}

# Linear interpolation in a table, extended along its end segments
proc interpolate_table {table x} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Rise slew at a pin, ps, midway between early and late, at one corner
proc rise_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner [get_pins $pin]]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Driver instances of a clock pin's net, up to the clock port, nearest first
proc clock_chain {iterm} {
  set chain {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set iterm "NULL"
    # A buffer or inverter of the tree passes the clock from A, a clock gate from CLK
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
  }
  return $chain
}

# Clock balance across the levels, on extracted wires. Flat timing judges the span from the
# earliest to the latest port register of both levels. Here a slice's port registers are its clock
# pin's arrival plus their range inside the slice (the slice's insertion report), moved by what
# the slew at the pin adds (the clock tree path table of its view); the top's port registers are
# timed where they are. The first buffer of each branch that feeds only slices, or only top port
# registers, is resized among the clock buffers, one at a time, while the worst corner's span
# falls. Returns the number of cells resized.
proc balance_slice_clocks {slice_reports buffers} {
  set block [ord::get_db_block]
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    set file $slice_reports/insertion_$corner.txt
    if {![file readable $file]} {
      error "no slice insertion report $file"
    }
    set channel [open $file]
    set found [regexp {port_register_arrival_ps\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} [read $channel] -> low high]
    close $channel
    if {!$found} {
      error "no port register range in $file"
    }
    set table [slice_tree_table $::env(SLICE_LIB_[string toupper $corner])]
    dict set inner $corner [list [expr {$low - [interpolate_table $table 0]}] [expr {$high - [interpolate_table $table 0]}] $table]
  }

  # The top's port registers: the issue registers that drive the slices, and the registers that
  # slice outputs reach, as flat timing counts them
  set registers [dict create]
  foreach cell [concat [get_cells -quiet {u_issue.iss_* u_issue.g_load*data*}] \
      [get_fanout -from [get_pins {u_slice*/replay u_slice*/full u_slice*/rpt_* u_slice*/sto_*}] -endpoints_only -only_cells]] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![string match ICG* $master] && $master ne $::slice_master
        && [llength [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]] == 1} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set slice_pins {}
  set slice_side [dict create]
  foreach pin [get_pins u_slice*/clk_core] {
    set name [get_full_name $pin]
    lassign [split $name /] inst_name term
    set chain [clock_chain [[$block findInst $inst_name] findITerm $term]]
    lappend slice_pins [list $name $chain]
    foreach inst $chain {
      dict set slice_side [$inst getName] 1
    }
  }
  set top_regs {}
  set top_side [dict create]
  dict for {name cell} $registers {
    set inst [$block findInst $name]
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    set chain [clock_chain [$inst findITerm [get_property $pin lib_pin_name]]]
    lappend top_regs [list $name $pin $chain]
    foreach inst $chain {
      dict set top_side [$inst getName] 1
    }
  }
  if {[llength $top_regs] == 0 || [llength $slice_pins] == 0} {
    error "clock balance: no port registers or no slice clock pins"
  }

  # Knobs: from the root down, the first buffer on a chain that the other side doesn't share
  set knobs [dict create]
  set groups [dict create]
  foreach item $slice_pins {
    lassign $item name chain
    foreach inst [lreverse $chain] {
      if {![dict exists $top_side [$inst getName]]} {
        if {[[$inst getMaster] getName] in $buffers} {
          dict set knobs [$inst getName] 1
        }
        break
      }
    }
  }
  foreach item $top_regs {
    lassign $item name pin chain
    set root [lindex $chain 0]
    foreach inst [lreverse $chain] {
      if {![dict exists $slice_side [$inst getName]]} {
        set root $inst
        if {[[$inst getMaster] getName] in $buffers} {
          dict set knobs [$inst getName] 1
        }
        break
      }
    }
    dict lappend groups [$root getName] $pin
  }

  # Each group of top registers moves with the output of its branch's first cell
  set base [dict create]
  foreach corner $corners {
    dict for {root pins} $groups {
      set arrivals [lmap pin $pins {rise_arrival $pin $corner clk_core}]
      set sorted [lsort -real $arrivals]
      set out ""
      foreach iterm [[$block findInst $root] getITerms] {
        if {[$iterm isOutputSignal]} {
          set out "$root/[[$iterm getMTerm] getName]"
        }
      }
      dict set base $corner $root [list [lindex $sorted 0] [lindex $sorted end] [rise_arrival $out $corner clk_core] $out]
    }
  }

  proc ::balance_span {} {
    upvar 1 corners corners slice_pins slice_pins inner inner base base
    set worst 0.0
    set parts {}
    foreach corner $corners {
      lassign [dict get $inner $corner] low high table
      set zero [interpolate_table $table 0]
      set lows {}
      set highs {}
      foreach item $slice_pins {
        set pin [lindex $item 0]
        set tree [interpolate_table $table [rise_slew $pin $corner]]
        set arrival [expr {[rise_arrival $pin $corner clk_core] + $tree}]
        lappend lows [expr {$arrival + $low}]
        lappend highs [expr {$arrival + $high}]
      }
      dict for {root entry} [dict get $base $corner] {
        lassign $entry first last out_base out
        set shift [expr {[rise_arrival $out $corner clk_core] - $out_base}]
        lappend lows [expr {$first + $shift}]
        lappend highs [expr {$last + $shift}]
      }
      set span [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
      set worst [expr {max($worst, $span)}]
      lappend parts [format "%s %.1f ps" $corner $span]
    }
    return [list $worst [join $parts ", "]]
  }

  lassign [balance_span] best text
  puts [format "Clock balance: span of the port registers %s before; branches resized among: %s" $text [dict keys $knobs]]
  set changed [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set move {}
    set move_span $best
    foreach name [dict keys $knobs] {
      set current [[[$block findInst $name] getMaster] getName]
      foreach cell $buffers {
        if {$cell eq $current} {
          continue
        }
        replace_cell $name $cell
        set span [lindex [balance_span] 0]
        if {$span < $move_span - 0.1} {
          set move [list $name $cell $current]
          set move_span $span
        }
        replace_cell $name $current
      }
    }
    if {$move eq ""} {
      break
    }
    lassign $move name cell current
    replace_cell $name $cell
    lassign [balance_span] best text
    puts [format "Clock balance: %s %s -> %s, span %s" $name $current $cell $text]
    if {![dict exists $changed $name]} {
      dict set changed $name $current
    }
  }
  set resized 0
  dict for {name original} $changed {
    if {[[[$block findInst $name] getMaster] getName] ne $original} {
      incr resized
    }
  }
  puts [format "Clock balance: %d cells resized, span %s" $resized $text]
  return $resized
}
