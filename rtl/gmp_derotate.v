// Derotation of the sigma and delta samples by the NCO phase: the eight products of the complex
// multiply by (c, -s) in one stage, then the sums, rounded and saturated to 12 bits, in the next.
module gmp_derotate (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire               fe_stall,

    input  wire               nco_valid,
    input  wire        [47:0] nco_data,
    input  wire               nco_first,
    input  wire signed [11:0] nco_cosine,
    input  wire signed [11:0] nco_sine,

    output reg                dr_valid,
    output reg         [47:0] dr_data,
    output reg                dr_first
);

    wire gclk;

    wire signed [11:0] sigma_i = nco_data[47:36];
    wire signed [11:0] sigma_q = nco_data[35:24];
    wire signed [11:0] delta_i = nco_data[23:12];
    wire signed [11:0] delta_q = nco_data[11:0];

    reg                product_valid;
    reg                product_first;
    reg  signed [23:0] sigma_i_cosine;
    reg  signed [23:0] sigma_q_sine;
    reg  signed [23:0] sigma_q_cosine;
    reg  signed [23:0] sigma_i_sine;
    reg  signed [23:0] delta_i_cosine;
    reg  signed [23:0] delta_q_sine;
    reg  signed [23:0] delta_q_cosine;
    reg  signed [23:0] delta_i_sine;

    wire signed [24:0] sigma_i_sum = sigma_i_cosine + sigma_q_sine;
    wire signed [24:0] sigma_q_sum = sigma_q_cosine - sigma_i_sine;
    wire signed [24:0] delta_i_sum = delta_i_cosine + delta_q_sine;
    wire signed [24:0] delta_q_sum = delta_q_cosine - delta_i_sine;

    function [11:0] round_saturate;
        input signed [24:0] value;
        reg   signed [25:0] rounded;
        reg   signed [25:0] shifted;
        begin
            rounded = value + 26'sd1024;
            shifted = rounded >>> 11;
            if (shifted > 26'sd2047)
                round_saturate = 12'h7ff;
            else if (shifted < -26'sd2048)
                round_saturate = 12'h800;
            else
                round_saturate = shifted[11:0];
        end
    endfunction

    // unit clock, open while a sample is in flight
    gmp_clock_gate u_unit_gate (
        .clk     (clk),
        .enable  (nco_valid | product_valid | dr_valid),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // products
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (!fe_stall) begin
            product_valid <= nco_valid;
        end
    end

    always @(posedge gclk) begin
        if (nco_valid && !fe_stall) begin
            product_first  <= nco_first;
            sigma_i_cosine <= sigma_i * nco_cosine;
            sigma_q_sine   <= sigma_q * nco_sine;
            sigma_q_cosine <= sigma_q * nco_cosine;
            sigma_i_sine   <= sigma_i * nco_sine;
            delta_i_cosine <= delta_i * nco_cosine;
            delta_q_sine   <= delta_q * nco_sine;
            delta_q_cosine <= delta_q * nco_cosine;
            delta_i_sine   <= delta_i * nco_sine;
        end
    end

    // sums, rounded and saturated
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            dr_valid <= 1'b0;
        end else if (!fe_stall) begin
            dr_valid <= product_valid;
        end
    end

    always @(posedge gclk) begin
        if (product_valid && !fe_stall) begin
            dr_first <= product_first;
            dr_data  <= {round_saturate(sigma_i_sum), round_saturate(sigma_q_sum),
                         round_saturate(delta_i_sum), round_saturate(delta_q_sum)};
        end
    end

endmodule
