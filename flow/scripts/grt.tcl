source flow/scripts/load.tcl
source flow/scripts/route_globally.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# The clock tree's root nets carry a double-spacing rule. Under the top's overflow the router gave it up
# one net at a time, each after a full round of its rip-up iterations, so at the top it is taken off
# beforehand. The tile routes without overflow and keeps it.
if {$level eq "bgo_top"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# global routing
# A quarter of each layer's tracks is held back for the detailed router, as the kit's own flow does.
set_global_routing_layer_adjustment M2-$top_layer 0.25
# The stage keeps what overflow remains and leaves it to the detailed router.
route_globally -congestion_iterations 20 -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# repair on global-route parasitics, then the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
# At the top, hold repair on global-route parasitics made no progress in 15 minutes on 1,105 scan-input
# endpoints (run top-11), so the top's hold is repaired by the ECO stage on extracted parasitics.
if {$level ne "bgo_top"} {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 100
}
route_globally -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $build/congestion_repair.rpt -allow_congestion

# ASAP7 carries no antenna rules, so this reports the check, never a diode
check_antennas

check_constraints
write_db $build/grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
