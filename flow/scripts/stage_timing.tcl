# Timing of one stage's database in one sign-off mode (SIGNOFF_MODE func or shift). Routed stages read
# the parasitics that the next stage extracted from them, placed ones the placement estimate.
set stage $::env(STAGE_INPUT)
if {$stage ni {placed}} {
  set ::clock_tree_built 1
}
source flow/scripts/load.tcl

set spef_of {routed eco_routed.spef eco eco2_routed.spef eco2 ports_routed.spef fix swap_before.spef swap swap_before.spef
  final final.spef}
if {$level eq "bgo_tile"} {
  dict set spef_of eco final.spef
}
if {[dict exists $spef_of $stage]} {
  set spef $build/[dict get $spef_of $stage]
  if {![file exists $spef]} {
    error "stage_timing: $spef not found"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {fanout cap slew} -digits 1

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "stage_timing: %s %s %s setup SS %.1f ps (TNS %.1f), hold SS %.1f ps, hold FF %.1f ps, parasitics %s" \
  $level $stage $mode \
  [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
  [expr {[sta::worst_slack_scene $slow min] * 1e12}] \
  [expr {[sta::worst_slack_scene $fast min] * 1e12}] $parasitics]
