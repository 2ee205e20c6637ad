`timescale 1ps/1fs

// the kit has simulation models for the RVT cells only, so each SLVT cell used in rtl/ is
// mapped onto the RVT model of the same function

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module OR3x2_ASAP7_75t_SL (Y, A, B, C);
    output Y;
    input A;
    input B;
    input C;

    OR3x2_ASAP7_75t_R u_cell (.Y(Y), .A(A), .B(B), .C(C));
endmodule

module AO22x2_ASAP7_75t_SL (Y, A1, A2, B1, B2);
    output Y;
    input A1;
    input A2;
    input B1;
    input B2;

    AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule
