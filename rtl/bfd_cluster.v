// Decoder cluster top
module bfd_cluster (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [255:0] in_tdata,
    input  wire         in_tvalid,
    input  wire         in_tlast,
    input  wire [16:0]  in_tuser,
    output wire         in_tready,
    input  wire         fabric_clk,
    input  wire         fabric_rst_n,
    output wire [255:0] out_tdata,
    output wire         out_tvalid,
    output wire         out_tlast,
    output wire [15:0]  out_tuser,
    input  wire         out_tready,
    output wire [31:0]  status_data,
    output wire         status_valid,
    input  wire         status_ready,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Either reset pin resets both domains, so the two sides of each FIFO
    // are always cleared together. Each domain's own pin asserts its
    // synchronizer at once; the other domain's pin is taken on this domain's
    // clock, so that no pin of one domain reaches a port of the other
    // without a register on that port's clock.
    wire core_reset_n;
    wire fabric_reset_n;

    bfd_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .other_rst_n (fabric_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_reset_n)
    );

    bfd_reset_sync u_fabric_reset_sync (
        .clk         (fabric_clk),
        .async_rst_n (fabric_rst_n),
        .other_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (fabric_reset_n)
    );

    // dispatch to channel 0
    wire [7:0]    dispatch_mask;
    wire          dispatch_first;
    wire          dispatch_last;
    wire [1:0]    dispatch_kind;
    wire [15:0]   dispatch_tag;
    wire [127:0]  dispatch_data;

    // channel stages, engine k at index k
    wire [7:0]    channel_reset_n;
    wire [7:0]    load_first;
    wire [7:0]    load_last;
    wire [15:0]   load_kind;
    wire [127:0]  load_tag;
    wire [1023:0] load_data;
    wire [7:0]    chain_valid;
    wire [1023:0] chain_data;
    wire [191:0]  chain_status;
    wire [7:0]    idle;

    wire [7:0]    mask0;
    wire [7:1]    mask1;
    wire [7:2]    mask2;
    wire [7:3]    mask3;
    wire [7:4]    mask4;
    wire [7:5]    mask5;
    wire [7:6]    mask6;
    wire [7:7]    mask7;
    wire [7:0]    free0;
    wire [7:1]    free1;
    wire [7:2]    free2;
    wire [7:3]    free3;
    wire [7:4]    free4;
    wire [7:5]    free5;
    wire [7:6]    free6;
    wire [7:7]    free7;
    wire [0:0]    ready0;
    wire [1:0]    ready1;
    wire [2:0]    ready2;
    wire [3:0]    ready3;
    wire [4:0]    ready4;
    wire [5:0]    ready5;
    wire [6:0]    ready6;
    wire [7:0]    ready7;
    wire [0:0]    grant0;
    wire [1:0]    grant1;
    wire [2:0]    grant2;
    wire [3:0]    grant3;
    wire [4:0]    grant4;
    wire [5:0]    grant5;
    wire [6:0]    grant6;
    wire [7:0]    grant7;

    // engine ports
    wire [7:0]    ld_free;
    wire [7:0]    ld_idle;
    wire [7:0]    rs_valid;
    wire [1023:0] rs_data;
    wire [255:0]  rs_status;
    wire [7:0]    rs_ready;
    wire [63:0]   scan_link;

    // collector and FIFOs
    wire [7:0]    collector_grant;
    wire [4:0]    data_read_ptr;
    wire [2:0]    status_read_ptr;
    wire          data_write_low;
    wire          data_write_push;
    wire [127:0]  data_low;
    wire [144:0]  data_high;
    wire          status_push;
    wire [15:0]   status_low;
    wire [7:0]    status_high;
    wire          data_valid;
    wire [272:0]  data_beat;
    wire          status_word_valid;
    wire [23:0]   status_word;

    bfd_dispatch u_dispatch (
        .core_clk   (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .in_tdata   (in_tdata),
        .in_tvalid  (in_tvalid),
        .in_tlast   (in_tlast),
        .in_tuser   (in_tuser),
        .in_tready  (in_tready),
        .load_mask  (dispatch_mask),
        .load_first (dispatch_first),
        .load_last  (dispatch_last),
        .load_kind  (dispatch_kind),
        .load_tag   (dispatch_tag),
        .load_data  (dispatch_data),
        .free_pulse (free0),
        .all_idle   (idle[0])
    );

    // Channel k registers the load word for engines k to 7, the ld_free bits
    // of engines k to 7, and the rs_ready and rs_grant bits of engines 0 to k.
    // Bit k of its mask is ld_valid of engine k, and bit k of its grant vector
    // is rs_grant of engine k. The collector counts the words of each result
    // itself, so rs_last is left open.

    bfd_channel #(
        .INDEX (0)
    ) u_channel0 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (core_reset_n),
        .reset_out_n      (channel_reset_n[0]),
        .load_mask_in     (dispatch_mask),
        .load_first_in    (dispatch_first),
        .load_last_in     (dispatch_last),
        .load_kind_in     (dispatch_kind),
        .load_tag_in      (dispatch_tag),
        .load_data_in     (dispatch_data),
        .load_mask_out    (mask0),
        .load_first_out   (load_first[0]),
        .load_last_out    (load_last[0]),
        .load_kind_out    (load_kind[2*0 +: 2]),
        .load_tag_out     (load_tag[16*0 +: 16]),
        .load_data_out    (load_data[128*0 +: 128]),
        .chain_valid_in   (1'b0),
        .chain_data_in    (128'd0),
        .chain_status_in  (24'd0),
        .rs_valid         (rs_valid[0]),
        .rs_data          (rs_data[128*0 +: 128]),
        .rs_status        (rs_status[32*0 +: 32]),
        .chain_valid_out  (chain_valid[0]),
        .chain_data_out   (chain_data[128*0 +: 128]),
        .chain_status_out (chain_status[24*0 +: 24]),
        .free_in          ({free1, ld_free[0]}),
        .free_out         (free0),
        .ld_idle          (ld_idle[0]),
        .idle_in          (idle[1]),
        .idle_out         (idle[0]),
        .ready_in         (rs_ready[0]),
        .ready_out        (ready0),
        .grant_in         (grant1[0:0]),
        .grant_out        (grant0)
    );

    bfd_engine u_engine0 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[0]),
        .ld_valid  (mask0[0]),
        .ld_first  (load_first[0]),
        .ld_last   (load_last[0]),
        .ld_kind   (load_kind[2*0 +: 2]),
        .ld_data   (load_data[128*0 +: 128]),
        .ld_tag    (load_tag[16*0 +: 16]),
        .ld_free   (ld_free[0]),
        .ld_idle   (ld_idle[0]),
        .rs_valid  (rs_valid[0]),
        .rs_last   (),
        .rs_data   (rs_data[128*0 +: 128]),
        .rs_status (rs_status[32*0 +: 32]),
        .rs_ready  (rs_ready[0]),
        .rs_grant  (grant0[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:0]),
        .scan_out  (scan_link[8*0 +: 8])
    );

    bfd_channel #(
        .INDEX (1)
    ) u_channel1 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[0]),
        .reset_out_n      (channel_reset_n[1]),
        .load_mask_in     (mask0[7:1]),
        .load_first_in    (load_first[0]),
        .load_last_in     (load_last[0]),
        .load_kind_in     (load_kind[2*0 +: 2]),
        .load_tag_in      (load_tag[16*0 +: 16]),
        .load_data_in     (load_data[128*0 +: 128]),
        .load_mask_out    (mask1),
        .load_first_out   (load_first[1]),
        .load_last_out    (load_last[1]),
        .load_kind_out    (load_kind[2*1 +: 2]),
        .load_tag_out     (load_tag[16*1 +: 16]),
        .load_data_out    (load_data[128*1 +: 128]),
        .chain_valid_in   (chain_valid[0]),
        .chain_data_in    (chain_data[128*0 +: 128]),
        .chain_status_in  (chain_status[24*0 +: 24]),
        .rs_valid         (rs_valid[1]),
        .rs_data          (rs_data[128*1 +: 128]),
        .rs_status        (rs_status[32*1 +: 32]),
        .chain_valid_out  (chain_valid[1]),
        .chain_data_out   (chain_data[128*1 +: 128]),
        .chain_status_out (chain_status[24*1 +: 24]),
        .free_in          ({free2, ld_free[1]}),
        .free_out         (free1),
        .ld_idle          (ld_idle[1]),
        .idle_in          (idle[2]),
        .idle_out         (idle[1]),
        .ready_in         ({rs_ready[1], ready0}),
        .ready_out        (ready1),
        .grant_in         (grant2[1:0]),
        .grant_out        (grant1)
    );

    bfd_engine u_engine1 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[1]),
        .ld_valid  (mask1[1]),
        .ld_first  (load_first[1]),
        .ld_last   (load_last[1]),
        .ld_kind   (load_kind[2*1 +: 2]),
        .ld_data   (load_data[128*1 +: 128]),
        .ld_tag    (load_tag[16*1 +: 16]),
        .ld_free   (ld_free[1]),
        .ld_idle   (ld_idle[1]),
        .rs_valid  (rs_valid[1]),
        .rs_last   (),
        .rs_data   (rs_data[128*1 +: 128]),
        .rs_status (rs_status[32*1 +: 32]),
        .rs_ready  (rs_ready[1]),
        .rs_grant  (grant1[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*0 +: 8]),
        .scan_out  (scan_link[8*1 +: 8])
    );

    bfd_channel #(
        .INDEX (2)
    ) u_channel2 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[1]),
        .reset_out_n      (channel_reset_n[2]),
        .load_mask_in     (mask1[7:2]),
        .load_first_in    (load_first[1]),
        .load_last_in     (load_last[1]),
        .load_kind_in     (load_kind[2*1 +: 2]),
        .load_tag_in      (load_tag[16*1 +: 16]),
        .load_data_in     (load_data[128*1 +: 128]),
        .load_mask_out    (mask2),
        .load_first_out   (load_first[2]),
        .load_last_out    (load_last[2]),
        .load_kind_out    (load_kind[2*2 +: 2]),
        .load_tag_out     (load_tag[16*2 +: 16]),
        .load_data_out    (load_data[128*2 +: 128]),
        .chain_valid_in   (chain_valid[1]),
        .chain_data_in    (chain_data[128*1 +: 128]),
        .chain_status_in  (chain_status[24*1 +: 24]),
        .rs_valid         (rs_valid[2]),
        .rs_data          (rs_data[128*2 +: 128]),
        .rs_status        (rs_status[32*2 +: 32]),
        .chain_valid_out  (chain_valid[2]),
        .chain_data_out   (chain_data[128*2 +: 128]),
        .chain_status_out (chain_status[24*2 +: 24]),
        .free_in          ({free3, ld_free[2]}),
        .free_out         (free2),
        .ld_idle          (ld_idle[2]),
        .idle_in          (idle[3]),
        .idle_out         (idle[2]),
        .ready_in         ({rs_ready[2], ready1}),
        .ready_out        (ready2),
        .grant_in         (grant3[2:0]),
        .grant_out        (grant2)
    );

    bfd_engine u_engine2 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[2]),
        .ld_valid  (mask2[2]),
        .ld_first  (load_first[2]),
        .ld_last   (load_last[2]),
        .ld_kind   (load_kind[2*2 +: 2]),
        .ld_data   (load_data[128*2 +: 128]),
        .ld_tag    (load_tag[16*2 +: 16]),
        .ld_free   (ld_free[2]),
        .ld_idle   (ld_idle[2]),
        .rs_valid  (rs_valid[2]),
        .rs_last   (),
        .rs_data   (rs_data[128*2 +: 128]),
        .rs_status (rs_status[32*2 +: 32]),
        .rs_ready  (rs_ready[2]),
        .rs_grant  (grant2[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*1 +: 8]),
        .scan_out  (scan_link[8*2 +: 8])
    );

    bfd_channel #(
        .INDEX (3)
    ) u_channel3 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[2]),
        .reset_out_n      (channel_reset_n[3]),
        .load_mask_in     (mask2[7:3]),
        .load_first_in    (load_first[2]),
        .load_last_in     (load_last[2]),
        .load_kind_in     (load_kind[2*2 +: 2]),
        .load_tag_in      (load_tag[16*2 +: 16]),
        .load_data_in     (load_data[128*2 +: 128]),
        .load_mask_out    (mask3),
        .load_first_out   (load_first[3]),
        .load_last_out    (load_last[3]),
        .load_kind_out    (load_kind[2*3 +: 2]),
        .load_tag_out     (load_tag[16*3 +: 16]),
        .load_data_out    (load_data[128*3 +: 128]),
        .chain_valid_in   (chain_valid[2]),
        .chain_data_in    (chain_data[128*2 +: 128]),
        .chain_status_in  (chain_status[24*2 +: 24]),
        .rs_valid         (rs_valid[3]),
        .rs_data          (rs_data[128*3 +: 128]),
        .rs_status        (rs_status[32*3 +: 32]),
        .chain_valid_out  (chain_valid[3]),
        .chain_data_out   (chain_data[128*3 +: 128]),
        .chain_status_out (chain_status[24*3 +: 24]),
        .free_in          ({free4, ld_free[3]}),
        .free_out         (free3),
        .ld_idle          (ld_idle[3]),
        .idle_in          (idle[4]),
        .idle_out         (idle[3]),
        .ready_in         ({rs_ready[3], ready2}),
        .ready_out        (ready3),
        .grant_in         (grant4[3:0]),
        .grant_out        (grant3)
    );

    bfd_engine u_engine3 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[3]),
        .ld_valid  (mask3[3]),
        .ld_first  (load_first[3]),
        .ld_last   (load_last[3]),
        .ld_kind   (load_kind[2*3 +: 2]),
        .ld_data   (load_data[128*3 +: 128]),
        .ld_tag    (load_tag[16*3 +: 16]),
        .ld_free   (ld_free[3]),
        .ld_idle   (ld_idle[3]),
        .rs_valid  (rs_valid[3]),
        .rs_last   (),
        .rs_data   (rs_data[128*3 +: 128]),
        .rs_status (rs_status[32*3 +: 32]),
        .rs_ready  (rs_ready[3]),
        .rs_grant  (grant3[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*2 +: 8]),
        .scan_out  (scan_link[8*3 +: 8])
    );

    bfd_channel #(
        .INDEX (4)
    ) u_channel4 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[3]),
        .reset_out_n      (channel_reset_n[4]),
        .load_mask_in     (mask3[7:4]),
        .load_first_in    (load_first[3]),
        .load_last_in     (load_last[3]),
        .load_kind_in     (load_kind[2*3 +: 2]),
        .load_tag_in      (load_tag[16*3 +: 16]),
        .load_data_in     (load_data[128*3 +: 128]),
        .load_mask_out    (mask4),
        .load_first_out   (load_first[4]),
        .load_last_out    (load_last[4]),
        .load_kind_out    (load_kind[2*4 +: 2]),
        .load_tag_out     (load_tag[16*4 +: 16]),
        .load_data_out    (load_data[128*4 +: 128]),
        .chain_valid_in   (chain_valid[3]),
        .chain_data_in    (chain_data[128*3 +: 128]),
        .chain_status_in  (chain_status[24*3 +: 24]),
        .rs_valid         (rs_valid[4]),
        .rs_data          (rs_data[128*4 +: 128]),
        .rs_status        (rs_status[32*4 +: 32]),
        .chain_valid_out  (chain_valid[4]),
        .chain_data_out   (chain_data[128*4 +: 128]),
        .chain_status_out (chain_status[24*4 +: 24]),
        .free_in          ({free5, ld_free[4]}),
        .free_out         (free4),
        .ld_idle          (ld_idle[4]),
        .idle_in          (idle[5]),
        .idle_out         (idle[4]),
        .ready_in         ({rs_ready[4], ready3}),
        .ready_out        (ready4),
        .grant_in         (grant5[4:0]),
        .grant_out        (grant4)
    );

    bfd_engine u_engine4 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[4]),
        .ld_valid  (mask4[4]),
        .ld_first  (load_first[4]),
        .ld_last   (load_last[4]),
        .ld_kind   (load_kind[2*4 +: 2]),
        .ld_data   (load_data[128*4 +: 128]),
        .ld_tag    (load_tag[16*4 +: 16]),
        .ld_free   (ld_free[4]),
        .ld_idle   (ld_idle[4]),
        .rs_valid  (rs_valid[4]),
        .rs_last   (),
        .rs_data   (rs_data[128*4 +: 128]),
        .rs_status (rs_status[32*4 +: 32]),
        .rs_ready  (rs_ready[4]),
        .rs_grant  (grant4[4]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*3 +: 8]),
        .scan_out  (scan_link[8*4 +: 8])
    );

    bfd_channel #(
        .INDEX (5)
    ) u_channel5 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[4]),
        .reset_out_n      (channel_reset_n[5]),
        .load_mask_in     (mask4[7:5]),
        .load_first_in    (load_first[4]),
        .load_last_in     (load_last[4]),
        .load_kind_in     (load_kind[2*4 +: 2]),
        .load_tag_in      (load_tag[16*4 +: 16]),
        .load_data_in     (load_data[128*4 +: 128]),
        .load_mask_out    (mask5),
        .load_first_out   (load_first[5]),
        .load_last_out    (load_last[5]),
        .load_kind_out    (load_kind[2*5 +: 2]),
        .load_tag_out     (load_tag[16*5 +: 16]),
        .load_data_out    (load_data[128*5 +: 128]),
        .chain_valid_in   (chain_valid[4]),
        .chain_data_in    (chain_data[128*4 +: 128]),
        .chain_status_in  (chain_status[24*4 +: 24]),
        .rs_valid         (rs_valid[5]),
        .rs_data          (rs_data[128*5 +: 128]),
        .rs_status        (rs_status[32*5 +: 32]),
        .chain_valid_out  (chain_valid[5]),
        .chain_data_out   (chain_data[128*5 +: 128]),
        .chain_status_out (chain_status[24*5 +: 24]),
        .free_in          ({free6, ld_free[5]}),
        .free_out         (free5),
        .ld_idle          (ld_idle[5]),
        .idle_in          (idle[6]),
        .idle_out         (idle[5]),
        .ready_in         ({rs_ready[5], ready4}),
        .ready_out        (ready5),
        .grant_in         (grant6[5:0]),
        .grant_out        (grant5)
    );

    bfd_engine u_engine5 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[5]),
        .ld_valid  (mask5[5]),
        .ld_first  (load_first[5]),
        .ld_last   (load_last[5]),
        .ld_kind   (load_kind[2*5 +: 2]),
        .ld_data   (load_data[128*5 +: 128]),
        .ld_tag    (load_tag[16*5 +: 16]),
        .ld_free   (ld_free[5]),
        .ld_idle   (ld_idle[5]),
        .rs_valid  (rs_valid[5]),
        .rs_last   (),
        .rs_data   (rs_data[128*5 +: 128]),
        .rs_status (rs_status[32*5 +: 32]),
        .rs_ready  (rs_ready[5]),
        .rs_grant  (grant5[5]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*4 +: 8]),
        .scan_out  (scan_link[8*5 +: 8])
    );

    bfd_channel #(
        .INDEX (6)
    ) u_channel6 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[5]),
        .reset_out_n      (channel_reset_n[6]),
        .load_mask_in     (mask5[7:6]),
        .load_first_in    (load_first[5]),
        .load_last_in     (load_last[5]),
        .load_kind_in     (load_kind[2*5 +: 2]),
        .load_tag_in      (load_tag[16*5 +: 16]),
        .load_data_in     (load_data[128*5 +: 128]),
        .load_mask_out    (mask6),
        .load_first_out   (load_first[6]),
        .load_last_out    (load_last[6]),
        .load_kind_out    (load_kind[2*6 +: 2]),
        .load_tag_out     (load_tag[16*6 +: 16]),
        .load_data_out    (load_data[128*6 +: 128]),
        .chain_valid_in   (chain_valid[5]),
        .chain_data_in    (chain_data[128*5 +: 128]),
        .chain_status_in  (chain_status[24*5 +: 24]),
        .rs_valid         (rs_valid[6]),
        .rs_data          (rs_data[128*6 +: 128]),
        .rs_status        (rs_status[32*6 +: 32]),
        .chain_valid_out  (chain_valid[6]),
        .chain_data_out   (chain_data[128*6 +: 128]),
        .chain_status_out (chain_status[24*6 +: 24]),
        .free_in          ({free7, ld_free[6]}),
        .free_out         (free6),
        .ld_idle          (ld_idle[6]),
        .idle_in          (idle[7]),
        .idle_out         (idle[6]),
        .ready_in         ({rs_ready[6], ready5}),
        .ready_out        (ready6),
        .grant_in         (grant7[6:0]),
        .grant_out        (grant6)
    );

    bfd_engine u_engine6 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[6]),
        .ld_valid  (mask6[6]),
        .ld_first  (load_first[6]),
        .ld_last   (load_last[6]),
        .ld_kind   (load_kind[2*6 +: 2]),
        .ld_data   (load_data[128*6 +: 128]),
        .ld_tag    (load_tag[16*6 +: 16]),
        .ld_free   (ld_free[6]),
        .ld_idle   (ld_idle[6]),
        .rs_valid  (rs_valid[6]),
        .rs_last   (),
        .rs_data   (rs_data[128*6 +: 128]),
        .rs_status (rs_status[32*6 +: 32]),
        .rs_ready  (rs_ready[6]),
        .rs_grant  (grant6[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*5 +: 8]),
        .scan_out  (scan_link[8*6 +: 8])
    );

    bfd_channel #(
        .INDEX (7)
    ) u_channel7 (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .reset_in_n       (channel_reset_n[6]),
        .reset_out_n      (channel_reset_n[7]),
        .load_mask_in     (mask6[7:7]),
        .load_first_in    (load_first[6]),
        .load_last_in     (load_last[6]),
        .load_kind_in     (load_kind[2*6 +: 2]),
        .load_tag_in      (load_tag[16*6 +: 16]),
        .load_data_in     (load_data[128*6 +: 128]),
        .load_mask_out    (mask7),
        .load_first_out   (load_first[7]),
        .load_last_out    (load_last[7]),
        .load_kind_out    (load_kind[2*7 +: 2]),
        .load_tag_out     (load_tag[16*7 +: 16]),
        .load_data_out    (load_data[128*7 +: 128]),
        .chain_valid_in   (chain_valid[6]),
        .chain_data_in    (chain_data[128*6 +: 128]),
        .chain_status_in  (chain_status[24*6 +: 24]),
        .rs_valid         (rs_valid[7]),
        .rs_data          (rs_data[128*7 +: 128]),
        .rs_status        (rs_status[32*7 +: 32]),
        .chain_valid_out  (chain_valid[7]),
        .chain_data_out   (chain_data[128*7 +: 128]),
        .chain_status_out (chain_status[24*7 +: 24]),
        .free_in          (ld_free[7]),
        .free_out         (free7),
        .ld_idle          (ld_idle[7]),
        .idle_in          (1'b1),
        .idle_out         (idle[7]),
        .ready_in         ({rs_ready[7], ready6}),
        .ready_out        (ready7),
        .grant_in         (collector_grant),
        .grant_out        (grant7)
    );

    bfd_engine u_engine7 (
        .core_clk  (core_clk),
        .rst_n     (channel_reset_n[7]),
        .ld_valid  (mask7[7]),
        .ld_first  (load_first[7]),
        .ld_last   (load_last[7]),
        .ld_kind   (load_kind[2*7 +: 2]),
        .ld_data   (load_data[128*7 +: 128]),
        .ld_tag    (load_tag[16*7 +: 16]),
        .ld_free   (ld_free[7]),
        .ld_idle   (ld_idle[7]),
        .rs_valid  (rs_valid[7]),
        .rs_last   (),
        .rs_data   (rs_data[128*7 +: 128]),
        .rs_status (rs_status[32*7 +: 32]),
        .rs_ready  (rs_ready[7]),
        .rs_grant  (grant7[7]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_link[8*6 +: 8]),
        .scan_out  (scan_link[8*7 +: 8])
    );

    bfd_collector u_collector (
        .core_clk        (core_clk),
        .rst_n           (channel_reset_n[7]),
        .ready_in        (ready7),
        .grant_out       (collector_grant),
        .chain_valid     (chain_valid[7]),
        .chain_data      (chain_data[128*7 +: 128]),
        .chain_status    (chain_status[24*7 +: 24]),
        .data_read_ptr   (data_read_ptr),
        .status_read_ptr (status_read_ptr),
        .data_write_low  (data_write_low),
        .data_write_push (data_write_push),
        .data_low        (data_low),
        .data_high       (data_high),
        .status_push     (status_push),
        .status_low      (status_low),
        .status_high     (status_high)
    );

    // The write sides of both FIFOs take the collector's reset, staged along
    // the channels to the east end, so that no register there is reset from
    // the synchronizer at the west end in one cycle. That reset asserts eight
    // core cycles after the core domain's. A reset pulse of the minimum length
    // (interface specification, Resets) keeps both sides in reset together
    // before the read side is released, so the read side samples a cleared
    // write pointer.
    bfd_async_fifo #(
        .ADDR_WIDTH  (4),
        .LOW_WIDTH   (128),
        .HIGH_WIDTH  (145),
        .HOLD_OUTPUT (0)
    ) u_data_fifo (
        .scan_en         (scan_en),
        .write_clk       (core_clk),
        .write_rst_n     (channel_reset_n[7]),
        .write_low       (data_write_low),
        .write_push      (data_write_push),
        .write_data_low  (data_low),
        .write_data_high (data_high),
        .write_read_ptr  (data_read_ptr),
        .read_clk        (fabric_clk),
        .read_rst_n      (fabric_reset_n),
        .read_valid      (data_valid),
        .read_ready      (out_tready),
        .read_data       (data_beat)
    );

    // The status FIFO frees an entry only when its word is taken, so the
    // status path holds exactly four words.
    bfd_async_fifo #(
        .ADDR_WIDTH  (2),
        .LOW_WIDTH   (16),
        .HIGH_WIDTH  (8),
        .HOLD_OUTPUT (1)
    ) u_status_fifo (
        .scan_en         (scan_en),
        .write_clk       (core_clk),
        .write_rst_n     (channel_reset_n[7]),
        .write_low       (status_push),
        .write_push      (status_push),
        .write_data_low  (status_low),
        .write_data_high (status_high),
        .write_read_ptr  (status_read_ptr),
        .read_clk        (fabric_clk),
        .read_rst_n      (fabric_reset_n),
        .read_valid      (status_word_valid),
        .read_ready      (status_ready),
        .read_data       (status_word)
    );

    // output ports
    assign out_tdata = data_beat[255:0];
    assign out_tuser = data_beat[271:256];
    assign out_tlast = data_beat[272];
    assign out_tvalid = data_valid & fabric_reset_n;

    // status word, bit 27 reserved
    assign status_data = {5'd0, status_word[23:21], 3'd0, status_word[20:0]};
    assign status_valid = status_word_valid & fabric_reset_n;

    // scan chains through the engines, chain 8 not stitched yet
    assign scan_out = {1'b0, scan_link[8*7 +: 8]};

endmodule
