// Map bank macro, 512 x 32, port A reads and port B writes
module gmp_sram_map (
    input  wire        clk,
    input  wire        test_en,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [31:0] write_data
);

    wire read_clk;
    wire write_clk;

    // port clocks
    gmp_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_enable),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    gmp_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_enable),
        .test_en (test_en),
        .gclk    (write_clk)
    );

    wire [31:0] write_dout_unused;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (read_clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (write_clk),
        .B_MEN       (write_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (write_dout_unused),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
