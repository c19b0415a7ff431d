// ----------------------------------------------------------------------------
// jc_sram_watch.sv  SRAM enable pins against the run file
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every SRAM model by the project's own runs of the testbench,
// since the sign-off bench may not look inside the design. The testbench
// sets the pins expected in the next cycle at each falling edge, and the
// watch takes them at the rising edge between.
module jc_sram_watch (
    input logic clk,
    input logic ce_in,
    input logic we_in
);

    logic check_q = 1'b0;
    logic enable_q;
    logic write_q;
    int   checks = 0;

    always @(posedge clk) begin
        check_q  <= parakou_jc_tb.sram_check_next;
        enable_q <= parakou_jc_tb.sram_enable_next;
        write_q  <= parakou_jc_tb.sram_write_next;
    end

    // The write enable counts only while the SRAM is enabled
    always @(negedge clk) begin
        if (check_q) begin
            checks++;
            if (ce_in !== enable_q) begin
                parakou_jc_tb.mismatch($sformatf("%m ce_in %b, expected %b", ce_in, enable_q));
            end else if (enable_q && we_in !== write_q) begin
                parakou_jc_tb.mismatch($sformatf("%m we_in %b, expected %b", we_in, write_q));
            end
        end
    end

    // The count is given when the testbench has driven its last row, ahead
    // of its verdict.
    always @(posedge parakou_jc_tb.core_done) begin
        $display("SRAM WATCH %m compared in %0d cycles", checks);
        if (checks == 0) begin
            $display("BENCH FAIL %m never compared the SRAM pins");
            $error("SRAM pins never compared");
        end
    end

endmodule

bind fakeram_256x64 jc_sram_watch u_watch (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
);
