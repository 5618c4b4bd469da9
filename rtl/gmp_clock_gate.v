// Integrated clock gate, latch-based, with a test enable for scan shift
module gmp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_en),
        .GCLK (gclk)
    );

endmodule
