# Cluster read-refresh status bit

set low [[ord::get_db_block] findNet spare_low]

# Add the copy of the maximum iteration count, on the ungated clock leaf and in the chain of the status FIFO's write
# pointer, beside the spares.
# The names carry the database's escaped brackets, as every register that the netlist brought does: sign-off reads
# the layout's instance names, and did not match bare brackets to the parasitics' escaped ones.
set names [lmap bit {0 1 2 3 4} {string cat refresh_iterations\\\[$bit\\\]_reg}]
set flops [eco_flops $names u_status_fifo.write_ptr[0]_reg ""]

# Load it from a register beat as engine 7 receives it (valid, first word, kind 1), and clear it in that reset.
set valid_first [eco_gate NOR2x1_ASAP7_75t_R refresh_valid_first \
    [list A [eco_inverted u_channel7.load_mask_out_reg] B [eco_inverted u_channel7.load_first_out_reg]]]
set register_kind [eco_gate NOR2x1_ASAP7_75t_R refresh_kind \
    [list A [eco_true u_channel7.load_kind_out[1]_reg refresh_kind_high] B [eco_inverted u_channel7.load_kind_out[0]_reg]]]
set register_word [eco_gate AO22x1_ASAP7_75t_R refresh_word \
    [list A1 $valid_first A2 $register_kind B1 $low B2 $low]]
set hold [eco_gate INVx2_ASAP7_75t_R refresh_hold [list A $register_word]]
# The reset register stands at channel 7, about 165 um west of the new gates, across engine 7: the edit's repeaters
# (eco_repeat_distance in the settings) drive such wires from beside their drivers.
set reset [eco_inverted u_channel7.reset_out_n_reg]
foreach bit {0 1 2 3 4} flop $flops {
    set next [eco_gate AO22x1_ASAP7_75t_R refresh_next_$bit [list A1 $register_word \
        A2 [eco_inverted u_channel7.load_data_out[$bit]_reg] B1 $hold B2 [eco_net_of $flop QN]]]
    eco_connect $flop D [eco_gate NOR2x1_ASAP7_75t_R refresh_data_$bit [list A $next B $reset]]
}

# Compare the status word's iteration count with the copy. Both come inverted, so their difference is unchanged.
set differs {}
foreach bit {0 1 2 3 4} flop $flops {
    lappend differs [eco_gate XOR2x1_ASAP7_75t_R refresh_differs_$bit \
        [list A [eco_inverted u_channel7.chain_status_out[[expr {16 + $bit}]]_reg] B [eco_net_of $flop QN]]]
}
set inputs {}
foreach pin {A B C D E} flop $flops {
    lappend inputs $pin [eco_net_of $flop QN]
}
set no_limit [eco_gate AND5x1_ASAP7_75t_R refresh_no_limit $inputs]

# ~refresh: the count differs, the copy is 0, the codeword did not converge, or it is malformed
set differs_low [eco_gate OR4x1_ASAP7_75t_R refresh_differs_low \
    [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
set no_refresh [eco_gate OR4x1_ASAP7_75t_R refresh_none [list A [lindex $differs 4] B $no_limit \
    C [eco_inverted u_channel7.chain_status_out[21]_reg] D [eco_true u_channel7.chain_status_out[23]_reg refresh_malformed]]]

# The status FIFO takes the limit bit set with the converged bit for a refresh. Every functional load of the limit
# register's inverted output takes ~(limit | refresh) instead.
set limit [eco_inverted u_channel7.chain_status_out[22]_reg]
set marked [eco_new_net eco_refresh_marked]
set moved [eco_move_loads $limit $marked]
eco_gate AO22x1_ASAP7_75t_R refresh_marked [list A1 $limit A2 $differs_low B1 $limit B2 $no_refresh] $marked
puts "ECO refresh: $moved loads of u_channel7.chain_status_out\[22\]_reg moved to limit or refresh"

# Split the FIFO's pair back into the read-refresh bit 27 and the limit bit 25 of the status word.
set limit_word [eco_inverted u_status_fifo.read_data[22]_reg]
eco_drive_port status_data[27] [eco_gate NOR2x1_ASAP7_75t_R refresh_status \
    [list A $limit_word B [eco_inverted u_status_fifo.read_data[21]_reg]]]
eco_drive_port status_data[25] [eco_gate NOR2x1_ASAP7_75t_R refresh_limit_status \
    [list A $limit_word B [eco_true u_status_fifo.read_data[21]_reg refresh_converged]]]
