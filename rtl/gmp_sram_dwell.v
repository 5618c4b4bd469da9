// One dwell bank: the 512x64 single-port macro used as 512x48, with a gated clock
module gmp_sram_dwell (
    input  wire        clk,
    input  wire        test_en,
    input  wire        memory_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [8:0]  address,
    input  wire [47:0] write_data,
    output wire [47:0] read_data
);

    wire        macro_clk;
    wire [63:0] macro_dout;

    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (memory_enable),
        .test_en (test_en),
        .gclk    (macro_clk)
    );

    // Columns 63..48 are masked off, so they are never written and their outputs are ignored.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       ({16'd0, write_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16'd0, {48{1'b1}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    assign read_data = macro_dout[47:0];

endmodule
