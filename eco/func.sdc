# ====================================================================
# func.sdc
# Functional mode constraints of the late change
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk     -period 6.4  [get_ports clk]
create_clock -name apb_clk -period 25.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.60 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Pixel lanes (clk)
# --------------------------------------------------------------------

set core_clock [at_mean_arrival clk]
set lane_ports [get_ports {pix_valid* pix_sof* pix_data*}]

set_input_delay {*}$core_clock -max 3.0 $lane_ports
set_input_delay {*}$core_clock -min 0.0 $lane_ports

# --------------------------------------------------------------------
# Record bus (clk)
# --------------------------------------------------------------------

set record_ports [get_ports {rec_valid rec_data*}]

set_output_delay {*}$core_clock -max 3.5 $record_ports
set_output_delay {*}$core_clock -min 0.0 $record_ports
set_input_delay  {*}$core_clock -max 3.5 [get_ports rec_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports rec_ready]

# --------------------------------------------------------------------
# APB3 completer (apb_clk)
# --------------------------------------------------------------------

set bus_clock    [at_mean_arrival apb_clk]
set apb_inputs   [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs  [get_ports {apb_rdata* apb_ready apb_slverr}]

set_input_delay  {*}$bus_clock -max 11.0 $apb_inputs
set_input_delay  {*}$bus_clock -min 0.0  $apb_inputs
set_output_delay {*}$bus_clock -max 11.0 $apb_outputs
set_output_delay {*}$bus_clock -min 0.0  $apb_outputs

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# Chain 0 holds the apb_clk registers and every other chain those of
# clk, as the scan stage stitches them. Scan inputs reach no register
# while scan_en is 0.
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max 2.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$bus_clock  -max 2.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$bus_clock  -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_clock  -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_clock  -min 0.0 [get_ports {scan_out[0]}]

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$bus_clock  0.0 [get_ports apb_rst_n]

# Both resets are asserted asynchronously and released through their
# own two-flop synchronizer, so only a bound on the wire is kept.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# --------------------------------------------------------------------
# Crossings between clk and apb_clk
# --------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a two-flop
# synchronizer or data held stable under a synchronized handshake, so
# the path is bounded to one core period and its hold check dropped.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
