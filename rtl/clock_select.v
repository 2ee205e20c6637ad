module clock_select (
    input  wire functional_clock,
    input  wire scan_clock,
    input  wire test_mode,
    output wire clock
);

    wire functional_mode;

    assign functional_mode = ~test_mode;

    AO22x2_ASAP7_75t_SL u_mux (.A1(scan_clock), .A2(test_mode), .B1(functional_clock), .B2(functional_mode), .Y(clock));

endmodule
