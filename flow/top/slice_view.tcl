# Run-time copy of the slice's timing view for the top's tree. The view's clock tree path is
# the slice's latest sink (a register file's read clock); the copy's is the slice's mean
# register arrival, from the slice's insertion report, so the top's registers are balanced to
# the slice's registers. Timing arcs stay as they are.
#   tclsh slice_view.tcl VIEW INSERTION_REPORT OUTPUT

lassign $argv view report output

set channel [open $view]
set text [read $channel]
close $channel

set mean ""
if {[file readable $report]} {
  set channel [open $report]
  regexp {mean_register_arrival_ps\s+([-0-9.]+)} [read $channel] -> mean
  close $channel
}

if {![regexp -indices {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\s*\("([^"]+)"} $text -> first]} {
  error "$view has no max_clock_tree_path"
}
set latest [lindex [split [string range $text {*}$first] ,] 0]
if {$mean eq ""} {
  puts "Slice view: no insertion report at $report, the tree is balanced to the latest sink ($latest ps)"
  file copy -force $view $output
  exit 0
}
set shift [expr {$latest - $mean}]

# Every table of the two clock tree path arcs moves by the same amount
set result ""
set position 0
foreach match [regexp -all -inline -indices {timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;[^\}]*\}[^\}]*\}} $text] {
  lassign $match start end
  append result [string range $text $position [expr {$start - 1}]]
  set group [string range $text $start $end]
  while {[regexp -indices {values\s*\("([^"@][^"]*)"} $group -> numbers]} {
    set moved [join [lmap value [split [string range $group {*}$numbers] ,] {format %.2f [expr {$value - $shift}]}] ,]
    set group [string replace $group {*}$numbers "@$moved"]
  }
  append result [string map {@ {}} $group]
  set position [expr {$end + 1}]
}
append result [string range $text $position end]

set channel [open $output w]
puts -nonewline $channel $result
close $channel
puts [format "Slice view: clock tree path moved from the latest sink (%.1f ps) to the mean register arrival (%.1f ps) in %s" \
  $latest $mean $output]
