// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v  Behavioral clock gate for simulation
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    // Transparent while CLK is low
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
