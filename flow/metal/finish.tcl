# The changed top from its spliced DEF: database, netlist and the report of spare cells

source $::env(FLOW_DIR)/top/setup.tcl

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results_dir/6_final.def

# Spares
# A spare is unused while every input sits on a tie and its output drives nothing
set block [ord::get_db_block]
set used {}
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.*)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind] || [string match tie* $kind]} {
    continue
  }
  set state left
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK" || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set state used
      }
    } else {
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [[[$other getInst] getMaster] getName] : [continue]}}]
      if {![string match TIE* [lindex $drivers 0]]} {
        set state used
      }
    }
  }
  dict lappend $state $kind [$inst getName]
}
set report [open $reports_dir/spares.txt w]
set total_used 0
set total_left 0
foreach kind [lsort [dict keys [dict merge $used $left]]] {
  set count_used [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
  set count_left [expr {[dict exists $left $kind] ? [llength [dict get $left $kind]] : 0}]
  incr total_used $count_used
  incr total_left $count_left
  puts $report [format "%-6s used %3d  left %3d" $kind $count_used $count_left]
}
puts $report "spares used $total_used, left $total_left"
dict for {kind names} $used {
  puts $report "used $kind: [join $names { }]"
}
close $report
puts [exec cat $reports_dir/spares.txt]

write_db $results_dir/6_final.odb
write_verilog $results_dir/6_final.v
