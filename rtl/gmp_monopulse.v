// Monopulse terms of each Doppler cell: the sigma power P and the cross term R = Re(delta conj(sigma)),
// then the threshold test with the dwell's own THRESHOLD. Every cell goes on to the clutter lock, and
// only passing cells load the divider's operands, which hold their values otherwise.
module gmp_monopulse #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                                  clk,
    input  wire                                  rst_n,
    input  wire                                  test_en,

    input  wire                                  in_valid,
    input  wire signed [11:0]                    sigma_i,
    input  wire signed [11:0]                    sigma_q,
    input  wire signed [11:0]                    delta_i,
    input  wire signed [11:0]                    delta_q,
    input  wire [$clog2(DOPPLER_BINS)-1:0]       in_bin,
    input  wire [10-$clog2(DOPPLER_BINS):0]      in_gate,
    input  wire [1:0]                            in_tag,
    input  wire                                  in_last,

    output wire [1:0]                            cfg_tag,
    input  wire [23:0]                           threshold,

    output reg                                   lock_valid,
    output reg  [23:0]                           lock_power,
    output reg  [$clog2(DOPPLER_BINS)-1:0]       lock_bin,
    output reg  [1:0]                            lock_tag,
    output wire                                  lock_eod,

    output reg                                   div_valid,
    output reg  [23:0]                           div_power,
    output reg  signed [24:0]                    div_cross,
    output reg  [10-$clog2(DOPPLER_BINS):0]      div_gate,
    output reg  [1:0]                            div_tag,
    output wire                                  div_eod
);

    localparam LOG2N = $clog2(DOPPLER_BINS);
    localparam LOG2G = 11 - LOG2N;

    wire gclk;

    // Products
    reg                    product_valid;
    reg  signed [23:0]     square_i;
    reg  signed [23:0]     square_q;
    reg  signed [23:0]     cross_i;
    reg  signed [23:0]     cross_q;
    reg  [LOG2N-1:0]       product_bin;
    reg  [LOG2G-1:0]       product_gate;
    reg  [1:0]             product_tag;
    reg                    product_last;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= in_valid;
    end

    always @(posedge gclk) begin
        if (in_valid) begin
            square_i     <= sigma_i * sigma_i;
            square_q     <= sigma_q * sigma_q;
            cross_i      <= delta_i * sigma_i;
            cross_q      <= delta_q * sigma_q;
            product_bin  <= in_bin;
            product_gate <= in_gate;
            product_tag  <= in_tag;
            product_last <= in_last;
        end
    end

    // Sums
    reg                    sum_valid;
    reg  [23:0]            power;
    reg  signed [24:0]     cross_term;
    reg  [LOG2N-1:0]       sum_bin;
    reg  [LOG2G-1:0]       sum_gate;
    reg  [1:0]             sum_tag;
    reg                    sum_last;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
    end

    always @(posedge gclk) begin
        if (product_valid) begin
            power    <= square_i + square_q;
            cross_term    <= cross_i + cross_q;
            sum_bin  <= product_bin;
            sum_gate <= product_gate;
            sum_tag  <= product_tag;
            sum_last <= product_last;
        end
    end

    // Threshold test
    assign cfg_tag = sum_tag;

    wire passes = (power >= threshold) & (power != 24'd0);
    reg  end_of_dwell;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lock_valid   <= 1'b0;
            div_valid    <= 1'b0;
            end_of_dwell <= 1'b0;
        end else begin
            lock_valid   <= sum_valid;
            div_valid    <= sum_valid & passes;
            end_of_dwell <= sum_valid & sum_last;
        end
    end

    always @(posedge gclk) begin
        if (sum_valid) begin
            lock_power <= power;
            lock_bin   <= sum_bin;
            lock_tag   <= sum_tag;
        end
        if (sum_valid & passes) begin
            div_power <= power;
            div_cross <= cross_term;
            div_gate  <= sum_gate;
        end
        if (sum_valid & (passes | sum_last))
            div_tag <= sum_tag;
    end

    assign lock_eod = end_of_dwell;
    assign div_eod  = end_of_dwell;

    // Unit clock gate
    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (in_valid | product_valid | sum_valid | lock_valid),
        .test_en (test_en),
        .gclk    (gclk)
    );

endmodule
