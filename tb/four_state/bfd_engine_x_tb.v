// Engine four-state check
`timescale 1ns / 1ps

module bfd_engine_x_tb;

    localparam PERIOD       = 1.0;
    localparam RESET_CYCLES = 10;
    localparam WORDS        = 160;
    localparam TABLE_WORDS  = 40;
    localparam SIGNALS      = 6;
    localparam TAG          = 16'hA5C3;

    // ports
    reg          core_clk;
    reg          rst_n;
    reg          ld_valid;
    reg          ld_first;
    reg          ld_last;
    reg  [1:0]   ld_kind;
    reg  [127:0] ld_data;
    reg  [15:0]  ld_tag;
    reg          rs_grant;
    reg          scan_en;
    reg          test_mode;
    reg  [7:0]   scan_in;
    wire         ld_free;
    wire         ld_idle;
    wire         rs_valid;
    wire         rs_last;
    wire [127:0] rs_data;
    wire [31:0]  rs_status;
    wire         rs_ready;
    wire [7:0]   scan_out;

    bfd_engine dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .ld_valid  (ld_valid),
        .ld_first  (ld_first),
        .ld_last   (ld_last),
        .ld_kind   (ld_kind),
        .ld_data   (ld_data),
        .ld_tag    (ld_tag),
        .ld_free   (ld_free),
        .ld_idle   (ld_idle),
        .rs_valid  (rs_valid),
        .rs_last   (rs_last),
        .rs_data   (rs_data),
        .rs_status (rs_status),
        .rs_ready  (rs_ready),
        .rs_grant  (rs_grant),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // run settings
    reg [8*512-1:0] table_file;
    reg [255:0]     table_words [0:TABLE_WORDS-1];
    integer         idle_cycles;
    integer         limit_cycles;

    initial begin
        if (!$value$plusargs("table=%s", table_file)) begin
            $display("ERROR: no +table=FILE given");
            $finish;
        end
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
            idle_cycles = 300;
        end
        if (!$value$plusargs("limit_cycles=%d", limit_cycles)) begin
            limit_cycles = 5000;
        end
    end

    // clock
    initial begin
        core_clk = 1'b0;
        forever #(PERIOD / 2) core_clk = ~core_clk;
    end

    // signal names for the report
    reg [8*16-1:0] signal_name [0:SIGNALS-1];
    integer        samples [0:SIGNALS-1];
    integer        first_cycle [0:SIGNALS-1];
    real           first_time [0:SIGNALS-1];
    integer        s;

    initial begin
        signal_name[0] = "ld_free";
        signal_name[1] = "ld_idle";
        signal_name[2] = "rs_valid";
        signal_name[3] = "rs_ready";
        signal_name[4] = "rs_last";
        signal_name[5] = "scan_out";
        for (s = 0; s < SIGNALS; s = s + 1) begin
            samples[s] = 0;
            first_cycle[s] = -1;
        end
    end

    // Sample at the falling edge, half a cycle after the registers update.
    reg     checking;
    integer cycle;
    integer unknown_count;

    initial begin
        checking = 1'b0;
        cycle = 0;
        unknown_count = 0;
    end

    task automatic sample;
        input integer index;
        input         unknown;
        input integer width;
        input [63:0]  value;
        integer       b;
        begin
            samples[index] = samples[index] + 1;
            if (unknown && first_cycle[index] < 0) begin
                first_cycle[index] = cycle;
                first_time[index] = $realtime;
                unknown_count = unknown_count + 1;
                $write("[%0.3f ns] cycle %0d after reset: %0s is unknown (",
                       $realtime, cycle, signal_name[index]);
                for (b = width - 1; b >= 0; b = b - 1) begin
                    $write("%b", value[b]);
                end
                $display(")");
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            cycle = cycle + 1;
            sample(0, ^ld_free === 1'bx, 1, ld_free);
            sample(1, ^ld_idle === 1'bx, 1, ld_idle);
            sample(2, ^rs_valid === 1'bx, 1, rs_valid);
            sample(3, ^rs_ready === 1'bx, 1, rs_ready);
            if (rs_valid === 1'b1) begin
                sample(4, ^rs_last === 1'bx, 1, rs_last);
            end
            sample(5, ^scan_out === 1'bx, 8, scan_out);
        end
    end

    // transfer bookkeeping
    integer words_seen;
    integer last_word;
    integer free_pulses;
    integer errors;

    initial begin
        words_seen = 0;
        last_word = -1;
        free_pulses = 0;
        errors = 0;
    end

    always @(negedge core_clk) begin
        if (checking && rs_valid === 1'b1) begin
            words_seen = words_seen + 1;
            if (rs_last === 1'b1) begin
                last_word = words_seen;
            end
        end
        if (checking && ld_free === 1'b1) begin
            free_pulses = free_pulses + 1;
        end
    end

    // idle load port; data and tag are left unknown while ld_valid is low
    task idle_load;
        begin
            ld_valid = 1'b0;
            ld_first = 1'b0;
            ld_last = 1'b0;
            ld_kind = 2'd0;
            ld_data = 128'bx;
            ld_tag = 16'bx;
        end
    endtask

    task load_word;
        input         first;
        input         last;
        input [1:0]   kind;
        input [127:0] data;
        input [15:0]  tag;
        begin
            @(negedge core_clk);
            ld_valid = 1'b1;
            ld_first = first;
            ld_last = last;
            ld_kind = kind;
            ld_data = data;
            ld_tag = tag;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(negedge core_clk);
            end
        end
    endtask

    // Register beat: four iterations at most, seed 0x1234, schedule at its reset values.
    reg [255:0] register_beat;
    integer     w;
    integer     wait_count;

    initial begin
        register_beat = 256'd0;
        register_beat[4:0] = 5'd4;
        register_beat[31:16] = 16'h1234;
    end

    // stimulus
    initial begin
        rst_n = 1'b0;
        rs_grant = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        idle_load;
        #0.001;
        $readmemh(table_file, table_words);
        for (w = 0; w < TABLE_WORDS; w = w + 1) begin
            if (^table_words[w] === 1'bx) begin
                $display("ERROR: code table word %0d unreadable in %0s", w, table_file);
                $finish;
            end
        end

        // reset
        $display("[%0.3f ns] reset asserted for %0d cycles", $realtime, RESET_CYCLES);
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("[%0.3f ns] reset released, checking ld_free, ld_idle, rs_valid, rs_ready, rs_last, scan_out",
                 $realtime);

        // idle
        wait_cycles(idle_cycles);
        $display("[%0.3f ns] %0d idle cycles done", $realtime, idle_cycles);

        // configuration, only while idle with both buffers free
        wait_count = 0;
        while (ld_idle !== 1'b1 && wait_count < 100) begin
            @(negedge core_clk);
            wait_count = wait_count + 1;
        end
        load_word(1'b1, 1'b0, 2'd1, register_beat[127:0], 16'd0);
        load_word(1'b0, 1'b0, 2'd1, register_beat[255:128], 16'd0);
        for (w = 0; w < TABLE_WORDS; w = w + 1) begin
            load_word(1'b0, 1'b0, 2'd1, table_words[w][127:0], 16'd0);
            load_word(1'b0, w == TABLE_WORDS - 1, 2'd1, table_words[w][255:128], 16'd0);
        end
        @(negedge core_clk);
        idle_load;
        $display("[%0.3f ns] configuration sent (82 words)", $realtime);
        wait_cycles(10);

        // all-zero codeword, which converges with zero iterations
        for (w = 0; w < WORDS; w = w + 1) begin
            load_word(w == 0, w == WORDS - 1, 2'd0, 128'd0, TAG);
        end
        @(negedge core_clk);
        idle_load;
        $display("[%0.3f ns] codeword sent (160 words, tag 0x%h)", $realtime, TAG);

        // one grant a cycle once the result is ready
        wait_count = 0;
        while (rs_ready !== 1'b1 && wait_count < limit_cycles) begin
            @(negedge core_clk);
            wait_count = wait_count + 1;
        end
        if (rs_ready !== 1'b1) begin
            $display("ERROR: rs_ready not seen within %0d cycles", limit_cycles);
            errors = errors + 1;
        end else begin
            $display("[%0.3f ns] rs_ready, granting 160 words", $realtime);
            rs_grant = 1'b1;
            wait_cycles(WORDS);
            rs_grant = 1'b0;
        end
        wait_cycles(50);
        checking = 1'b0;
        @(posedge core_clk);

        // transfer outcome
        if (words_seen != WORDS || last_word != WORDS || free_pulses != 1) begin
            $display("ERROR: result came back as %0d words, rs_last on word %0d, %0d ld_free pulses (expected 160, 160, 1)",
                     words_seen, last_word, free_pulses);
            errors = errors + 1;
        end else begin
            $display("[%0.3f ns] result returned: 160 words, rs_last on word 160, one ld_free pulse", $realtime);
        end

        // report
        for (s = 0; s < SIGNALS; s = s + 1) begin
            if (first_cycle[s] < 0) begin
                $display("CHECK %0s: %0d samples, never unknown", signal_name[s], samples[s]);
            end else begin
                $display("CHECK %0s: %0d samples, UNKNOWN first at cycle %0d after reset (%0.3f ns)",
                         signal_name[s], samples[s], first_cycle[s], first_time[s]);
            end
        end
        $display("%0d cycles checked after reset", cycle);
        if (unknown_count == 0 && errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d signals unknown, %0d transfer errors", unknown_count, errors);
        end
        $finish;
    end

endmodule
