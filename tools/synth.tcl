# One level at the slow corner: gatesyn tools/synth.tcl key value ..
array set arg {includes {} blackboxes {} parameters {} threads 4 effort high}
array set arg $argv
file mkdir $arg(out)

# libraries, cells first since the first sets the units
foreach lib $arg(libs) {
    read_liberty $lib
}
foreach lef $arg(lefs) {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells
# The kit's smallest cells crowd the router. Every register must be a rising-edge DFFHQN, whose SDFH twin the layout swaps in
# (DFFHQx4 has none), and latches come only as the layout's lockups.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_thread_count $arg(threads)

# Port budgets count from the registers' mean clock arrival, as sign-off times them, so the tree's depth is not charged at the ports.
set_layout_estimate -figures {latency 0 aim 0.9}

# design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set options {}
foreach dir $arg(includes) {
    lappend options -include $dir
}
foreach module $arg(blackboxes) {
    lappend options -blackbox $module
}
foreach {name value} $arg(parameters) {
    lappend options -parameter $name=$value
}
read_rtl -top $arg(top) {*}$options {*}$arg(sources)
read_sdc -read_dir /opt/signoff $arg(sdc)

# Clock gates that the RTL places stay as written, also those that never close.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The revision code's tie pairs and buffers stay whole, so that no constant reaches the read multiplexer.
set_dont_touch [get_cells -hierarchical -filter "full_name =~ *g_revision*"]

synthesize -effort $arg(effort) -stages $arg(out)/stages
write_netlist $arg(out)/netlist.v
write_register_record $arg(out)/registers.tsv

# reports
report_results > $arg(out)/results.txt
report_cell_usage -flat > $arg(out)/cells.txt
report_checks -path_count 10 > $arg(out)/paths.txt
report_wns > $arg(out)/wns.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
