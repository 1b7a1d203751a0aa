// Cluster testbench
`timescale 1ns / 1ps

module bfd_cluster_tb;

  localparam int BEATS = 80;
  localparam int CONFIG_BEATS = 41;
  localparam int IN_MAX = 131072;
  localparam int STATUS_MAX = 8192;
  localparam int CONFIG_MAX = 256;
  localparam int STATUS_DEPTH = 4;
  localparam int CODEWORD_BYTES = 2560;
  localparam int ITERATION_CYCLES = 320;
  localparam int OTHER_PIN_EDGES = 2;
  localparam int RELEASE_EDGES = 4;
  localparam int STALL_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 3000000;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic [255:0] in_tdata;
  logic         in_tvalid;
  logic         in_tlast;
  logic [16:0]  in_tuser;
  logic         out_tready;
  logic         status_ready;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire          in_tready;
  wire [255:0]  out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  wire [15:0]   out_tuser;
  wire [31:0]   status_data;
  wire          status_valid;
  wire [8:0]    scan_out;

  bfd_cluster dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .in_tready    (in_tready),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_tready   (out_tready),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  real         period_ns;
  real         fabric_period_ns;
  real         fabric_phase_ns;
  real         reset_min_ns;
  real         core_skew_ns;
  real         fabric_skew_ns;
  string       test_name;
  int          seed;
  int          errors;
  longint      cycle;
  longint      fabric_cycle;
  longint      last_progress;
  int unsigned rng_state [4];

  // sender state
  int          cluster_config;
  int          table_config;
  bit          config_sending;
  longint      config_done_cycle;
  int          epoch;
  int          in_gap_pct;
  bit          noisy_tuser;
  int          driver_busy;
  int          item_kind [$];
  int          item_arg [$];
  int          sent_tags [$];
  bit          used_tag [int];
  int          tag_next;
  int          post_reset_kind;
  int          post_reset_arg;

  // codewords inside the cluster, by tag
  int          open_codeword [int];
  bit          open_default [int];
  bit          open_status [int];
  bit          open_started [int];
  bit          open_data [int];
  real         history_last_time [int];
  int          history_order [int];
  int          lost_total;
  bit          stale_tag [int];

  // receiver state
  int          ready_mode;
  bit          out_hold;
  bit          status_hold;
  int          duty_out;
  int          duty_status;
  bit          next_out_ready;
  bit          next_status_ready;
  int          rx_index;
  int          rx_tag;
  bit          rx_known;
  bit          rx_flagged;
  bit          rx_first_seen;
  int          packets_started;
  int          packets_done;
  int          statuses_taken;
  int          packet_sequence;
  int          status_order [$];
  int          packet_order [$];
  bit          status_ready_held;
  bit          out_pending;
  logic [272:0] out_pending_bits;
  bit          status_pending;
  logic [31:0] status_pending_bits;
  int          completed;
  int          iteration_sum;
  real         done_time [$];

  // reset state of each domain, from the pins and its clock's edges
  bit          core_in_reset;
  bit          fabric_in_reset;
  int          core_low_edges;
  int          core_high_edges;
  int          fabric_low_edges;
  int          fabric_high_edges;
  bit          core_opened;
  bit          core_watch;
  logic        core_watch_bit;
  bit          fabric_watch;
  logic [1:0]  fabric_watch_bits;
  int          resets_total;
  bit          beat_taken_before;
  real         fabric_shift_ns;
  real         phase_step_ns;

  // pseudo-random streams: 0 input, 1 spare, 2 test, 3 output
  function automatic int unsigned random32(input int stream);
    int unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic void seed_streams(input int value);
    for (int i = 0; i < 4; i++)
      rng_state[i] = 32'h9E3779B9 ^ (32'(value) * 32'h85EBCA6B) ^ (32'(i + 1) * 32'hC2B2AE35);
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random32(stream) % limit);
  endfunction

  function automatic logic [255:0] random_beat(input int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32(stream);
    return value;
  endfunction

  task automatic finish_run();
    $display("[%0.1f ns] %s: %0d codewords checked, %0d lost to %0d resets", $realtime, test_name, completed,
             lost_total, resets_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0.1f ns] %s: %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0.1f ns, core cycle %0d] %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // vector library
  logic [31:0]  meta_mem   [0:2];
  logic [255:0] config_mem [0:CONFIG_MAX-1];
  logic [279:0] in_mem     [0:IN_MAX-1];
  logic [271:0] out_mem    [0:IN_MAX-1];
  logic [31:0]  status_mem [0:STATUS_MAX-1];

  logic [255:0] beat_data [$];
  logic [16:0]  beat_user [$];

  int           pkt_first [$];
  int           pkt_beats [$];
  bit           pkt_config [$];
  int           pkt_codeword [$];

  int           cw_packet [$];
  int           cw_out [$];
  logic [31:0]  cw_status [$];
  int           cw_config [$];
  logic [15:0]  cw_tag [$];

  logic [255:0] expected_beat [$];
  logic [255:0] config_beat [$];
  int           config_count;
  logic [255:0] config_work [0:CONFIG_BEATS-1];

  int           set_packet0 [$];
  int           set_packets [$];
  int           set_codeword0 [$];
  int           set_codewords [$];
  int           set_config0 [$];

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // look up the configuration in config_work, adding it if new
  function automatic int config_id();
    bit same;
    for (int id = 0; id < config_count; id++) begin
      same = 1;
      for (int j = 0; j < CONFIG_BEATS; j++)
        if (config_beat[CONFIG_BEATS * id + j] !== config_work[j])
          same = 0;
      if (same)
        return id;
    end
    for (int j = 0; j < CONFIG_BEATS; j++)
      config_beat.push_back(config_work[j]);
    config_count++;
    return config_count - 1;
  endfunction

  // state after a configuration packet; -1 stands for unknown
  function automatic int apply_packet(input int base, input int packet);
    int beats;
    beats = pkt_beats[packet] < CONFIG_BEATS ? pkt_beats[packet] : CONFIG_BEATS;
    if (base < 0 && beats < CONFIG_BEATS)
      return -1;
    for (int j = 0; j < CONFIG_BEATS; j++)
      config_work[j] = base < 0 ? 256'b0 : config_beat[CONFIG_BEATS * base + j];
    for (int j = 0; j < beats; j++)
      config_work[j] = beat_data[pkt_first[packet] + j];
    return config_id();
  endfunction

  // registers at their reset values, table kept
  function automatic int default_config(input int table_source);
    if (table_source < 0)
      return -1;
    for (int j = 0; j < CONFIG_BEATS; j++)
      config_work[j] = config_beat[CONFIG_BEATS * table_source + j];
    config_work[0] = 256'b0;
    for (int e = 0; e < 8; e++)
      config_work[0][72 + 16 * e +: 3] = 3'd2;
    return config_id();
  endfunction

  task automatic vector_error(input string name, input string message);
    $display("ERROR vector set %s: %s", name, message);
    errors++;
    finish_run();
  endtask

  task automatic load_set(input string name, output int set);
    string  dir;
    int     n_beats;
    int     n_codewords;
    int     n_config;
    int     start;
    int     packet;
    int     codeword;
    int     state;
    int     first_packet;
    int     first_codeword;
    logic [15:0] tag;

    dir = {"tests/cases/", name, "/"};
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    if (!readable({dir, "meta.hex"}) || !readable({dir, "config.hex"}) || !readable({dir, "in.hex"})
        || !readable({dir, "out.hex"}) || !readable({dir, "status.hex"})) begin
      vector_error(name, "missing file (meta, config, in, out or status)");
      return;
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    n_beats = int'(meta_mem[0]);
    n_codewords = int'(meta_mem[1]);
    n_config = int'(meta_mem[2]);
    if (meta_mem[2] === '1 || n_beats <= 0 || n_beats >= IN_MAX || n_codewords * BEATS >= IN_MAX
        || n_codewords >= STATUS_MAX || n_config <= 0 || n_config > CONFIG_BEATS) begin
      vector_error(name, "meta.hex out of range");
      return;
    end

    // read with sentinels past the last expected line
    in_mem[n_beats - 1] = '1;
    in_mem[n_beats] = '1;
    if (n_codewords > 0) begin
      out_mem[n_codewords * BEATS - 1] = '1;
      status_mem[n_codewords - 1] = '1;
    end
    out_mem[n_codewords * BEATS] = '1;
    status_mem[n_codewords] = '1;
    config_mem[n_config - 1] = '1;
    config_mem[n_config] = '1;
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "in.hex"}, in_mem);
    $readmemh({dir, "out.hex"}, out_mem);
    $readmemh({dir, "status.hex"}, status_mem);
    if (in_mem[n_beats - 1] === '1 || in_mem[n_beats] !== '1) begin
      vector_error(name, "in.hex length differs from meta.hex");
      return;
    end
    if (n_codewords > 0 && (out_mem[n_codewords * BEATS - 1] === '1 || status_mem[n_codewords - 1] === '1)) begin
      vector_error(name, "out.hex or status.hex shorter than meta.hex");
      return;
    end
    if (out_mem[n_codewords * BEATS] !== '1 || status_mem[n_codewords] !== '1) begin
      vector_error(name, "out.hex or status.hex longer than meta.hex");
      return;
    end
    if (config_mem[n_config - 1] === '1 || config_mem[n_config] !== '1) begin
      vector_error(name, "config.hex length differs from meta.hex");
      return;
    end

    // base configuration
    for (int j = 0; j < CONFIG_BEATS; j++)
      config_work[j] = j < n_config ? config_mem[j] : 256'b0;
    state = config_id();
    set_config0.push_back(state);

    // packets
    first_packet = pkt_first.size();
    first_codeword = cw_packet.size();
    start = beat_data.size();
    for (int i = 0; i < n_beats; i++) begin
      if (in_mem[i][279:277] != 3'b0 || in_mem[i][275:273] != 3'b0) begin
        vector_error(name, $sformatf("in.hex line %0d has bits set in its padding", i));
        return;
      end
      beat_data.push_back(in_mem[i][255:0]);
      beat_user.push_back(in_mem[i][272:256]);
      if (in_mem[i][276]) begin
        packet = pkt_first.size();
        pkt_first.push_back(start);
        pkt_beats.push_back(beat_data.size() - start);
        pkt_config.push_back(beat_user[start][16]);
        if (beat_user[start][16]) begin
          pkt_codeword.push_back(-1);
          state = apply_packet(state, packet);
        end else begin
          codeword = cw_packet.size();
          pkt_codeword.push_back(codeword);
          cw_packet.push_back(packet);
          cw_config.push_back(state);
          cw_tag.push_back(beat_user[start][15:0]);
          cw_out.push_back(0);
        end
        start = beat_data.size();
      end
    end
    if (start != beat_data.size()) begin
      vector_error(name, "in.hex ends inside a packet");
      return;
    end
    if (cw_packet.size() - first_codeword != n_codewords) begin
      vector_error(name, "number of codeword packets differs from meta.hex");
      return;
    end

    // expected results
    for (int k = 0; k < n_codewords; k++) begin
      codeword = first_codeword + k;
      tag = cw_tag[codeword];
      cw_out[codeword] = expected_beat.size();
      for (int j = 0; j < BEATS; j++) begin
        if (out_mem[BEATS * k + j][271:256] !== tag) begin
          vector_error(name, $sformatf("out.hex beat %0d of codeword %0d has tag %h, in.hex %h",
            j, k, out_mem[BEATS * k + j][271:256], tag));
          return;
        end
        expected_beat.push_back(out_mem[BEATS * k + j][255:0]);
      end
      if (status_mem[k][15:0] !== tag) begin
        vector_error(name, $sformatf("status.hex word %0d has tag %h, in.hex %h", k, status_mem[k][15:0], tag));
        return;
      end
      if (status_mem[k][26] !== (pkt_beats[cw_packet[codeword]] != BEATS)) begin
        vector_error(name, $sformatf("status.hex word %0d: malformed bit disagrees with the packet length", k));
        return;
      end
      cw_status.push_back(status_mem[k]);
    end
    set = set_packet0.size();
    set_packet0.push_back(first_packet);
    set_packets.push_back(pkt_first.size() - first_packet);
    set_codeword0.push_back(first_codeword);
    set_codewords.push_back(n_codewords);
    $display("[%0.1f ns] loaded %s: %0d packets, %0d codewords", $realtime, name,
             pkt_first.size() - first_packet, n_codewords);
  endtask

  function automatic int iterations_of(input int codeword);
    return int'(cw_status[codeword][20:16]);
  endfunction

  // received word of a codeword, padded with zeros
  function automatic logic [127:0] load_word(input int codeword, input int word);
    int packet;
    int beat;
    packet = cw_packet[codeword];
    beat = word / 2;
    if (beat >= pkt_beats[packet])
      return 128'b0;
    return word % 2 == 1 ? beat_data[pkt_first[packet] + beat][255:128] : beat_data[pkt_first[packet] + beat][127:0];
  endfunction

  function automatic bit malformed(input int codeword);
    return pkt_beats[cw_packet[codeword]] != BEATS;
  endfunction

  // zero-syndrome copy of a converged codeword: its result, sent again
  function automatic int clean_copy(input int codeword);
    int packet;
    int copy;
    packet = pkt_first.size();
    copy = cw_packet.size();
    pkt_first.push_back(beat_data.size());
    pkt_beats.push_back(BEATS);
    pkt_config.push_back(0);
    pkt_codeword.push_back(copy);
    for (int j = 0; j < BEATS; j++) begin
      beat_data.push_back(expected_beat[cw_out[codeword] + j]);
      beat_user.push_back({1'b0, cw_tag[codeword]});
    end
    cw_packet.push_back(packet);
    cw_out.push_back(cw_out[codeword]);
    cw_config.push_back(cw_config[codeword]);
    cw_tag.push_back(cw_tag[codeword]);
    cw_status.push_back({7'b0, 1'b1, 8'b0, cw_tag[codeword]});
    return copy;
  endfunction

  function automatic logic [31:0] expected_status(input int tag);
    int          codeword;
    logic [31:0] status;
    bit          zero;
    codeword = open_codeword[tag];
    if (!open_default[tag]) begin
      status = cw_status[codeword];
    end else begin
      zero = iterations_of(codeword) == 0 && cw_status[codeword][24];
      status = 32'b0;
      status[24] = zero;
      status[25] = !zero;
      status[26] = malformed(codeword);
    end
    status[15:0] = 16'(tag);
    return status;
  endfunction

  function automatic logic [255:0] expected_out(input int tag, input int beat);
    int codeword;
    int packet;
    codeword = open_codeword[tag];
    if (!open_default[tag])
      return expected_beat[cw_out[codeword] + beat];
    packet = cw_packet[codeword];
    return beat < pkt_beats[packet] ? beat_data[pkt_first[packet] + beat] : 256'b0;
  endfunction

  function automatic int allocate_tag(input int codeword);
    int tag;
    tag = int'(cw_tag[codeword]);
    while (used_tag.exists(tag)) begin
      tag = tag_next;
      tag_next = (tag_next + 40503) % 65536;
    end
    used_tag[tag] = 1;
    return tag;
  endfunction

  // input stream: drive a beat right after an edge and hold it until taken
  // Inputs change core_skew_ns after the edge, so that no simulator lets the
  // design see them at the edge that launched them.
  task automatic present(input logic [255:0] data, input bit last, input logic [16:0] user, output bit taken);
    int my_epoch;
    my_epoch = epoch;
    #(core_skew_ns);
    in_tvalid = 1'b1;
    in_tdata = data;
    in_tlast = last;
    in_tuser = user;
    forever begin
      @(posedge core_clk);
      if (epoch != my_epoch) begin
        taken = 0;
        return;
      end
      if (in_tready === 1'b1) begin
        taken = 1;
        last_progress = cycle;
        return;
      end
    end
  endtask

  // drop the beat at this edge, then wait for the next
  task automatic idle_edge();
    #(core_skew_ns);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    if (in_gap_pct > 0) begin
      in_tdata = random_beat(0);
      in_tuser = 17'(random32(0));
    end
    @(posedge core_clk);
  endtask

  // idle cycles before a beat; 0 if a reset came meanwhile
  task automatic input_gap(input int my_epoch, output bit go_on);
    while (in_gap_pct > 0 && random_below(0, 100) < in_gap_pct)
      idle_edge();
    go_on = epoch == my_epoch;
  endtask

  task automatic send_config(input int id, input int packet);
    int          my_epoch;
    int          beats;
    bit          taken;
    bit          go_on;
    logic [16:0] user;
    my_epoch = epoch;
    beats = packet < 0 ? CONFIG_BEATS : pkt_beats[packet];
    config_sending = 1;
    for (int j = 0; j < beats; j++) begin
      input_gap(my_epoch, go_on);
      if (!go_on)
        return;
      if (j == 0)
        user = 17'h10000;
      else if (noisy_tuser)
        user = 17'(random32(0));
      else
        user = packet < 0 ? 17'b0 : beat_user[pkt_first[packet] + j];
      present(packet < 0 ? config_beat[CONFIG_BEATS * id + j] : beat_data[pkt_first[packet] + j], j == beats - 1,
              user, taken);
      if (!taken)
        return;
    end
    config_sending = 0;
    config_done_cycle = cycle;
    cluster_config = packet < 0 ? id : apply_packet(cluster_config, packet);
    table_config = cluster_config;
  endtask

  task automatic send_codeword(input int codeword, input bit under_reset_registers);
    int          my_epoch;
    int          tag;
    int          packet;
    bit          taken;
    bit          go_on;
    logic [16:0] user;
    my_epoch = epoch;
    if (under_reset_registers && cluster_config != default_config(cw_config[codeword])) begin
      $display("[%0.1f ns] note: engines' table unknown or not this codeword's, configuration sent first", $realtime);
      under_reset_registers = 0;
    end
    if (!under_reset_registers && cluster_config != cw_config[codeword]) begin
      send_config(cw_config[codeword], -1);
      if (epoch != my_epoch)
        return;
    end
    tag = allocate_tag(codeword);
    sent_tags.push_back(tag);
    packet = cw_packet[codeword];
    for (int j = 0; j < pkt_beats[packet]; j++) begin
      input_gap(my_epoch, go_on);
      if (!go_on)
        return;
      if (j == 0)
        user = {1'b0, 16'(tag)};
      else if (noisy_tuser)
        user = 17'(random32(0));
      else
        user = beat_user[pkt_first[packet] + j];
      present(beat_data[pkt_first[packet] + j], j == pkt_beats[packet] - 1, user, taken);
      if (!taken)
        return;
      if (j == 0) begin
        open_codeword[tag] = codeword;
        open_default[tag] = under_reset_registers;
        open_status[tag] = 0;
        open_started[tag] = 0;
        open_data[tag] = 0;
      end
    end
    history_last_time[tag] = $realtime;
  endtask

  // driver items: 0 codeword, 1 codeword under reset registers, 2 configuration packet,
  // 3 whole configuration, 4 idle cycles, 5 idle until a time in ps
  task automatic driver();
    int kind;
    int arg;
    forever begin
      if (item_kind.size() == 0) begin
        idle_edge();
      end else begin
        driver_busy = 1;
        kind = item_kind.pop_front();
        arg = item_arg.pop_front();
        case (kind)
          0: send_codeword(arg, 0);
          1: send_codeword(arg, 1);
          2: send_config(-1, arg);
          3: send_config(arg, -1);
          4: repeat (arg) idle_edge();
          default: while ($realtime < real'(arg) / 1000.0) idle_edge();
        endcase
        driver_busy = 0;
      end
    end
  endtask

  function automatic void push_item(input int kind, input int arg);
    item_kind.push_back(kind);
    item_arg.push_back(arg);
  endfunction

  function automatic void push_set(input int set);
    int packet;
    packet = set_packet0[set];
    if (!(pkt_config[packet] && pkt_beats[packet] >= CONFIG_BEATS))
      push_item(3, set_config0[set]);
    for (int p = 0; p < set_packets[set]; p++) begin
      packet = set_packet0[set] + p;
      if (pkt_config[packet])
        push_item(2, packet);
      else
        push_item(0, pkt_codeword[packet]);
    end
  endfunction

  // a codeword whose own table is the one in the engines, for a decode under the reset registers
  function automatic int match_table(input int fallback);
    if (cluster_config < 0 || default_config(cw_config[fallback]) == cluster_config)
      return fallback;
    for (int codeword = 0; codeword < cw_packet.size(); codeword++)
      if (default_config(cw_config[codeword]) == cluster_config && !malformed(codeword))
        return codeword;
    return fallback;
  endfunction

  // Each domain enters reset on its own, so the sender and the receiver start
  // again at their own domain's entry. What is inside the cluster is counted
  // lost only once both domains are in reset, because until then the other
  // side still hands over transfers that the bench checks.
  function automatic void lose_inside();
    resets_total++;
    lost_total += open_codeword.num();
    open_codeword.delete();
    open_default.delete();
    open_status.delete();
    open_started.delete();
    open_data.delete();
  endfunction

  // core domain entering reset: the sender starts again with a new packet
  function automatic void core_reset_starts();
    core_in_reset = 1;
    core_high_edges = 0;
    epoch++;
    item_kind.delete();
    item_arg.delete();
    if (post_reset_kind >= 0)
      push_item(post_reset_kind, post_reset_arg);
    post_reset_kind = -1;
    if (config_sending || cycle - config_done_cycle < 400)
      table_config = -1;
    config_sending = 0;
    cluster_config = default_config(table_config);
    if (item_kind.size() > 0 && item_kind[0] == 1)
      item_arg[0] = match_table(item_arg[0]);
    if (fabric_in_reset)
      lose_inside();
  endfunction

  // fabric domain entering reset: the receiver drops what it holds
  function automatic void fabric_reset_starts();
    fabric_in_reset = 1;
    fabric_high_edges = 0;
    rx_index = 0;
    rx_known = 0;
    rx_flagged = 0;
    rx_first_seen = 0;
    packets_started = 0;
    packets_done = 0;
    statuses_taken = 0;
    status_order.delete();
    packet_order.delete();
    status_ready_held = 1;
    out_pending = 0;
    status_pending = 0;
    if (core_in_reset)
      lose_inside();
  endfunction

  // distance from t to the nearest edge of a clock toggling every half period from base
  function automatic real edge_distance(input real t, input real base, input real half);
    real phase;
    phase = (t - base) / half;
    phase = (phase - $floor(phase)) * half;
    return phase < half - phase ? phase : half - phase;
  endfunction

  task automatic avoid_edges();
    while (edge_distance($realtime, 0.0, period_ns / 2.0) < 0.01
           || edge_distance($realtime, fabric_phase_ns, fabric_period_ns / 2.0) < 0.01)
      #(0.013);
  endtask

  // Assert one or both pins now. A domain's own pin drops its handshake at
  // once, and the other domain's handshake must hold until that domain's
  // next rising edge, which the watchers below check.
  task automatic assert_pins(input bit core, input bit fabric);
    if (core && !fabric && !fabric_in_reset && !test_mode) begin
      fabric_watch = 1;
      fabric_watch_bits = {out_tvalid, status_valid};
    end
    if (fabric && !core && !core_in_reset && !test_mode) begin
      core_watch = 1;
      core_watch_bit = in_tready;
    end
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    if ((core || test_mode) && !core_in_reset)
      core_reset_starts();
    if ((fabric || test_mode) && !fabric_in_reset)
      fabric_reset_starts();
    #(0.002);
    if (core && in_tready !== 1'b0)
      fail($sformatf("in_tready %b 2 ps after core_rst_n fell", in_tready));
    if (fabric && (out_tvalid !== 1'b0 || status_valid !== 1'b0))
      fail($sformatf("out_tvalid %b status_valid %b 2 ps after fabric_rst_n fell", out_tvalid, status_valid));

    // in test mode either pin closes every port at once
    if (test_mode && !core && in_tready !== 1'b0)
      fail($sformatf("in_tready %b 2 ps after fabric_rst_n fell in test mode", in_tready));
    if (test_mode && !fabric && (out_tvalid !== 1'b0 || status_valid !== 1'b0))
      fail($sformatf("out_tvalid %b status_valid %b 2 ps after core_rst_n fell in test mode", out_tvalid,
                     status_valid));
  endtask

  function automatic string reset_scene();
    return $sformatf("%0d codewords inside, %s", open_codeword.num(),
                     rx_index > 0 ? $sformatf("output packet at beat %0d", rx_index)
                                  : rx_first_seen ? "first beat offered" : "no beat offered");
  endfunction

  // assert either or both reset pins for length_ns, asynchronously to both clocks
  task automatic pulse_reset(input bit core, input bit fabric, input real length_ns);
    avoid_edges();
    $display("[%0.1f ns] reset: core_rst_n %0d, fabric_rst_n %0d, %0.3f ns, %s", $realtime, !core, !fabric, length_ns,
             reset_scene());
    assert_pins(core, fabric);

    // move the fabric clock's phase while both domains are held by their own pins
    if (core && fabric && phase_step_ns > 0.0) begin
      fabric_shift_ns = phase_step_ns;
      phase_step_ns = 0.0;
    end
    #(length_ns - 0.002);
    avoid_edges();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // handshake of the other domain, from a pin's fall to that domain's next edge
  always @(in_tready)
    if (core_watch && core_rst_n === 1'b1)
      fail($sformatf("in_tready went %b after fabric_rst_n fell, before the next core_clk edge", in_tready));

  always @(out_tvalid or status_valid)
    if (fabric_watch && fabric_rst_n === 1'b1)
      fail($sformatf("out_tvalid went %b, status_valid %b after core_rst_n fell, before the next fabric_clk edge",
                     out_tvalid, status_valid));

  // core side: in_tready against the reset rules
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // at most one beat every other cycle
    if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
      if (beat_taken_before)
        fail("input beats taken in two consecutive core cycles");
      beat_taken_before = 1;
    end else begin
      beat_taken_before = 0;
    end

    // first edge after fabric_rst_n fell
    if (core_watch && in_tready !== core_watch_bit)
      fail($sformatf("in_tready %b at the first core_clk edge after fabric_rst_n fell, %b before", in_tready,
                     core_watch_bit));
    core_watch = 0;

    // The synchronizers are bypassed in test mode, so both pins reach the domain straight and the first edge
    // after the release may already take a beat.
    if (test_mode && core_in_reset && core_rst_n === 1'b1 && fabric_rst_n === 1'b1) begin
      core_in_reset = 0;
      core_opened = 1;
    end

    // closed in reset, open in the cycle after it ends
    if (core_in_reset || core_rst_n !== 1'b1) begin
      if (in_tready !== 1'b0)
        fail($sformatf("in_tready %b while the core domain is in reset%s", in_tready,
                       in_tvalid === 1'b1 ? ", beat taken" : ""));
    end else if (core_opened) begin
      if (in_tready !== 1'b1)
        fail($sformatf("in_tready %b in the first core cycle after reset ends", in_tready));
    end else if ($isunknown(in_tready)) begin
      fail("in_tready unknown");
    end
    core_opened = 0;

    // count the edges after fabric_rst_n fell, or after both pins are high
    if (core_rst_n !== 1'b1 || (test_mode && fabric_rst_n !== 1'b1)) begin
      if (!core_in_reset)
        core_reset_starts();
      core_low_edges = 0;
      core_high_edges = 0;
    end else if (fabric_rst_n !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == OTHER_PIN_EDGES && !core_in_reset)
        core_reset_starts();
    end else begin
      core_low_edges = 0;
      if (core_in_reset) begin
        core_high_edges++;
        if (core_high_edges == RELEASE_EDGES) begin
          core_in_reset = 0;
          core_opened = 1;
        end
      end
    end
  end

  // fabric side
  task automatic compare_order();
    int n;
    n = status_order.size() < packet_order.size() ? status_order.size() : packet_order.size();
    if (n > 0 && status_order[n - 1] != packet_order[n - 1])
      fail($sformatf("status word %0d has tag %h but output packet %0d has tag %h", n - 1, status_order[n - 1],
                     n - 1, packet_order[n - 1]));
  endtask

  task automatic complete(input int tag);
    int codeword;
    codeword = open_codeword[tag];
    completed++;
    iteration_sum += int'(expected_status(tag) >> 16) & 31;
    done_time.push_back($realtime);
    open_codeword.delete(tag);
    open_default.delete(tag);
    open_status.delete(tag);
    open_started.delete(tag);
    open_data.delete(tag);
    last_progress = cycle;
    if (completed % 8 == 0)
      $display("[%0.1f ns] %0d codewords checked, %0d inside", $realtime, completed, open_codeword.num());
  endtask

  task automatic take_status();
    int tag;
    tag = int'(status_data[15:0]);
    statuses_taken++;
    status_order.push_back(tag);
    compare_order();
    last_progress = cycle;
    if (stale_tag.exists(tag)) begin
      fail($sformatf("status word %h after the reset, tag %h was sent before it", status_data, tag));
      return;
    end
    if (!open_codeword.exists(tag)) begin
      fail($sformatf("status word %h for a tag that is not inside the cluster", status_data));
      return;
    end
    if (open_status[tag]) begin
      fail($sformatf("second status word for tag %h", tag));
      return;
    end
    if (status_data !== expected_status(tag))
      fail($sformatf("tag %h: status %h, expected %h", tag, status_data, expected_status(tag)));
    open_status[tag] = 1;
    if (open_data[tag])
      complete(tag);
  endtask

  task automatic take_beat();
    int tag;
    if (rx_index == 0) begin
      tag = int'(out_tuser);
      rx_tag = tag;
      rx_flagged = 0;
      packets_started++;
      packet_sequence++;
      packet_order.push_back(tag);
      compare_order();
      rx_known = open_codeword.exists(tag);
      if (stale_tag.exists(tag)) begin
        fail($sformatf("output packet with tag %h after the reset, the tag was sent before it", tag));
        rx_flagged = 1;
        rx_known = 0;
      end else if (!rx_known) begin
        fail($sformatf("output packet with tag %h, which is not inside the cluster", tag));
        rx_flagged = 1;
      end else if (open_started[tag]) begin
        fail($sformatf("second output packet for tag %h", tag));
        rx_flagged = 1;
        rx_known = 0;
      end else begin
        open_started[tag] = 1;
        history_order[tag] = packet_sequence;
      end
      if (packets_started > statuses_taken + STATUS_DEPTH)
        fail($sformatf("output packet %0d started with only %0d status words taken", packets_started,
                       statuses_taken));
    end
    if (!rx_flagged) begin
      if (out_tuser !== 16'(rx_tag)) begin
        fail($sformatf("beat %0d of tag %h carries out_tuser %h", rx_index, rx_tag, out_tuser));
        rx_flagged = 1;
      end else if (rx_known && out_tdata !== expected_out(rx_tag, rx_index)) begin
        fail($sformatf("tag %h beat %0d: out_tdata %h, expected %h", rx_tag, rx_index, out_tdata,
                       expected_out(rx_tag, rx_index)));
        rx_flagged = 1;
      end else if (out_tlast !== (rx_index == BEATS - 1)) begin
        fail($sformatf("tag %h beat %0d: out_tlast %b", rx_tag, rx_index, out_tlast));
        rx_flagged = 1;
      end
    end
    rx_index++;
    last_progress = cycle;
    if (out_tlast === 1'b1 || rx_index == BEATS) begin
      rx_index = 0;
      rx_first_seen = 0;
      packets_done++;
      if (rx_known) begin
        open_data[rx_tag] = 1;
        if (open_status[rx_tag])
          complete(rx_tag);
      end
    end
  endtask

  function automatic void next_ready();
    bit out_value;
    bit status_value;
    case (ready_mode)
      1: begin
        if (random_below(3, 48) == 0)
          duty_out = random_below(3, 5) * 25;
        if (random_below(3, 48) == 0)
          duty_status = random_below(3, 5) * 25;
        out_value = random_below(3, 100) < duty_out;
        status_value = random_below(3, 100) < duty_status;
      end
      2: begin
        out_value = rx_index != 0 || statuses_taken > packets_started;
        status_value = 1;
      end
      3: begin
        out_value = 1;
        status_value = packets_done > statuses_taken;
      end
      4: begin
        out_value = random_below(3, 10) != 0;
        status_value = random_below(3, 10) != 0;
      end
      default: begin
        out_value = 1;
        status_value = 1;
      end
    endcase
    if (out_hold)
      out_value = 0;
    if (status_hold)
      status_value = 0;
    if (!status_value)
      status_ready_held = 0;
    else if (open_codeword.num() == 0)
      status_ready_held = 1;
    next_out_ready = out_value;
    next_status_ready = status_value;
  endfunction

  task automatic apply_ready();
    forever begin
      @(posedge fabric_clk);
      #(fabric_skew_ns);
      out_tready = next_out_ready;
      status_ready = next_status_ready;
    end
  endtask

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;

    // first edge after core_rst_n fell
    if (fabric_watch && {out_tvalid, status_valid} !== fabric_watch_bits)
      fail($sformatf("out_tvalid %b status_valid %b at the first fabric_clk edge after core_rst_n fell, %b %b before",
                     out_tvalid, status_valid, fabric_watch_bits[1], fabric_watch_bits[0]));
    fabric_watch = 0;

    // out of reset with the pins in test mode
    if (test_mode && fabric_in_reset && core_rst_n === 1'b1 && fabric_rst_n === 1'b1)
      fabric_in_reset = 0;

    if (fabric_in_reset || fabric_rst_n !== 1'b1) begin
      if (out_tvalid !== 1'b0 || status_valid !== 1'b0)
        fail($sformatf("out_tvalid %b status_valid %b while the fabric domain is in reset", out_tvalid, status_valid));
    end else if ($isunknown({out_tvalid, status_valid})) begin
      fail($sformatf("unknown handshake: out_tvalid %b status_valid %b", out_tvalid, status_valid));
    end else begin
      // held until taken
      if (out_pending && (out_tvalid !== 1'b1 || {out_tlast, out_tuser, out_tdata} !== out_pending_bits))
        fail($sformatf("output beat dropped or changed before it was taken (tag %h)", out_pending_bits[271:256]));
      if (status_pending && (status_valid !== 1'b1 || status_data !== status_pending_bits))
        fail($sformatf("status word %h dropped or changed before it was taken", status_pending_bits));

      if (status_valid === 1'b1 && status_ready === 1'b1)
        take_status();

      // status leads data
      if (out_tvalid === 1'b1 && rx_index == 0 && !rx_first_seen) begin
        rx_first_seen = 1;
        if (status_ready_held && open_codeword.exists(int'(out_tuser)) && !open_status[int'(out_tuser)])
          fail($sformatf("first beat of tag %h before its status word", out_tuser));
      end

      if (out_tvalid === 1'b1 && out_tready === 1'b1)
        take_beat();
      out_pending = out_tvalid === 1'b1 && out_tready !== 1'b1;
      out_pending_bits = {out_tlast, out_tuser, out_tdata};
      status_pending = status_valid === 1'b1 && status_ready !== 1'b1;
      status_pending_bits = status_data;
    end

    // count the edges after core_rst_n fell, or after both pins are high
    if (fabric_rst_n !== 1'b1 || (test_mode && core_rst_n !== 1'b1)) begin
      if (!fabric_in_reset)
        fabric_reset_starts();
      fabric_low_edges = 0;
      fabric_high_edges = 0;
    end else if (core_rst_n !== 1'b1) begin
      fabric_high_edges = 0;
      fabric_low_edges++;
      if (fabric_low_edges == OTHER_PIN_EDGES && !fabric_in_reset)
        fabric_reset_starts();
    end else begin
      fabric_low_edges = 0;
      if (fabric_in_reset) begin
        fabric_high_edges++;
        if (fabric_high_edges == RELEASE_EDGES)
          fabric_in_reset = 0;
      end
    end
    next_ready();
  end

  // watchdog
  task automatic watchdog();
    forever begin
      repeat (1000)
        @(posedge core_clk);
      if (cycle - last_progress > longint'(STALL_LIMIT) || cycle > CYCLE_LIMIT) begin
        fail($sformatf("no progress for %0d core cycles: %0d codewords inside, %0d items queued, in_tvalid %b, in_tready %b, out_tvalid %b, status_valid %b",
                       cycle - last_progress, open_codeword.num(), item_kind.size(), in_tvalid, in_tready,
                       out_tvalid, status_valid));
        finish_run();
      end
    end
  endtask

  task automatic wait_core(input int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  // wait until every codeword sent has come back
  task automatic wait_idle();
    while (item_kind.size() != 0 || driver_busy != 0 || open_codeword.num() != 0 || rx_index != 0)
      @(posedge core_clk);
  endtask

  function automatic int find_codeword(input int config_id, input int iterations, input bit clean_only);
    for (int codeword = 0; codeword < cw_packet.size(); codeword++)
      if (cw_config[codeword] == config_id && iterations_of(codeword) == iterations && !malformed(codeword)
          && (!clean_only || cw_status[codeword][24]))
        return codeword;
    return -1;
  endfunction

  // tests
  task automatic test_workload();
    int  set;
    int  passes;
    int  first;
    real window;
    longint rate;
    load_set("workload", set);
    passes = 3;
    push_set(set);
    for (int pass = 1; pass < passes; pass++)
      for (int k = 0; k < set_codewords[set]; k++)
        push_item(0, set_codeword0[set] + k);
    wait_idle();

    // steady state from the 17th result to the last
    first = 16;
    if (done_time.size() < first + 16) begin
      fail("too few results for a throughput window");
      return;
    end
    window = done_time[done_time.size() - 1] - done_time[first - 1];
    rate = longint'(real'((done_time.size() - first) * CODEWORD_BYTES) * 1000.0 / window);
    $display("[%0.1f ns] throughput window %0.1f ns over %0d codewords", $realtime, window, done_time.size() - first);
    $display("FIGURE throughput_mbyte_s %0d", rate);
    $display("FIGURE mean_iterations_x100 %0d", iteration_sum * 100 / completed);
    $display("FIGURE lanes 64");
  endtask

  // engine 0 and engine 7 finishing a chosen number of cycles apart
  task automatic test_order();
    int set;
    int smoke;
    int config_id;
    int filler;
    int west;
    int east;
    int west_iterations;
    int east_iterations;
    int base;
    int west_tag;
    int east_tag;
    int targets [7];
    real    start;
    real    west_end;
    int     finish_gap;
    bit west_first;
    load_set("workload", set);
    load_set("smoke", smoke);
    config_id = set_config0[set];
    filler = clean_copy(set_codeword0[set]);
    west = -1;
    east = -1;
    for (int i = 10; i >= 5 && west < 0; i--) begin
      west = find_codeword(config_id, i, 1);
      east = find_codeword(config_id, i - 4, 1);
      if (east < 0)
        west = -1;
    end
    if (west < 0) begin
      fail("no pair of codewords four iterations apart");
      return;
    end
    west_iterations = iterations_of(west);
    east_iterations = iterations_of(east);
    $display("[%0.1f ns] engine 0 decodes %0d iterations, engine 7 %0d, engines 1 to 6 none", $realtime,
             west_iterations, east_iterations);
    targets = '{-120, -2, -1, 0, 1, 2, 120};
    push_item(3, config_id);
    wait_idle();
    foreach (targets[t]) begin
      base = sent_tags.size();
      push_item(0, west);
      for (int e = 1; e < 7; e++)
        push_item(0, filler);
      while (sent_tags.size() <= base || !history_last_time.exists(sent_tags[base]))
        @(posedge core_clk);
      west_tag = sent_tags[base];
      west_end = history_last_time[west_tag];

      // The load bus adds one stage per engine, so engine 7 sees its last word 7 cycles after engine 0 would.
      start = west_end + period_ns * real'(ITERATION_CYCLES * (west_iterations - east_iterations) + targets[t] - 7 - 159);
      push_item(5, int'(start * 1000.0));
      push_item(0, east);
      wait_idle();
      east_tag = sent_tags[base + 7];
      finish_gap = int'((history_last_time[east_tag] - west_end) / period_ns) + 7
                   + ITERATION_CYCLES * (east_iterations - west_iterations);
      west_first = history_order[west_tag] < history_order[east_tag];
      $display("[%0.1f ns] engine 7 finishes %0d cycles after engine 0 (aimed at %0d): %s first, %s", $realtime,
               finish_gap, targets[t], west_first ? "engine 0" : "engine 7",
               history_order[west_tag] - history_order[east_tag] == 1 || history_order[east_tag] - history_order[west_tag] == 1
               ? "back to back" : "apart");
      if (west_first != (finish_gap >= 0))
        fail($sformatf("engine %0d's codeword left first although engine 7 finished %0d cycles after engine 0",
                       west_first ? 0 : 7, finish_gap));
      if ((finish_gap < 100 && finish_gap > -100) && history_order[west_tag] - history_order[east_tag] != 1
          && history_order[east_tag] - history_order[west_tag] != 1)
        fail("codewords of engines 0 and 7 finishing together did not leave back to back");
    end
  endtask

  task automatic test_backpressure();
    int set;
    int smoke;
    load_set("workload", set);
    load_set("smoke", smoke);

    // out_tready low for a long time, then released
    $display("[%0.1f ns] out_tready held low", $realtime);
    push_item(3, set_config0[set]);
    out_hold = 1;
    for (int k = 0; k < 16; k++)
      push_item(0, set_codeword0[set] + k);
    wait_core(8000);
    $display("[%0.1f ns] out_tready released, %0d status words taken", $realtime, statuses_taken);
    out_hold = 0;
    wait_idle();

    // random ready patterns on both links and gaps on the input
    $display("[%0.1f ns] random out_tready and status_ready", $realtime);
    ready_mode = 1;
    in_gap_pct = 20;
    for (int k = 16; k < 40; k++)
      push_item(0, set_codeword0[set] + k % set_codewords[set]);
    push_set(smoke);
    wait_idle();
  endtask

  task automatic test_status_order();
    int     set;
    longint quiet;
    int     done_before;
    load_set("workload", set);
    push_item(3, set_config0[set]);

    // a receiver that waits for each status word before the data
    $display("[%0.1f ns] data taken only after its status word", $realtime);
    ready_mode = 2;
    for (int k = 0; k < 8; k++)
      push_item(0, set_codeword0[set] + k);
    wait_idle();

    // a receiver that takes each status word after the data
    $display("[%0.1f ns] status word taken only after its data", $realtime);
    ready_mode = 3;
    for (int k = 8; k < 16; k++)
      push_item(0, set_codeword0[set] + k);
    wait_idle();

    // status_ready low with out_tready high: at most four codewords leave
    $display("[%0.1f ns] status_ready held low", $realtime);
    ready_mode = 0;
    status_hold = 1;
    done_before = packets_done;
    for (int k = 16; k < 26; k++)
      push_item(0, set_codeword0[set] + k);
    quiet = 0;
    while (quiet < 4000) begin
      wait_core(100);
      quiet = out_tvalid === 1'b1 || packets_done == done_before ? 0 : quiet + 100;
    end
    $display("[%0.1f ns] output stopped after %0d codewords", $realtime, packets_done - done_before);
    if (packets_done - done_before != STATUS_DEPTH)
      fail($sformatf("%0d codewords left with status_ready low, expected %0d", packets_done - done_before,
                     STATUS_DEPTH));
    last_progress = cycle;
    status_hold = 0;
    wait_idle();

    // out_tready low until status_valid rises
    $display("[%0.1f ns] out_tready held low until a status word arrives", $realtime);
    out_hold = 1;
    done_before = statuses_taken;
    for (int k = 26; k < 30; k++)
      push_item(0, set_codeword0[set] + k);
    quiet = 0;
    while (statuses_taken == done_before && quiet < 30000) begin
      wait_core(10);
      quiet += 10;
    end
    if (statuses_taken == done_before)
      fail("no status word while out_tready was low");
    wait_core(500);
    out_hold = 0;
    wait_idle();
  endtask

  task automatic test_malformed();
    int set;
    int dr1;
    int reconfig;
    int workload;
    int config_id;
    int slow [$];
    int other [$];
    int other_config;
    int packet;
    load_set("malformed", set);
    load_set("dr1", dr1);
    load_set("reconfig", reconfig);
    load_set("workload", workload);
    config_id = set_config0[set];

    // the set as given, back to back
    $display("[%0.1f ns] malformed set back to back", $realtime);
    push_set(set);
    wait_idle();

    // long decodes fill every buffer, then malformed packets follow at once
    for (int codeword = 0; codeword < cw_packet.size(); codeword++)
      if (cw_config[codeword] == config_id && iterations_of(codeword) >= 8)
        slow.push_back(codeword);
    packet = -1;
    for (int p = 0; p < set_packets[reconfig]; p++)
      if (packet < 0 && pkt_config[set_packet0[reconfig] + p])
        packet = set_packet0[reconfig] + p;
    other_config = cw_config[pkt_codeword[packet + 1]];
    for (int p = packet + 1; p < set_packet0[reconfig] + set_packets[reconfig]; p++)
      if (!pkt_config[p] && cw_config[pkt_codeword[p]] == other_config)
        other.push_back(pkt_codeword[p]);
    if (slow.size() == 0 || other.size() < 2) begin
      fail("vector sets lack slow codewords or a second configuration");
      return;
    end
    $display("[%0.1f ns] all buffers busy, then short and long packets and configurations at once", $realtime);
    for (int k = 0; k < 16; k++)
      push_item(0, slow[k % slow.size()]);
    for (int k = 0; k < 6; k++)
      if (pkt_config[set_packet0[set] + k]) begin
        fail("malformed set starts with a configuration packet");
        return;
      end
    begin
      int shape [6];
      for (int k = 0; k < 6; k++)
        shape[k] = pkt_codeword[set_packet0[set] + k];

      // short, normal, one-beat, long, normal, one-beat, then a configuration at once
      push_item(0, shape[0]);
      push_item(0, shape[1]);
      push_item(0, shape[4]);
      push_item(0, shape[2]);
      push_item(0, shape[3]);
      push_item(0, shape[4]);
      push_item(0, other[0]);

      // short packet, then the set's own long configuration packet at once
      push_item(0, shape[0]);
      push_item(2, packet);
      push_item(0, other[1]);

      // long packet, then a configuration at once
      push_item(0, shape[2]);
      push_item(0, other[other.size() - 1]);
      push_item(0, shape[4]);
      push_item(0, shape[5]);
    end
    wait_idle();
  endtask

  task automatic test_replay(input string names [$]);
    int set;
    foreach (names[i]) begin
      load_set(names[i], set);
      push_set(set);
    end
    wait_idle();
  endtask

  // send every word of a set eight times once the engines are idle, so that each engine decodes each word
  task automatic test_every_engine(input string name);
    int set;
    load_set(name, set);
    wait_idle();
    $display("[%0.1f ns] %s set, every word on all eight engines", $realtime, name);
    for (int k = 0; k < set_codewords[set]; k++)
      for (int e = 0; e < 8; e++)
        push_item(0, set_codeword0[set] + k);
    wait_idle();
  endtask

  // resets in mid-traffic; which pins is given by the test
  task automatic test_resets(input bit core, input bit fabric);
    int  set;
    int  smoke;
    int  reconfig;
    int  other_config;
    real length;
    load_set("workload", set);
    load_set("smoke", smoke);
    load_set("reconfig", reconfig);
    other_config = cw_config[set_codeword0[reconfig] + 3];
    push_item(3, set_config0[set]);

    for (int round = 0; round < 5; round++) begin
      ready_mode = round % 2;
      in_gap_pct = round == 3 ? 30 : 0;
      for (int k = 0; k < 8; k++)
        push_item(0, set_codeword0[set] + random_below(2, set_codewords[set]));
      length = reset_min_ns + 0.02;
      case (round)
        0: begin
          while (completed < 3)
            @(posedge core_clk);
          $display("[%0.1f ns] round %0d: reset in mid-traffic at the minimum length", $realtime, round);
        end
        1: begin
          while (!(rx_index >= 10 && rx_index <= 70))
            @(posedge fabric_clk);
          $display("[%0.1f ns] round %0d: reset during the output packet of tag %h, beat %0d", $realtime, round,
                   rx_tag, rx_index);
          length = 2.0 * reset_min_ns + 0.3;
        end
        2: begin
          item_kind.delete();
          item_arg.delete();
          wait_idle();
          push_item(3, other_config);
          while (!(config_sending && in_tvalid === 1'b1 && in_tready === 1'b1))
            @(posedge core_clk);
          wait_core(random_below(2, 60));
          $display("[%0.1f ns] round %0d: reset during a configuration packet", $realtime, round);
        end
        default: begin
          wait_core(1500 + random_below(2, 4000));
          $display("[%0.1f ns] round %0d: reset at a random point", $realtime, round);
        end
      endcase

      // an access in the first cycle after reset, under the reset registers where the table is known
      post_reset_kind = round == 2 ? 0 : 1;
      post_reset_arg = set_codeword0[smoke] + round % set_codewords[smoke];
      pulse_reset(core, fabric, length);
      for (int k = 0; k < 4; k++)
        push_item(0, set_codeword0[set] + random_below(2, set_codewords[set]));
      wait_idle();
    end
  endtask

  // one pin asserted first and the other released last, each pulse at least the minimum
  task automatic overlap_reset(input bit core_first, input real stagger);
    avoid_edges();
    $display("[%0.1f ns] reset: %s first, the other %0.3f ns later, %0d codewords inside", $realtime,
             core_first ? "core_rst_n" : "fabric_rst_n", stagger, open_codeword.num());
    assert_pins(core_first, !core_first);
    #(stagger - 0.002);
    avoid_edges();
    assert_pins(!core_first, core_first);
    #(reset_min_ns / 2.0 - 0.002);
    avoid_edges();
    if (core_first)
      core_rst_n = 1'b1;
    else
      fabric_rst_n = 1'b1;
    #(reset_min_ns / 2.0 + 0.02);
    avoid_edges();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // random traffic first, then the resets at the minimum length
  task automatic test_reset_both();
    int  sets [4];
    int  pool [$];
    load_set("workload", sets[0]);
    load_set("smoke", sets[1]);
    load_set("malformed", sets[2]);
    load_set("reconfig", sets[3]);
    for (int codeword = 0; codeword < cw_packet.size(); codeword++)
      if (iterations_of(codeword) <= 10)
        pool.push_back(codeword);

    for (int round = 0; round < 8; round++) begin

      // Rounds 4 to 7 run under the next seed, with the fabric clock moved to
      // that seed's phase during their first reset, as a run of their own would.
      if (round == 4) begin
        real phase;
        seed_streams(seed + 1);
        phase = fabric_period_ns * real'(random_below(2, 1000)) / 1000.0;
        phase_step_ns = phase - (fabric_phase_ns - fabric_period_ns * $floor(fabric_phase_ns / fabric_period_ns));
        if (phase_step_ns <= 0.0)
          phase_step_ns += fabric_period_ns;
        $display("[%0.1f ns] seed %0d from here, fabric clock phase %0.3f ns", $realtime, seed + 1, phase);
      end
      ready_mode = 1;
      in_gap_pct = random_below(2, 40);
      noisy_tuser = 1;
      for (int k = 0; k < 16; k++)
        push_item(0, pool[random_below(2, pool.size())]);
      wait_core(1500 + random_below(2, 3000));
      post_reset_kind = 1;
      post_reset_arg = set_codeword0[sets[0]] + random_below(2, set_codewords[sets[0]]);
      if (round % 4 < 2) begin
        $display("[%0.1f ns] round %0d: both resets together", $realtime, round);
        pulse_reset(1, 1, reset_min_ns + 0.02);
      end else begin
        overlap_reset(round % 4 == 2, reset_min_ns / 2.0 + real'(random_below(2, 1000)) / 1000.0 * reset_min_ns);
      end
      ready_mode = 0;
      in_gap_pct = 0;
      noisy_tuser = 0;
      for (int k = 0; k < 4; k++)
        push_item(0, pool[random_below(2, pool.size())]);
      wait_idle();
    end
  endtask

  // reset started in each cycle around the crossing of a codeword's first beat
  task automatic test_reset_sweep();
    int  set;
    int  clean;
    int  tag;
    int  points;
    real crossing;
    real offset;
    real target;
    load_set("workload", set);
    clean = clean_copy(set_codeword0[set]);
    push_item(3, set_config0[set]);
    wait_idle();

    // time from the last input beat to the first output beat
    push_item(0, clean);
    while (!(sent_tags.size() > 0 && history_last_time.exists(sent_tags[sent_tags.size() - 1])))
      @(posedge core_clk);
    tag = sent_tags[sent_tags.size() - 1];
    while (out_tvalid !== 1'b1)
      @(posedge fabric_clk);
    crossing = $realtime - history_last_time[tag];
    wait_idle();
    $display("[%0.1f ns] first output beat %0.2f ns after the last input beat", $realtime, crossing);

    points = 24;
    for (int point = 0; point < points; point++) begin
      push_item(0, clean);
      while (!(history_last_time.exists(sent_tags[sent_tags.size() - 1]) && sent_tags[sent_tags.size() - 1] != tag))
        @(posedge core_clk);
      tag = sent_tags[sent_tags.size() - 1];
      offset = -12.0 * period_ns + real'(point) * (12.0 * period_ns + 6.0 * fabric_period_ns) / real'(points);
      target = history_last_time[tag] + crossing + offset;
      if (target > $realtime)
        #(target - $realtime);
      pulse_reset(point % 3 != 1, point % 3 != 0, reset_min_ns + 0.02);
    end
    push_item(0, clean);
    push_item(0, set_codeword0[set]);
    wait_idle();
  endtask

  // each pin alone, asserted at set points of the other domain's clock cycle
  task automatic test_reset_phase();
    int         set;
    int         clean;
    int         waited;
    bit         held;
    real        offsets [4];
    real        start;
    logic [1:0] offered;
    load_set("workload", set);
    clean = clean_copy(set_codeword0[set]);
    push_item(3, set_config0[set]);
    wait_idle();

    // core_rst_n 100 to 250 ps after a falling edge of fabric_clk, with both
    // links ready and a status word or a packet's beat on offer, or with both
    // held low so that both valid outputs must stay high until the reset
    offsets = '{0.100, 0.150, 0.200, 0.225};
    for (int round = 0; round < 8; round++) begin
      held = round % 2 == 1;
      for (int k = 0; k < 3; k++)
        push_item(0, clean);
      out_hold = held;
      status_hold = held;
      waited = 0;
      do begin
        @(negedge fabric_clk);
        waited++;
      end while (waited < 5000 && !(held ? out_tvalid === 1'b1 && status_valid === 1'b1 && out_tready === 1'b0
                                           && status_ready === 1'b0
                                         : out_tready === 1'b1 && status_ready === 1'b1
                                           && (round % 4 == 0 ? status_valid === 1'b1
                                                              : out_tvalid === 1'b1 && rx_index > 0)));
      if (waited == 5000) begin
        fail("no output beat or status word offered for 5000 fabric cycles");
        return;
      end
      #(offsets[round / 2] * period_ns);
      avoid_edges();
      offered = {out_tvalid, status_valid};
      $display("[%0.1f ns] round %0d: core_rst_n alone, %0.0f ps after a falling edge of fabric_clk, out_tvalid %b status_valid %b, links %s, %s",
               $realtime, round, 1000.0 * edge_distance($realtime, fabric_phase_ns, fabric_period_ns / 2.0),
               offered[1], offered[0], held ? "held" : "ready", reset_scene());
      post_reset_kind = 1;
      post_reset_arg = clean;
      start = $realtime;
      assert_pins(1, 0);

      // the links close at the edge that the interface gives
      for (int edge_count = 1; edge_count <= OTHER_PIN_EDGES; edge_count++) begin
        @(posedge fabric_clk);
        if (held && {out_tvalid, status_valid} !== 2'b11)
          fail($sformatf("out_tvalid %b status_valid %b at fabric_clk edge %0d after core_rst_n fell, links held",
                         out_tvalid, status_valid, edge_count));
      end
      #(0.002);
      if (out_tvalid !== 1'b0 || status_valid !== 1'b0)
        fail($sformatf("out_tvalid %b status_valid %b after fabric_clk edge %0d after core_rst_n fell", out_tvalid,
                       status_valid, OTHER_PIN_EDGES));

      // links ready for the rest of the reset
      out_hold = 0;
      status_hold = 0;
      #(start + reset_min_ns + 0.02 - $realtime);
      avoid_edges();
      core_rst_n = 1'b1;
      wait_idle();
    end

    // fabric_rst_n in the low phase of core_clk, with in_tready high and no
    // beat offered while a result leaves
    offsets = '{0.100, 0.200, 0.300, 0.400};
    for (int round = 0; round < 4; round++) begin
      push_item(0, clean);
      push_item(0, clean);
      waited = 0;
      while (waited < 5000 && !(item_kind.size() == 0 && driver_busy == 0 && rx_index > 0)) begin
        @(posedge core_clk);
        waited++;
      end
      do begin
        @(negedge core_clk);
        waited++;
      end while (waited < 5000 && !(in_tready === 1'b1 && in_tvalid === 1'b0));
      if (waited >= 5000) begin
        fail("input not idle with a result leaving within 5000 core cycles");
        return;
      end
      #(offsets[round] * period_ns);
      avoid_edges();
      $display("[%0.1f ns] round %0d: fabric_rst_n alone, %0.0f ps after a falling edge of core_clk, out_tvalid %b status_valid %b, %s",
               $realtime, round + 8, 1000.0 * ($realtime - period_ns * $floor($realtime / period_ns)), out_tvalid,
               status_valid, reset_scene());
      post_reset_kind = 1;
      post_reset_arg = clean;
      start = $realtime;
      assert_pins(0, 1);
      for (int edge_count = 1; edge_count <= OTHER_PIN_EDGES; edge_count++) begin
        @(posedge core_clk);
        if (in_tready !== 1'b1)
          fail($sformatf("in_tready %b at core_clk edge %0d after fabric_rst_n fell, no beat offered", in_tready,
                         edge_count));
      end
      #(0.002);
      if (in_tready !== 1'b0)
        fail($sformatf("in_tready %b after core_clk edge %0d after fabric_rst_n fell", in_tready, OTHER_PIN_EDGES));
      #(start + reset_min_ns + 0.02 - $realtime);
      avoid_edges();
      fabric_rst_n = 1'b1;
      wait_idle();
    end
  endtask

  // each pin alone in test mode, in mid-traffic, with the tags sent before each reset barred after it
  task automatic test_reset_test_mode();
    int    set;
    int    reconfig;
    int    configs [2];
    int    pool [2][$];
    int    pins [2][2];
    int    waited;
    int    statuses_before;
    int    packets_before;
    int    completed_before;
    int    barred;
    string pin_name;
    load_set("workload", set);
    load_set("reconfig", reconfig);
    configs[0] = set_config0[set];
    configs[1] = cw_config[set_codeword0[reconfig] + 3];
    for (int codeword = 0; codeword < cw_packet.size(); codeword++)
      for (int k = 0; k < 2; k++)
        if (cw_config[codeword] == configs[k] && !malformed(codeword))
          pool[k].push_back(codeword);
    pins = '{'{0, 1}, '{1, 0}};
    ready_mode = 4;
    $display("[%0.1f ns] test mode, scan_en low, links ready 90%% of cycles", $realtime);

    // both pins together on an idle cluster
    pulse_reset(1, 1, reset_min_ns);
    wait_core(4);

    for (int round = 0; round < 2; round++) begin
      pin_name = pins[round][0] ? "core_rst_n" : "fabric_rst_n";

      // traffic under one configuration
      push_item(3, configs[round]);
      for (int k = 0; k < 10; k++)
        push_item(0, pool[round][random_below(2, pool[round].size())]);
      statuses_before = statuses_taken;
      packets_before = packets_done;
      waited = 0;
      while (waited < 20000 && !(statuses_taken - statuses_before >= 2 && open_codeword.num() >= 4
                                 && rx_index >= 10 && rx_index <= 70)) begin
        @(posedge fabric_clk);
        waited++;
      end
      if (waited == 20000) begin
        fail("fewer than two status words out and four codewords inside within 20000 fabric cycles");
        return;
      end
      $display("[%0.1f ns] round %0d: %0d status words and %0d packets out, %0d codewords inside", $realtime, round,
               statuses_taken - statuses_before, packets_done - packets_before, open_codeword.num());

      // one pin alone, then a new configuration offered during the reset
      post_reset_kind = 3;
      post_reset_arg = configs[1 - round];
      pulse_reset(pins[round][0], pins[round][1], reset_min_ns);
      foreach (sent_tags[i])
        stale_tag[sent_tags[i]] = 1;
      barred = stale_tag.num();
      $display("[%0.1f ns] round %0d: %s released, %0d tags from before it barred", $realtime, round, pin_name,
               barred);

      // new codewords, whose results alone may come out
      completed_before = completed;
      for (int k = 0; k < 6; k++)
        push_item(0, pool[1 - round][random_below(2, pool[1 - round].size())]);
      wait_idle();
      $display("[%0.1f ns] round %0d: %0d codewords after %s checked", $realtime, round, completed - completed_before,
               pin_name);
    end
  endtask

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    in_tdata = 256'b0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tuser = 17'b0;
    out_tready = 1'b1;
    status_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'b0;
    errors = 0;
    cycle = 0;
    fabric_cycle = 0;
    last_progress = 0;
    config_count = 0;
    cluster_config = -1;
    table_config = -1;
    config_sending = 0;
    config_done_cycle = -1000;
    epoch = 0;
    in_gap_pct = 0;
    noisy_tuser = 0;
    driver_busy = 0;
    tag_next = 1;
    post_reset_kind = -1;
    post_reset_arg = 0;
    lost_total = 0;
    ready_mode = 0;
    out_hold = 0;
    status_hold = 0;
    duty_out = 100;
    duty_status = 100;
    next_out_ready = 1;
    next_status_ready = 1;
    rx_index = 0;
    rx_tag = 0;
    rx_known = 0;
    rx_flagged = 0;
    rx_first_seen = 0;
    packets_started = 0;
    packets_done = 0;
    statuses_taken = 0;
    packet_sequence = 0;
    status_ready_held = 1;
    out_pending = 0;
    out_pending_bits = '0;
    status_pending = 0;
    status_pending_bits = '0;
    completed = 0;
    iteration_sum = 0;
    core_in_reset = 1;
    fabric_in_reset = 1;
    core_low_edges = 0;
    core_high_edges = 0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    core_opened = 0;
    core_watch = 0;
    core_watch_bit = 1'b0;
    fabric_watch = 0;
    fabric_watch_bits = 2'b0;
    fabric_shift_ns = 0.0;
    phase_step_ns = 0.0;
    resets_total = 0;
    beat_taken_before = 0;

    // plusargs
    period_ns = 1.0;
    test_name = "workload";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    seed_streams(seed);
    test_mode = test_name == "reset_test_mode";
    fabric_period_ns = 1.25 * period_ns;
    fabric_phase_ns = fabric_period_ns * real'(random_below(2, 1000)) / 1000.0;
    reset_min_ns = 4.0 * fabric_period_ns > 10.0 ? 4.0 * fabric_period_ns : 10.0;
    core_skew_ns = 0.2 * period_ns;
    fabric_skew_ns = 0.2 * fabric_period_ns;
    $display("[0.0 ns] cluster bench: test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", test_name,
             seed, period_ns, fabric_period_ns);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase_ns);
        forever begin
          #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;

          // stretch one low phase to move the clock's phase
          if (!fabric_clk && fabric_shift_ns > 0.0) begin
            #(fabric_shift_ns);
            fabric_phase_ns = fabric_phase_ns + fabric_shift_ns;
            fabric_shift_ns = 0.0;
          end
        end
      end
      driver();
      apply_ready();
      watchdog();
    join_none

    // reset at start, longer than the minimum
    #(3.0 * reset_min_ns);
    avoid_edges();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core(4);

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "backpressure": test_backpressure();
      "status_order": test_status_order();
      "malformed": test_malformed();
      "edge": begin
        in_gap_pct = 30;
        noisy_tuser = 1;
        ready_mode = 1;
        test_replay('{"edge", "smoke", "dr1"});
      end
      "reconfig": begin
        test_replay('{"reconfig"});
        in_gap_pct = 25;
        ready_mode = 1;
        test_replay('{"reconfig"});
        test_every_engine("seeds");
      end
      "reset_alone": begin
        test_resets(1, 0);
        test_resets(0, 1);
      end
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "reset_phase": test_reset_phase();
      "reset_test_mode": test_reset_test_mode();
      default: fail({"unknown test ", test_name});
    endcase
    if (completed == 0)
      fail("no codeword was checked");
    finish_run();
  end

endmodule
