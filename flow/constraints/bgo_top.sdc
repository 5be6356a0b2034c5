# modes: func and shift for sign-off, flow (scan_en free) for implementation
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set compute_period [expr {$mode eq "shift" ? 10000 : 1250}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 2500}]

# compute clock
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# The flow times scan_en as an ordinary input, so that hold repair also covers the shift paths. It holds
# test_mode low as in functional use, because test mode passes the reset pin straight to the ports.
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

# the memories have only a typical view
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tiles' input pins carry no slew limit of their own, and a 900 ps edge on a long scan wire lay
# beyond their timing tables (run top-13), so every pin gets the cells' 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# spmm port, west edge
set_input_delay {*}$compute -max 500 [get_ports {w_valid w_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {w_valid w_data[*]}]
set_output_delay {*}$compute -max 500 [get_ports w_ready]
set_output_delay {*}$compute -min 0 [get_ports w_ready]

# fabric stream in and q stream out, north edge
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set_input_delay {*}$compute -max 625 $stream_inputs
set_input_delay {*}$compute -min 0 $stream_inputs
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$compute -max 625 $stream_outputs
set_output_delay {*}$compute -min 0 $stream_outputs

# resets, each on its own clock, half the compute period outside the block
# hresetn also reaches the compute domain's synchronizer, where the crossing bound below counts its
# input delay too.
set_input_delay {*}$compute -max 625 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 625 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# ahb-lite, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1125 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1125 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test interface
# scan_en, test_mode and the chains' ends are static in functional use, so there they get 20% of the
# compute period outside the block, as any control input. In shift mode the chains' ends get half of
# the shift period. At half the compute period in functional use, the wire from the north-east test
# pins to the west tile's first scan flop missed by 14 to 32 ps (runs top-13 and top-15).
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -max [expr {$compute_period / 5}] $test_controls
set_input_delay {*}$compute -min 0 $test_controls

set chain_budget [expr {$mode eq "shift" ? $compute_period / 2 : $compute_period / 5}]
set compute_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set_input_delay {*}$compute -max $chain_budget [get_ports $compute_chains]
set_input_delay {*}$compute -min 0 [get_ports $compute_chains]
set_input_delay {*}$fabric -max $chain_budget [get_ports scan_in[4]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[4]]

set compute_chains {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set_output_delay {*}$compute -max $chain_budget [get_ports $compute_chains]
set_output_delay {*}$compute -min 0 [get_ports $compute_chains]
set_output_delay {*}$fabric -max $chain_budget [get_ports scan_out[4]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[4]]

# crossings between clk and hclk
# Every crossing goes through a two-flop synchronizer or carries data held stable by a toggle handshake, so
# no hold check applies. The bound of one compute period keeps each crossing's delay below the time the
# handshake allows, in each mode.
# STATUS crosses bit by bit: NOT_PD, FAILED and X_VALID settle two compute periods before the BUSY that STATUS
# reports falls, so this bound of one period also bounds the skew between the status bits below the two
# periods that the order leaves.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
