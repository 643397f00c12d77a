# Copy of a netlist for the equivalence check: tclsh tools/eq_netlist.tcl IN OUT TOP PORT..
# The named outputs of TOP become plain wires, as the reference is written without them.
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)\\s*;" $text header list]} {
    error "no module $top in $source"
}
set names [lmap name [split [string range $text {*}$list] ,] {string trim $name}]
foreach port $ports {
    if {$port ni $names} {
        error "$top has no port $port"
    }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set body_end [string first endmodule $text [lindex $header 1]]
set body [string range $text [lindex $header 1]+1 $body_end-1]

foreach port $ports {
    set pattern "\n(\\s*)output(\\s\[^;\]*\\m$port\\s*;)"
    if {[regexp "\n\\s*wire\\s\[^;\]*\\m$port\\s*;" $body]} {
        regsub $pattern $body "" body
    } else {
        regsub $pattern $body "\n\\1wire\\2" body
    }
}

set file [open $target w]
puts -nonewline $file [string range $text 0 [lindex $header 0]-1]
puts -nonewline $file "module ${top}([join $kept {, }]);"
puts -nonewline $file $body
puts -nonewline $file [string range $text $body_end end]
close $file
