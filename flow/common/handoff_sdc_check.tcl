# A hand-off SDC read back on the netlist in a fresh session, against the constraints it came from

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/constraint_set.tcl
read_spef $::env(SPEF_FILE)

set expected_file $::env(CONSTRAINT_SET)
set actual_file $::env(READBACK).set
write_constraint_set $actual_file
write_sdc -digits 6 $::env(READBACK).sdc

proc file_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Statements of the hand-off SDC and of the one written back, comments aside
set statements {}
foreach file [list $::env(SDC_FILE) $::env(READBACK).sdc] {
  lappend statements [lsort [lsearch -all -inline -not -regexp [file_lines $file] {^\s*(#|$)}]]
}
set findings {}
if {[lindex $statements 0] ne [lindex $statements 1]} {
  set missing {}
  foreach line [lindex $statements 0] {
    if {$line ni [lindex $statements 1]} {
      lappend missing $line
    }
  }
  lappend findings "statements differ, [llength $missing] not read back, such as [lindex $missing 0]"
}

# Line by line, words equal and numbers within 0.01 ps. The credited slacks may only fall,
# because the resolved delays carry no reconvergence credit.
set expected [file_lines $expected_file]
set actual [file_lines $actual_file]
if {[llength $expected] != [llength $actual]} {
  lappend findings "[llength $expected] lines loaded, [llength $actual] read back"
}
set compared 0
foreach want_line $expected have_line $actual {
  set want [regexp -all -inline {[^\s:]+} $want_line]
  set have [regexp -all -inline {[^\s:]+} $have_line]
  if {[lindex $want 0] eq "credited"} {
    foreach {label position} {setup 2 hold 4} {
      set before [lindex $want $position]
      set after [lindex $have $position]
      puts [format "Hand-off: %s slack with reconvergence credit %.2f ps as loaded, %.2f ps read back" $label $before $after]
      if {$after > $before + 0.01} {
        lappend findings "$label slack read back $after ps, better than $before ps as loaded"
      }
    }
    continue
  }
  set same [expr {[llength $want] == [llength $have]}]
  foreach a $want b $have {
    if {[string is double -strict $a] && [string is double -strict $b]} {
      set same [expr {$same && abs($a - $b) < 0.01}]
    } elseif {$a ne $b} {
      set same 0
    }
  }
  if {!$same} {
    lappend findings "loaded: $want_line | read back: $have_line"
  }
  incr compared
}

if {[llength $findings] > 0} {
  puts "FAIL constraints [file tail $::env(SDC_FILE)]: [llength $findings] differences"
  foreach finding [lrange $findings 0 19] {
    puts "  $finding"
  }
  error "[file tail $::env(SDC_FILE)] does not give the constraints it was written from"
}
# Lines of each kind
set counts {}
foreach kind {clock input output endpoint} {
  lappend counts "[llength [lsearch -all $expected "$kind *"]] $kind"
}
puts "PASS constraints [file tail $::env(SDC_FILE)]: $compared lines equal after reading back ([join $counts {, }]),\
  [llength [lindex $statements 0]] statements written back unchanged"
