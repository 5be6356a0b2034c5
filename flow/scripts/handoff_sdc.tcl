# One sign-off mode's constraints as the timer holds them on the final database, every number and
# reference pin resolved, for the hand-off folder (SIGNOFF_MODE func or shift, HANDOFF_SDC the file).
set ::clock_tree_built 1
source flow/scripts/load.tcl

# The port budgets count from the register nearest the mean clock arrival, so the constraints are read
# again once the parasitics are in, as sign-off reads them.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
read_sdc $sdc_file
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC).new

# The fanout limit is the flow's own buffering setting and no part of the sign-off constraints.
set source [open $::env(HANDOFF_SDC).new]
set lines [split [read $source] "\n"]
close $source
file delete $::env(HANDOFF_SDC).new
set kept [lsearch -all -inline -not -regexp $lines {^set_max_fanout }]
if {[llength $kept] != [llength $lines] - 1} {
  error "handoff_sdc: expected exactly one set_max_fanout line, found [expr {[llength $lines] - [llength $kept]}]"
}
if {![llength [lsearch -all -regexp $kept {^create_clock }]]} {
  error "handoff_sdc: no clock written"
}
set output [open $::env(HANDOFF_SDC) w]
puts $output "# $level, mode $mode, written by flow/scripts/handoff_sdc.tcl from the final database"
puts -nonewline $output [join $kept "\n"]
close $output
puts "handoff_sdc: $::env(HANDOFF_SDC), [llength $kept] lines"
