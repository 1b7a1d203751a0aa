// Scan shift testbench

module scan_shift_tb;
    parameter CHAINS = 8;
    parameter DEPTH = 262144;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] stimulus [0:DEPTH-1];
    integer cycles;
    integer cycle;
    integer step;
    integer response;
    string stimulus_file;
    string response_file;

    scan_shift_dut dut (
        .clock(clock),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("response=%s", response_file)) begin
            $display("SHIFT ERROR +cycles, +stimulus and +response are required");
            $fatal(1);
        end
        if (cycles > DEPTH) begin
            $display("SHIFT ERROR %0d cycles exceed the stimulus depth %0d", cycles, DEPTH);
            $fatal(1);
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("SHIFT ERROR cannot write %s", response_file);
            $fatal(1);
        end
        step = (cycles + 9) / 10;

        // apply each bit half a period before its rising edge, and sample scan_out just before that edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #4;
            $fdisplay(response, "%b", scan_out);
            #1 clock = 1'b1;
            #5 clock = 1'b0;
            if ((cycle + 1) % step == 0) begin
                $display("SHIFT %0d of %0d cycles", cycle + 1, cycles);
            end
        end

        $fclose(response);
        $display("SHIFT DONE %0d cycles", cycles);
        $finish;
    end
endmodule
