# Timing of the top and its slices as one design, in one mode, at the slow and fast corners

foreach name {PLATFORM_DIR TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE MACRO_LIBS REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing needs $name"
  }
}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "cannot read $name: $::env($name)"
  }
}
file mkdir $::env(REPORTS_DIR)
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Cells and register files at each corner; the slices come from their netlist, not their
# timing view. A placed layout, whose clocks are ideal, is timed at SS alone.
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
set corner_libraries {slow SS typical TT fast FF}
set platform_dir $::env(PLATFORM_DIR)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_libraries $corner]_nldm_*.lib*] {
        read_liberty {*}$option $lib
      }
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    if {![file readable $lib]} {
      error "cannot read Liberty $lib"
    }
    read_liberty {*}$option $lib
  }
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vfpu
set slices [get_cells -filter "ref_name == vfpu_slice" *]
if {[llength $slices] == 0} {
  error "the top netlist holds no vfpu_slice"
}
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Each level's parasitics, the slice's once for every copy; one set serves both corners
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$option $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef {*}$option -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# A group is one or more ways between registers of the two levels; every group must have
# timed paths, or the run fails
proc group_slack {name from to check corner} {
  set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  set paths [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 100000 -endpoint_path_count 1 {*}$option]
  set timed {}
  foreach path $paths {
    if {[get_property $path slack] < 1e20} {
      lappend timed $path
    }
  }
  if {[llength $timed] == 0} {
    error "no timed path for the group $name"
  }
  set worst [lindex $timed 0]
  foreach path $timed {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set failing [llength [lmap path $timed {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
  puts $::summary [format "%-28s %-6s %-5s %10.1f %8d %8d   %s" $name $corner [dict get {max setup min hold} $check] \
    $slack [llength $timed] $failing [get_full_name [get_property $worst endpoint]]]
  report_checks -from $from -to $to -path_delay $check {*}$option -fields {slew cap fanout} -digits 1 >> $::reports_dir/flat_paths.rpt
}

set reports_dir $::env(REPORTS_DIR)
set summary [open $reports_dir/flat_timing.txt w]
puts $summary [format "%-28s %-6s %-5s %10s %8s %8s   %s" group corner check worst_ps endpoints failing "worst endpoint"]
set issue [get_cells {u_issue.iss_* u_issue.g_load*data*}]
set issue_data [get_pins -of_objects $issue -filter "direction == input && name == D"]
set top_data [get_pins */D]
set top_enables [get_pins */ENA]
set slice_registers {}
set slice_data {}
foreach register [all_registers -cells] {
  if {[string match u_slice* [get_full_name $register]]} {
    lappend slice_registers $register
  }
}
file delete $reports_dir/flat_paths.rpt

# In shift mode the flag loops and port budgets mean nothing: only hold across the boundary and
# the overall slack are judged there
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
puts $summary "mode $mode"

foreach corner $corners {
  if {$mode ne "func"} {
    continue
  }

  # Issue register to the slices' S0 registers
  group_slack top_to_slice_s0 $issue [get_cells u_slice*/s0_*] max $corner

  # Flag loops: replay and full back to the issue register, to the clock-gate enables that
  # follow the issue decision, and to any register of the top
  foreach flag {replay full} {
    set flags [get_cells u_slice*/$flag$*]
    group_slack "${flag}_to_issue_register" $flags $issue_data max $corner
    group_slack "${flag}_to_gate_enable" $flags $top_enables max $corner
    group_slack "${flag}_to_top" $flags [concat $top_data $top_enables] max $corner
  }

  # Write reports and store data from the slices to the top
  group_slack slice_reports_to_top [get_cells u_slice*/rpt_*] $top_data max $corner
  group_slack slice_store_to_top [get_cells u_slice*/sto_*] $top_data max $corner

}

# Hold across the boundary both ways, and inside the slices, behind a built tree
foreach corner $corners {
  if {$tree_built} {
    group_slack top_to_slice [all_registers -cells] [get_cells u_slice*/s0_*] min $corner
    group_slack slice_to_top $slice_registers $top_data min $corner
    group_slack inside_slices $slice_registers $slice_registers min $corner
  }
}

# Clock arrival at the registers on both sides of the boundary: the top's issue registers and
# the top registers that take the slices' flags, reports and store data; the slices' S0
# registers and their flag, report and store registers. Clock gates that the flags enable sit
# early in the tree by design and are left out.
proc mean_arrival {cells corner} {
  set arrivals {}
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $pin] != 1} {
      error "no single clock pin on [get_full_name $cell]"
    }
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
    puts $::arrival_list [format "%s %.1f %s" $corner [lindex $arrivals end] [get_full_name $cell]]
  }
  return $arrivals
}

proc arrival_line {name arrivals} {
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [format "%-22s %6d %8.1f %8.1f %8.1f" $name [llength $sorted] [lindex $sorted 0] \
    [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

if {$tree_built && $mode eq "func"} {
  set levels [open $reports_dir/clock_levels.txt w]
  set arrival_list [open $reports_dir/clock_levels_registers.txt w]
  puts $levels [format "%-6s %-22s %6s %8s %8s %8s" corner registers count min_ps mean_ps max_ps]
  set top_capture {}
  foreach path [find_timing_paths -from [get_cells {u_slice*/replay$* u_slice*/full$* u_slice*/rpt_* u_slice*/sto_*}] \
      -to [concat $top_data $top_enables] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend top_capture [get_cells -of_objects [get_property $path endpoint]]
  }
  set top_ports [dict create]
  foreach cell [concat $issue $top_capture] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set top_ports [get_full_name $cell] $cell
    }
  }
  set top_ports [dict values $top_ports]
  set slice_ports [get_cells {u_slice*/s0_* u_slice*/replay$* u_slice*/full$* u_slice*/rpt_* u_slice*/sto_*}]
  if {[llength $top_ports] == 0 || [llength $slice_ports] == 0} {
    error "no port registers found at one of the levels"
  }
  foreach corner $corners {
    set top_arrivals [mean_arrival $top_ports $corner]
    set slice_arrivals [mean_arrival $slice_ports $corner]
    puts $levels "$corner [arrival_line top_port_registers $top_arrivals]"
    puts $levels "$corner [arrival_line slice_port_registers $slice_arrivals]"
    puts $levels "$corner [arrival_line all_port_registers [concat $top_arrivals $slice_arrivals]]"
  }
  close $levels
  close $arrival_list
  puts [exec cat $reports_dir/clock_levels.txt]
}

puts $summary [format "%-28s %-6s %-5s %10.1f" overall all setup [expr {1e12 * [sta::worst_slack_cmd max]}]]
if {$tree_built} {
  puts $summary [format "%-28s %-6s %-5s %10.1f" overall all hold [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# The chain ends on scan_out come from the slices' lockup latches and carry no data in this
# mode; the worst of the rest
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  if {![string match scan_out* [get_full_name [get_property $path endpoint]]]} {
    puts $summary [format "%-28s %-6s %-5s %10.1f %8s %8s   %s" "overall_but_scan_out" all setup [get_property $path slack] "" "" \
      [get_full_name [get_property $path endpoint]]]
    break
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/flat_worst.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports_dir/flat_worst.rpt
if {$tree_built} {
  report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/flat_worst.rpt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports_dir/flat_worst.rpt
}
puts [exec cat $reports_dir/flat_timing.txt]
