// Cluster four-state check
`timescale 1ns / 1ps

module bfd_cluster_x_tb;

    localparam CORE_PERIOD   = 1.0;
    localparam FABRIC_PERIOD = 1.25;
    localparam RESET_NS      = 10.0;
    localparam BEATS         = 80;
    localparam TABLE_WORDS   = 40;
    localparam SIGNALS       = 5;
    localparam TAG           = 16'hA5C3;

    // ports
    reg          core_clk;
    reg          core_rst_n;
    reg  [255:0] in_tdata;
    reg          in_tvalid;
    reg          in_tlast;
    reg  [16:0]  in_tuser;
    wire         in_tready;
    reg          fabric_clk;
    reg          fabric_rst_n;
    wire [255:0] out_tdata;
    wire         out_tvalid;
    wire         out_tlast;
    wire [15:0]  out_tuser;
    reg          out_tready;
    wire [31:0]  status_data;
    wire         status_valid;
    reg          status_ready;
    reg          scan_en;
    reg          test_mode;
    reg  [8:0]   scan_in;
    wire [8:0]   scan_out;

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

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        fabric_clk = 1'b0;
        forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end

    // signal names for the report
    reg [8*16-1:0] signal_name [0:SIGNALS-1];
    reg [8*8-1:0]  signal_clock [0:SIGNALS-1];
    integer        samples [0:SIGNALS-1];
    integer        first_cycle [0:SIGNALS-1];
    real           first_time [0:SIGNALS-1];
    integer        s;

    initial begin
        signal_name[0] = "in_tready";
        signal_name[1] = "scan_out";
        signal_name[2] = "out_tvalid";
        signal_name[3] = "out_tlast";
        signal_name[4] = "status_valid";
        signal_clock[0] = "core";
        signal_clock[1] = "core";
        signal_clock[2] = "fabric";
        signal_clock[3] = "fabric";
        signal_clock[4] = "fabric";
        for (s = 0; s < SIGNALS; s = s + 1) begin
            samples[s] = 0;
            first_cycle[s] = -1;
        end
    end

    // Sample at each clock's falling edge, half a cycle after the registers update.
    reg     checking;
    integer core_cycle;
    integer fabric_cycle;
    integer unknown_count;

    initial begin
        checking = 1'b0;
        core_cycle = 0;
        fabric_cycle = 0;
        unknown_count = 0;
    end

    task automatic sample;
        input integer index;
        input integer cycle;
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
                $write("[%0.3f ns] %0s cycle %0d after reset: %0s is unknown (",
                       $realtime, signal_clock[index], cycle, signal_name[index]);
                for (b = width - 1; b >= 0; b = b - 1) begin
                    $write("%b", value[b]);
                end
                $display(")");
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            core_cycle = core_cycle + 1;
            sample(0, core_cycle, ^in_tready === 1'bx, 1, in_tready);
            sample(1, core_cycle, ^scan_out === 1'bx, 9, scan_out);
        end
    end

    always @(negedge fabric_clk) begin
        if (checking) begin
            fabric_cycle = fabric_cycle + 1;
            sample(2, fabric_cycle, ^out_tvalid === 1'bx, 1, out_tvalid);
            if (out_tvalid === 1'b1) begin
                sample(3, fabric_cycle, ^out_tlast === 1'bx, 1, out_tlast);
            end
            sample(4, fabric_cycle, ^status_valid === 1'bx, 1, status_valid);
        end
    end

    // Both ready inputs stay high, so every cycle with valid high carries one word.
    integer     beats_seen;
    integer     last_beat;
    integer     status_seen;
    reg [31:0]  status_word;
    reg [15:0]  beat_tag;
    integer     errors;

    initial begin
        beats_seen = 0;
        last_beat = -1;
        status_seen = 0;
        errors = 0;
    end

    always @(negedge fabric_clk) begin
        if (checking && out_tvalid === 1'b1) begin
            beats_seen = beats_seen + 1;
            if (beats_seen == 1) begin
                beat_tag = out_tuser;
            end
            if (out_tlast === 1'b1 && last_beat < 0) begin
                last_beat = beats_seen;
            end
        end
        if (checking && status_valid === 1'b1) begin
            status_seen = status_seen + 1;
            status_word = status_data;
        end
    end

    // idle input; data, last and user are left unknown while in_tvalid is low
    task idle_input;
        begin
            in_tvalid = 1'b0;
            in_tdata = 256'bx;
            in_tlast = 1'bx;
            in_tuser = 17'bx;
        end
    endtask

    // Offer one beat from a falling edge until a rising edge takes it. The
    // cluster reads in_tuser on a packet's first beat only, so later beats
    // carry it unknown.
    integer wait_count;

    task send_beat;
        input         first;
        input         last;
        input [16:0]  user;
        input [255:0] data;
        begin
            @(negedge core_clk);
            in_tvalid = 1'b1;
            in_tdata = data;
            in_tlast = last;
            in_tuser = first ? user : 17'bx;
            wait_count = 0;
            @(posedge core_clk);
            while (in_tready !== 1'b1 && wait_count < limit_cycles) begin
                @(posedge core_clk);
                wait_count = wait_count + 1;
            end
            if (in_tready !== 1'b1) begin
                $display("ERROR: beat not taken within %0d cycles", limit_cycles);
                errors = errors + 1;
            end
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

    initial begin
        register_beat = 256'd0;
        register_beat[4:0] = 5'd4;
        register_beat[31:16] = 16'h1234;
    end

    // stimulus
    initial begin
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        out_tready = 1'b1;
        status_ready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 9'd0;
        idle_input;
        #0.001;
        $readmemh(table_file, table_words);
        for (w = 0; w < TABLE_WORDS; w = w + 1) begin
            if (^table_words[w] === 1'bx) begin
                $display("ERROR: code table word %0d unreadable in %0s", w, table_file);
                $finish;
            end
        end

        // both resets for the minimum length
        $display("[%0.3f ns] core_rst_n and fabric_rst_n asserted for %0.1f ns", $realtime, RESET_NS);
        #(RESET_NS - 0.001);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        checking = 1'b1;
        $display("[%0.3f ns] resets released, checking in_tready, scan_out, out_tvalid, out_tlast, status_valid",
                 $realtime);

        // idle
        wait_cycles(idle_cycles);
        $display("[%0.3f ns] %0d idle core cycles done", $realtime, idle_cycles);

        // configuration packet: register beat and the whole code table
        send_beat(1'b1, 1'b0, 17'h10000, register_beat);
        for (w = 0; w < TABLE_WORDS; w = w + 1) begin
            send_beat(1'b0, w == TABLE_WORDS - 1, 17'h10000, table_words[w]);
        end
        @(negedge core_clk);
        idle_input;
        $display("[%0.3f ns] configuration packet sent (41 beats)", $realtime);

        // all-zero codeword, which converges with zero iterations
        for (w = 0; w < BEATS; w = w + 1) begin
            send_beat(w == 0, w == BEATS - 1, {1'b0, TAG}, 256'd0);
        end
        @(negedge core_clk);
        idle_input;
        $display("[%0.3f ns] codeword sent (80 beats, tag 0x%h)", $realtime, TAG);

        // wait for the result on both output links
        wait_count = 0;
        while ((beats_seen < BEATS || status_seen < 1) && wait_count < limit_cycles) begin
            @(negedge core_clk);
            wait_count = wait_count + 1;
        end
        wait_cycles(50);
        checking = 1'b0;
        @(posedge core_clk);
        @(posedge fabric_clk);

        // transfer outcome
        if (beats_seen != BEATS || last_beat != BEATS || status_seen != 1) begin
            $display("ERROR: result came back as %0d beats, out_tlast on beat %0d, %0d status words (expected 80, 80, 1)",
                     beats_seen, last_beat, status_seen);
            errors = errors + 1;
        end else begin
            $display("[%0.3f ns] result returned: 80 beats with tag 0x%h, out_tlast on beat 80, status word 0x%h",
                     $realtime, beat_tag, status_word);
        end

        // report
        for (s = 0; s < SIGNALS; s = s + 1) begin
            if (first_cycle[s] < 0) begin
                $display("CHECK %0s: %0d %0s samples, never unknown", signal_name[s], samples[s], signal_clock[s]);
            end else begin
                $display("CHECK %0s: %0d %0s samples, UNKNOWN first at %0s cycle %0d after reset (%0.3f ns)",
                         signal_name[s], samples[s], signal_clock[s], signal_clock[s], first_cycle[s], first_time[s]);
            end
        end
        $display("%0d core and %0d fabric cycles checked after reset", core_cycle, fabric_cycle);
        if (unknown_count == 0 && errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d signals unknown, %0d transfer errors", unknown_count, errors);
        end
        $finish;
    end

endmodule
