# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name rd_clk -period 2034 [get_ports rd_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks rd_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk rd_clk pclk}]

# MODE
# Launch and capture are two functional pulses of one clock with scan_en held low, so every flop takes its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Under test the raw reset ports drive the domains in place of the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset inactive through an at-speed pattern.
set_case_analysis 1 [get_ports {rst_n rd_rst_n presetn}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# PORT BUDGETS
# At the processor level neighbouring scanned flops drive and read the ports at speed, so they keep the functional
# budgets. Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set dci_inputs [get_ports {dci_valid dci_last dci_data[*]}]
set_input_delay {*}$clk_outside -max 360 $dci_inputs
set_input_delay {*}$clk_outside -min 0 $dci_inputs
set_output_delay {*}$clk_outside -max 360 [get_ports dci_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports dci_ready]

set rd_clk_outside [at_mean_arrival rd_clk]
set map_inputs [get_ports {map_rd_en map_rd_addr[*]}]
set map_outputs [get_ports {map_rd_data[*] map_slot_ready[*]}]
set_input_delay {*}$rd_clk_outside -max 1000 $map_inputs
set_input_delay {*}$rd_clk_outside -min 0 $map_inputs
set_output_delay {*}$rd_clk_outside -max 900 $map_outputs
set_output_delay {*}$rd_clk_outside -min 0 $map_outputs

set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 21 run on clk, chain 22 on rd_clk and chain 23 on pclk. They carry no data between the two pulses, so
# they keep the functional mode's nominal 100 ps, which times their first and last flops against the port.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$clk_outside -max 100 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 100 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$rd_clk_outside -max 100 [get_ports {scan_in[22]}]
set_input_delay {*}$rd_clk_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$rd_clk_outside -max 100 [get_ports {scan_out[22]}]
set_output_delay {*}$rd_clk_outside -min 0 [get_ports {scan_out[22]}]
set_input_delay {*}$pclk_outside -max 100 [get_ports {scan_in[23]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$pclk_outside -max 100 [get_ports {scan_out[23]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[23]}]

# CLOCK CROSSINGS
# The tester pulses one of the three clocks in each pattern, so the crossings keep their functional bounds.
# APB requests, with their held address and data, enter clk behind a synchronized request. One clk period keeps the
# held words settled before the request is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, read data, error and the core reset reach pclk through synchronizers or behind the synchronized
# acknowledge. One clk period keeps the crossing as short as its faster side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The slot-ready levels reach rd_clk through a two-flop synchronizer. One clk period bounds the skew between its bits.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rd_clk]
# clk and rd_clk are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rd_clk]
