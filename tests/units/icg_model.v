module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;
    reg latched;
    always @(*) if (!CLK) latched = ENA | SE;
    assign GCLK = CLK & latched;
endmodule
