# Small block for the views read-back (ps, fF)

create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set flops [get_lib_cells */DFFHQNx1_ASAP7_75t_L]
set_timing_derate -early 0.95 -cell_delay $flops

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 300 [get_ports {in_a in_b[*] in_spare}]
set_input_delay {*}$core -min 0 [get_ports {in_a in_b[*] in_spare}]
set_output_delay {*}$core -max 400 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
