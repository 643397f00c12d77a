# The ports that a constraint file holds by case analysis, as a list of name and value, read from
# the file's text: every set_case_analysis must name plain ports, or the reader stops. Sourced by
# each stage's setup, and by make held-ports-fault with constraint files that it must refuse.

proc held_ports {} {
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel
  set held {}
  set lines [regexp -all -line {^\s*set_case_analysis\s} $text]
  set parsed 0
  foreach {line value names} [regexp -all -inline -line \
      {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    foreach name $names {
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        error "held_ports: port name '$name' in $::env(SDC_FILE) not understood"
      }
      lappend held $name $value
    }
    incr parsed
  }
  if {$parsed != $lines} {
    error "held_ports: $lines case analysis lines in $::env(SDC_FILE), $parsed understood"
  }
  return $held
}
