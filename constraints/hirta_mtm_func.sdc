# Hirta-MTM functional mode

source /opt/signoff/sdc.tcl

# clk
if {![info exists clk_period_ps]} {
  set clk_period_ps 909.0
}
create_clock -name clk -period $clk_period_ps [get_ports clk]

# Keep the setup uncertainty at 3% of the 1.10 GHz period, also when the
# period is shortened for the 1.15 GHz revision.
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# pclk
set pclk_period_ps 10000.0
create_clock -name pclk -period $pclk_period_ps [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry 10%.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Raise the SRAM setup and hold requirements by 10% as well, because the
# views give them at their typical values. The timer applies the late factor
# to setup and the early one to hold, so both are 1.10.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Hold scan_en at 0 in functional mode. It only selects the scan path of the
# flops and the test enable of the clock gates, both idle in this mode.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode at 0 in functional mode, so that both reset synchronizers
# are in the path and their bypass muxes are not timed.
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Count the port budgets from the mean clock arrival at the registers.
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# tracks (west)
set track_delay [expr {0.50 * $clk_period_ps}]
set_input_delay {*}$clk_edge -max $track_delay [get_ports {track_data* track_valid track_last}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {track_data* track_valid track_last}]
set_output_delay {*}$clk_edge -max $track_delay [get_ports track_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports track_ready]

# stubs (south)
set stub_delay [expr {0.40 * $clk_period_ps}]
set_input_delay {*}$clk_edge -max $stub_delay [get_ports {stub_data* stub_valid stub_last}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {stub_data* stub_valid stub_last}]
set_output_delay {*}$clk_edge -max $stub_delay [get_ports stub_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports stub_ready]

# candidates (east)
set cand_delay [expr {0.45 * $clk_period_ps}]
set_input_delay {*}$clk_edge -max $cand_delay [get_ports cand_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports cand_ready]
set_output_delay {*}$clk_edge -max $cand_delay [get_ports {cand_data* cand_valid cand_last}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {cand_data* cand_valid cand_last}]

# Scan ports get the shift budget against their chain's clock here too, so
# that the stitched chains leave no port untimed. Chain 15 holds the pclk
# flops, every other chain the clk flops.
set pclk_chain 15
set clk_scan_inputs {scan_en scan_mode}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
  }
}
set scan_delay [expr {0.40 * $clk_period_ps}]
set_input_delay {*}$clk_edge -max $scan_delay [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max $scan_delay [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_outputs]

# APB (north)
set apb_delay [expr {0.40 * $pclk_period_ps}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max $apb_delay $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max $apb_delay $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# pclk scan chain
set_input_delay {*}$pclk_edge -max $apb_delay [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$pclk_edge -max $apb_delay [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports "scan_out\[$pclk_chain\]"]

# The locked bound on every crossing equals the 1.15 GHz period, so it holds
# in both revisions.
set crossing_bound_ps 869.6

# First stages of the two-flop synchronizers, in both domains
set sync_first_stages [get_pins {*_sync.meta*/D}]

# Bound the pclk levels (run, req) into their clk synchronizers. Only the
# first stage's metastability window is at stake, so hold is not checked.
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_clocks pclk] -to $sync_first_stages
# Drop hold between the asynchronous clocks, where only the bound above applies.
set_false_path -hold -from [get_clocks pclk] -to $sync_first_stages

# Bound the clk levels (ack, idle, error bits, clk_in_reset) into their pclk
# synchronizers, as above.
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_clocks clk] -to $sync_first_stages
# Drop hold between the asynchronous clocks, where only the bound above applies.
set_false_path -hold -from [get_clocks clk] -to $sync_first_stages

# The request payload (address, write, write data) is held stable while req
# is high and is read in clk only after the synchronized req, so it needs a
# bound but no clk timing.
set request_payload [get_cells {u_apb_cdc.payload_*}]
set_max_delay $crossing_bound_ps -ignore_clock_latency -from $request_payload -to [get_clocks clk]
# Drop hold between the asynchronous clocks, where only the bound above applies.
set_false_path -hold -from $request_payload -to [get_clocks clk]

# The response (read data, error) is held stable while ack is high and is
# read in pclk only after the synchronized ack.
set response_payload [get_cells {u_apb_cdc.answer_*}]
set_max_delay $crossing_bound_ps -ignore_clock_latency -from $response_payload -to [get_clocks pclk]
# Drop hold between the asynchronous clocks, where only the bound above applies.
set_false_path -hold -from $response_payload -to [get_clocks pclk]

# rst_n and presetn are asynchronous to both clocks and enter only the first
# stage of their reset synchronizer while scan_mode is 0.
set_max_delay $crossing_bound_ps -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop hold from the asynchronous reset pins, where only the bound above applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
