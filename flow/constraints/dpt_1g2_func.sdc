# LAUDATION-DPT speed grade dpt_1g2, functional mode (ps, fF)
# Revision B's functional constraints at the grade's 1.2 GHz core clock (specification, section
# Speed grade dpt_1g2). Port budgets keep their values in ps; only csr_phase keeps its share of the
# core period.

# Clocks
set core_period 833
create_clock -name core_clk -period $core_period [get_ports clk]

# cfg_clk is the clock gate's output, high for the first half of every other core cycle.
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins u_clocking/u_cfg_gate/u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test ports are quasi-static in this mode: scan is off and the synchronizers run from the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Ray input, west
set_input_delay {*}$core -max 380 [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$core -max 380 [get_ports ray_ready]
set_output_delay {*}$core -min 0 [get_ports ray_ready]

# Hit return, west
set_input_delay {*}$core -max 470 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 470 [get_ports hit_ready]
set_output_delay {*}$core -min 0 [get_ports hit_ready]

# Leaf output, east
set_input_delay {*}$core -max 425 [get_ports leaf_ready]
set_input_delay {*}$core -min 0 [get_ports leaf_ready]
set_output_delay {*}$core -max 425 [get_ports {leaf_valid leaf_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {leaf_valid leaf_data[*]}]

# Displacement stream, north
set_input_delay {*}$core -max 330 [get_ports {disp_tvalid disp_tdata[*] disp_tlast}]
set_input_delay {*}$core -min 0 [get_ports {disp_tvalid disp_tdata[*] disp_tlast}]
set_output_delay {*}$core -max 330 [get_ports disp_tready]
set_output_delay {*}$core -min 0 [get_ports disp_tready]

# Registers (AXI4-Lite on cfg_clk) and the cfg_clk phase, south
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready
    csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*]
    csr_rresp[*] csr_rvalid}]
set_input_delay {*}$cfg -max 755 $csr_inputs
set_input_delay {*}$cfg -min 0 $csr_inputs
set_output_delay {*}$cfg -max 755 $csr_outputs
set_output_delay {*}$cfg -min 0 $csr_outputs
# csr_phase is sampled by the AXI4-Lite master on core_clk in every core cycle, so it keeps the share
# of the core period that it has at 1.06 GHz (755 of 943 ps), 667 of 833 ps.
set_output_delay {*}$core -max 667 [get_ports csr_phase]
set_output_delay {*}$core -min 0 [get_ports csr_phase]

# Test and scan ports, south
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {$core_period * 0.5}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {$core_period * 0.5}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets, south
# rst_n and cfg_rst_n are asynchronous and reach only the clear pins of the reset synchronizers in
# u_clocking (core, register and divider). Assertion gets half a core cycle from the port, the other half
# being the sender's, as for the other control ports.
set_max_delay [expr {$core_period * 0.5}] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Release is taken up by the two synchronizer stages, so there is no hold relation to keep.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
