# LAUDATION-DPT scan shift mode (ps, fF)

# Clocks
# cfg_clk needs no clock of its own here, because scan_en holds its clock gate open.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: test mode on, every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports leaf_*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set port_budget [expr {$scan_period * 0.4}]

# Scan ports
set_input_delay {*}$scan -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional ports
set data_inputs [get_ports {ray_valid ray_data[*] hit_valid hit_data[*] leaf_ready disp_tvalid
    disp_tdata[*] disp_tlast csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready
    csr_araddr[*] csr_arvalid csr_rready test_mode scan_en}]
set data_outputs [get_ports {ray_ready hit_ready leaf_valid leaf_data[*] disp_tready csr_awready
    csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid csr_phase}]
set_input_delay {*}$scan -max $port_budget $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max $port_budget $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# Resets
# rst_n and cfg_rst_n are asynchronous and reach only the clear pins of the reset synchronizers in
# u_clocking, whose outputs test_mode holds inactive. Assertion gets the port budget of this mode.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Release is taken up by the two synchronizer stages, so there is no hold relation to keep.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
