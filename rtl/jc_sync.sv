// ----------------------------------------------------------------------------
// jc_sync.sv  Two-flop synchronizer
// ----------------------------------------------------------------------------

module jc_sync (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

    logic sync_ff1_q;
    logic sync_ff2_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            sync_ff1_q <= 1'b0;
            sync_ff2_q <= 1'b0;
        end else begin
            sync_ff1_q <= d;
            sync_ff2_q <= sync_ff1_q;
        end
    end

    assign q = sync_ff2_q;

endmodule
