# Cluster constraints, scan shift mode

# scan clocks
# Both clock pins carry the tester's scan clock, and every chain stays in one domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# Hold shift enable and test mode on, so every chain shifts, every clock gate passes the clock and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [all_outputs]
# The timing views are written without a driver on the clock pins, because the model would add its delay to every arc.
if {![info exists ::views_without_clock_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
}

# reset pins
# The tester holds both reset pins during shift, and each reaches the flip-flops of both domains through the bypass
# as data. Bound them like the functional reset at the registers, and drop hold. Through the bypass each pin also
# reaches the handshake outputs of both domains without a register. The pins carry no input delay, so those
# port-to-port paths stay unclocked and unchecked here, because the handshake outputs are not sampled in shift, only
# scan_out is.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# FIFO crossings
# The two scan clocks are not aligned, so the FIFO crossings keep their functional bounds and drop hold.
set pointers_in [get_pins {u_data_fifo.u_write_ptr_sync.stage1*/D u_status_fifo.u_write_ptr_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $pointers_in
set_false_path -hold -to $pointers_in
set returns_in [get_pins {u_data_fifo.u_read_ptr_sync.stage1*/D u_status_fifo.u_read_ptr_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $returns_in
set_false_path -hold -to $returns_in
set entries [get_cells {u_data_fifo.entry* u_status_fifo.entry*}]
set outputs [get_cells {u_data_fifo.read_data* u_status_fifo.read_data*}]
set_max_delay 1250 -ignore_clock_latency -from $entries -to $outputs
set_false_path -hold -from $entries -to $outputs

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {in_tdata* in_tvalid in_tlast in_tuser* scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {out_tready status_ready scan_in[8]}]
set fabric_outputs [get_ports {out_tdata* out_tvalid out_tlast out_tuser* status_data* status_valid scan_out[8]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
