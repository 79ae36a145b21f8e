# Hirta-MTM scan shift mode

source /opt/signoff/sdc.tcl

# clocks, both from the tester at 100 MHz
set shift_period_ps 10000.0
create_clock -name clk -period $shift_period_ps [get_ports clk]
create_clock -name pclk -period $shift_period_ps [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk pclk}]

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

# Hold scan_en at 1: every flop takes its scan input and every clock gate is
# open, which is the shift state of the tester.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode at 1: the reset pins drive the internal resets through the
# bypass muxes, so they are timed as ordinary inputs of their clock.
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Count the port budgets from the mean clock arrival at the registers.
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# clk ports, chains 0 to 14
set port_delay [expr {0.40 * $shift_period_ps}]
set pclk_chain 15
set clk_inputs [get_ports {track_data* track_valid track_last stub_data* stub_valid stub_last cand_ready rst_n scan_en scan_mode}]
set clk_outputs [get_ports {track_ready stub_ready cand_data* cand_valid cand_last}]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$clk_edge -max $port_delay $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $port_delay $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# pclk ports, chain 15
set pclk_inputs [get_ports "apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* presetn scan_in\[$pclk_chain\]"]
set pclk_outputs [get_ports "apb_prdata* apb_pready apb_pslverr scan_out\[$pclk_chain\]"]
set_input_delay {*}$pclk_edge -max $port_delay $pclk_inputs
set_input_delay {*}$pclk_edge -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_edge -max $port_delay $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_outputs

# The locked bound on every crossing equals the 1.15 GHz period. The chains
# never cross between clocks, so shift keeps the functional crossings.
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
# is high and is read in clk only after the synchronized req.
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
