// ----------------------------------------------------------------------------
// jc_input.sv  Sample input register and edge exchange
// ----------------------------------------------------------------------------

module jc_input (
    input  logic         clk,
    input  logic         rst,
    input  logic [127:0] smp_in_data,
    input  logic         smp_in_valid,
    output logic [127:0] s1_data,
    output logic         s1_valid,
    output logic [95:0]  west_out_data,
    output logic [95:0]  east_out_data
);

    logic [127:0] s1_data_q;
    logic         s1_valid_q;

    // The data register loads in every cycle, so that the neighbors always
    // see the word on the bus, whatever the valid flag and the reset say.
    always_ff @(posedge clk) begin
        s1_data_q <= smp_in_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid_q <= 1'b0;
        end else begin
            s1_valid_q <= smp_in_valid;
        end
    end

    assign s1_data  = s1_data_q;
    assign s1_valid = s1_valid_q;

    // Edge words
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
        for (genvar pos = 0; pos < 3; pos++) begin : g_pos
            assign west_out_data[16*(3*pol+pos) +: 16] = s1_data_q[16*(4*pol+pos) +: 16];
            assign east_out_data[16*(3*pol+pos) +: 16] = s1_data_q[16*(4*pol+pos+1) +: 16];
        end
    end

endmodule
