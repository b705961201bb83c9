module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

// the enable is latched while the clock is low (latch_posedge_precontrol)
reg enable_latched;

always @(CLK or ENA or SE)
    if (!CLK)
        enable_latched = ENA | SE;

assign GCLK = CLK & enable_latched;

endmodule
