# Paths that start or end at the register-file macros of a routed slice, at one corner, on sign-off's
# parasitics of the level (MACRO_PARASITICS) or the flow's extraction: the worst setup slack at SS or hold slack at FF, first as the constraints
# time the macro (its typical view with the register file's derate of 1.10 late and 0.90 early),
# then with the macro's delays scaled by the kit's spread between corners (scripts/corner_spread.py)
# under the usual on-chip variation of 1.05 late and 0.95 early. At SS the macro's read delay and its
# setup times are scaled up; at FF its read delay is scaled down and its hold times stay at their
# typical values, since no spread of the kit's hold times serves to scale them. One corner is
# loaded in a session, as sign-off times them.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(MACRO_SPREAD)

if {[llength $corners] != 1} {
  error "macro paths: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# Sign-off's parasitics of the level where a run of it is named, else the flow's extraction
if {[info exists ::env(MACRO_PARASITICS)] && $::env(MACRO_PARASITICS) ne ""} {
  set spef $::env(MACRO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "macro paths: no parasitics $spef"
  }
  read_spef $spef
  puts "macro paths: parasitics $spef"
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "macro paths: parasitics of the flow's extraction"
}
read_constraints 1

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {[llength $macros] != 3} {
  error "macro paths: [llength $macros] register-file macros, expected 3"
}
set macro_cell [get_lib_cells */fakeregfile_64x64]

proc worst_path {args} {
  upvar 1 delay delay
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "macro paths: no $delay path $args"
  }
  return $path
}

set out [open $::env(MACRO_REPORT) w]
puts $out "# $check at $corner, [get_full_name [lindex $macros 0]] and the other two register files"
set figures {}
foreach {timing slow_factor fast_factor} [list constrained {} {} scaled $spread_slow $spread_fast \
    scaled_point $spread_slow_point $spread_fast_point] {
  if {$timing ne "constrained"} {
    if {$corner eq "slow"} {
      set_timing_derate -late [expr {1.05 * $slow_factor}] -cell_delay $macro_cell
      set_timing_derate -late $slow_factor -cell_check $macro_cell
    } else {
      set_timing_derate -early [expr {0.95 * $fast_factor}] -cell_delay $macro_cell
    }
  }
  # registers: the worst path between any two registers (macros included), to set beside the
  # sign-off run's register-to-register figure of the same corner
  set registers [all_registers]
  foreach {group option} [list registers [list -from $registers -to $registers] from_macros [list -from $macros] \
      to_macros [list -to $macros]] {
    set path [worst_path {*}$option]
    set slack [get_property $path slack]
    dict set figures $timing $group $slack
    set line [format "%-12s %-12s %s slack %8.1f ps  %s -> %s" $timing $group $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
  foreach group {from_macros to_macros} {
    set option [dict get {from_macros -from to_macros -to} $group]
    puts $out "\n# worst $group path, $timing"
    with_output_to_variable text [list report_checks $option $macros -path_delay $delay \
      -format full_clock_expanded -fields {slew cap} -digits 1]
    puts $out $text
  }
}
close $out

puts [format "macro paths %s at %s: from macros %.1f ps (scaled %.1f, at the point %.1f), to macros %.1f ps (scaled %.1f, at the point %.1f); registers %.1f ps" \
  $check $corner [dict get $figures constrained from_macros] [dict get $figures scaled from_macros] \
  [dict get $figures scaled_point from_macros] [dict get $figures constrained to_macros] \
  [dict get $figures scaled to_macros] [dict get $figures scaled_point to_macros] [dict get $figures constrained registers]]
