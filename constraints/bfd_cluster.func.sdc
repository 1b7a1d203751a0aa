# Cluster constraints, functional mode

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# buffer fabric clock
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# Hold scan shift and the reset bypass off, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Each reset pin clears its own domain's synchronizer and the first two stages of the other domain's, and is
# released through both, so neither pin carries an input delay. A pin reaches its own domain's registers and
# handshake ports, and of the other domain only that synchronizer, whose last two stages are clocked: the placement
# checks fail where a pin reaches a port of the other clock (reset_domains in the cluster's placement settings).
# Bound each pin's paths to two core cycles, well inside the minimum reset length of 10 ns, and drop hold.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n] -to [concat [all_registers] \
    [get_ports in_tready]]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [concat [all_registers] \
    [get_ports {out_tdata* out_tvalid out_tlast out_tuser* status_data* status_valid}]]
set_false_path -hold -from $resets

# FIFO crossings
# The write and return pointers are Gray coded into two-flop synchronizers, so only their skew matters. Bound each
# bit to one core period so that the synchronizers see at most one bit change at a time, and drop hold. The bounds
# are set on the synchronizers' data pins, since synthesis merges a Gray bit with the binary count's top bit and
# the driving register then has the binary name.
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

# scan inputs
# The shift enable is held at 0 here, so every flip-flop takes D and the scan inputs reach only pins that are not
# selected. Their setup paths are false, and their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]

# port budgets, core side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {in_tdata* in_tvalid in_tlast in_tuser* scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# port budgets, fabric side
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 550 [get_ports {out_tready scan_in[8]}]
set_input_delay {*}$fabric -max 500 [get_ports status_ready]
set_input_delay {*}$fabric -min 0 [get_ports {out_tready status_ready scan_in[8]}]
set_output_delay {*}$fabric -max 550 [get_ports {out_tdata* out_tvalid out_tlast out_tuser* scan_out[8]}]
set_output_delay {*}$fabric -max 500 [get_ports {status_data* status_valid}]
set_output_delay {*}$fabric -min 0 [get_ports {out_tdata* out_tvalid out_tlast out_tuser* scan_out[8] status_data*
    status_valid}]
