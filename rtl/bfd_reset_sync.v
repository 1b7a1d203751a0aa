// Reset synchronizer of one clock domain
//
// The domain's own pin clears every stage at once. The other domain's pin
// clears only the first two stages, and the last two take that on this
// domain's clock, so the other pin asserts and releases this domain only at
// this clock's rising edges. The domain is released at the fourth edge after
// both pins are high.
// In test mode the stages are bypassed, and the domain follows both pins
// without a clock.
module bfd_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire other_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    wire either_rst_n = async_rst_n & other_rst_n;

    reg other1;
    reg other2;
    reg stage1;
    reg stage2;

    // release stages of both pins
    always @(posedge clk or negedge either_rst_n) begin
        if (!either_rst_n) begin
            other1 <= 1'b0;
            other2 <= 1'b0;
        end else begin
            other1 <= 1'b1;
            other2 <= other1;
        end
    end

    // Synchronize the other pin's assertion as well, since other2 falls
    // between this clock's edges.
    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= other2;
            stage2 <= stage1;
        end
    end

    // In test mode take both pins straight, so that scan controls the reset and either pin still resets both
    // domains.
    assign sync_rst_n = test_mode ? either_rst_n : stage2;

endmodule
