module ICGx1_ASAP7_75t_SL (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule
