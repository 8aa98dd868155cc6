# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rd_clk -period 10000 [get_ports rd_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks rd_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk rd_clk pclk}]

# MODE
# In capture every flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Under test the raw reset ports drive the domains in place of the synchronizers, so the tester controls reset.
set_case_analysis 1 [get_ports scan_mode]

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
# The tester drives and samples every port at the 10 ns test period: 3 ns each way on the descriptor, read and
# scan ports and the APB's own 4 ns. Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set dci_inputs [get_ports {dci_valid dci_last dci_data[*]}]
set_input_delay {*}$clk_outside -max 3000 $dci_inputs
set_input_delay {*}$clk_outside -min 0 $dci_inputs
set_output_delay {*}$clk_outside -max 3000 [get_ports dci_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports dci_ready]

set rd_clk_outside [at_mean_arrival rd_clk]
set map_inputs [get_ports {map_rd_en map_rd_addr[*]}]
set map_outputs [get_ports {map_rd_data[*] map_slot_ready[*]}]
set_input_delay {*}$rd_clk_outside -max 3000 $map_inputs
set_input_delay {*}$rd_clk_outside -min 0 $map_inputs
set_output_delay {*}$rd_clk_outside -max 3000 $map_outputs
set_output_delay {*}$rd_clk_outside -min 0 $map_outputs

set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 21 run on clk, chain 22 on rd_clk and chain 23 on pclk. The tester takes 3 ns each way.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$clk_outside -max 3000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

set_input_delay {*}$rd_clk_outside -max 3000 [get_ports {scan_in[22]}]
set_input_delay {*}$rd_clk_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$rd_clk_outside -max 3000 [get_ports {scan_out[22]}]
set_output_delay {*}$rd_clk_outside -min 0 [get_ports {scan_out[22]}]

set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[23]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$pclk_outside -max 3000 [get_ports {scan_out[23]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[23]}]

# RESETS
# Each reset port is launched at its own clock's edge, so that the timer has a start for the bound below.
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous to clk. With scan_mode set it drives the whole domain's reset logic and the gated handshake
# output. The tester changes it only in a cycle without a capture pulse, so it is bounded to one test clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No capture edge follows a change of rst_n in the same tester cycle, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

set_input_delay 0 -clock rd_clk [get_ports rd_rst_n]
# rd_rst_n is asynchronous to rd_clk. With scan_mode set it drives the read pipeline's reset logic and the gated read
# outputs. The tester changes it only in a cycle without a capture pulse, so it is bounded to one test clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rd_rst_n]
# No capture edge follows a change of rd_rst_n in the same tester cycle, so it has no hold requirement.
set_false_path -hold -from [get_ports rd_rst_n]

set_input_delay 0 -clock pclk [get_ports presetn]
# presetn is asynchronous to pclk. With scan_mode set it drives the APB front end's reset logic and the gated
# handshake outputs. The tester changes it only in a cycle without a capture pulse, so it is bounded to one test clock
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# No capture edge follows a change of presetn in the same tester cycle, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The tester pulses one of the three clocks in each capture pattern, and they are not phase-aligned, so each
# functional crossing is bounded to one test clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk never capture in one pattern, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, read data, error and the core reset from clk to pclk, bounded to one test clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk never capture in one pattern, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The slot-ready levels from clk to rd_clk, bounded to one test clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rd_clk]
# clk and rd_clk never capture in one pattern, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rd_clk]
