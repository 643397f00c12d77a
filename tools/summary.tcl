# One line of figures from a synthesis folder: tclsh tools/summary.tcl DIR LEVEL PARAMETERS
lassign $argv dir level parameters

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set cells 0
set slvt 0
foreach line [split [slurp $dir/cells.txt] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
        incr cells $count
        if {[string match *_SL $cell]} {
            incr slvt $count
        }
    }
}
regexp -line {^registers (\d+)} [slurp $dir/results.txt] -> registers
regexp -line {^area ([\d.]+)} [slurp $dir/results.txt] -> area
regexp {\[FLOW-040\] [^\n]*} [slurp $dir/synth.log] estimate
if {[regexp {is met with ([\d.]+) ps to spare} $estimate -> slack]} {
} elseif {[regexp {is missed by ([\d.]+) ps} $estimate -> miss]} {
    set slack -$miss
} else {
    set slack ?
}
puts [format "%s %s cells %d registers %d area_um2 %.1f slvt_pct %.1f slack_ps %s" \
    $level [expr {$parameters eq "" ? "-" : [join $parameters =]}] $cells $registers $area [expr {100.0 * $slvt / $cells}] $slack]
