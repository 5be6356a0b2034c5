# modes: func and shift for sign-off, flow (scan_en free) for implementation
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000 : 1250}]

# compute clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# The flow times scan_en as an ordinary input, so that hold repair also covers the shift paths, and holds
# test_mode low as in functional use.
if {$mode eq "func" || $mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The block's timing views are written without a driving cell, because write_timing_model would
# count it into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# spine interface, 70% of the period outside the tile
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n tile_id[*] op_a[*] op_b[*] op_ctl[*] ld_en ld_addr[*] rd_en rd_addr[*]}]
set_input_delay {*}$outside -max 875 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Output hold budget: the top's registers that capture the tile's outputs are clocked about 60 ps later
# than the tile's launch registers, and the top's hold margin on those paths was thin (run top-21: +9.2 ps
# at FF in flat timing, u_tile_4/res_data[26] to res_q_data[154]). Each output therefore holds its data
# 45 ps past the tile's mean clock arrival, which leaves about 97 ps of output setup at SS (run tile-14).
set output_hold_budget 45
set spine_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 875 $spine_outputs
set_output_delay {*}$outside -min [expr {-$output_hold_budget}] $spine_outputs

# test interface
# In shift mode the scan ports get half the period outside the tile. In the other modes they keep the
# spine's budget, since the top's scan_en tree and chain wires cross the same channel.
set test_budget [expr {$mode eq "shift" ? $period / 2 : 875}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min [expr {-$output_hold_budget}] $test_outputs
