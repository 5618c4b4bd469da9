// Monopulse ratio floor((R * 2^12 + P) / (2P)), clamped to a signed 12-bit value, by restoring division.
// We offset the quotient by 2048 so that it is unsigned. The first stage forms the top of the offset
// dividend, R + P + floor(P / 4096), and its sign and its size against 2P give the two clamps. Twelve
// stages then bring down the low bits of P and find one quotient bit each.
module gmp_divider #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                                  clk,
    input  wire                                  rst_n,
    input  wire                                  test_en,

    input  wire                                  in_valid,
    input  wire [23:0]                           in_power,
    input  wire signed [24:0]                    in_cross,
    input  wire [10-$clog2(DOPPLER_BINS):0]      in_gate,
    input  wire [1:0]                            in_tag,
    input  wire                                  in_eod,

    output wire                                  out_valid,
    output reg  signed [11:0]                    out_ratio,
    output wire [23:0]                           out_power,
    output wire [10-$clog2(DOPPLER_BINS):0]      out_gate,
    output wire [1:0]                            out_tag,
    output wire                                  out_eod
);

    localparam LOG2G = 11 - $clog2(DOPPLER_BINS);
    localparam STEPS = 12;

    wire gclk;

    // Top of the dividend
    // The upper clamp needs the top against 2P. We take that difference from the inputs beside the top
    // itself, so the first step does not wait for a compare.
    wire signed [26:0]     top = in_cross + $signed({3'b000, in_power}) + $signed({15'd0, in_power[23:12]});
    wire signed [26:0]     excess = in_cross - $signed({3'b000, in_power}) + $signed({15'd0, in_power[23:12]});

    reg                    top_valid;
    reg                    top_eod;
    reg  [24:0]            top_remainder;
    reg                    top_above;
    reg                    top_below;
    reg  [23:0]            top_power;
    reg  [LOG2G-1:0]       top_gate;
    reg  [1:0]             top_tag;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            top_valid <= 1'b0;
            top_eod   <= 1'b0;
        end else begin
            top_valid <= in_valid;
            top_eod   <= in_eod;
        end
    end

    always @(posedge gclk) begin
        if (in_valid) begin
            top_remainder <= top[24:0];
            top_above     <= ~excess[26];
            top_below     <= top[26];
            top_power     <= in_power;
            top_gate      <= in_gate;
        end
        if (in_valid | in_eod)
            top_tag <= in_tag;
    end

    // Stage links
    wire [STEPS:0]         link_valid;
    wire [STEPS:0]         link_eod;
    wire [25*STEPS-1:0]    link_remainder;
    wire [24*STEPS+23:0]   link_power;
    wire [12*STEPS-1:0]    link_quotient;
    wire [LOG2G*STEPS+LOG2G-1:0] link_gate;
    wire [2*STEPS+1:0]     link_tag;
    wire [STEPS-1:0]       link_above;
    wire [STEPS-1:0]       link_below;

    assign link_valid[0]            = top_valid;
    assign link_eod[0]              = top_eod;
    assign link_remainder[24:0]     = top_remainder;
    assign link_power[23:0]         = top_power;
    assign link_quotient[11:0]      = 12'd0;
    assign link_gate[LOG2G-1:0]     = top_gate;
    assign link_tag[1:0]            = top_tag;
    assign link_above[0]            = top_above;
    assign link_below[0]            = top_below;

    genvar i;
    generate
        for (i = 0; i < STEPS; i = i + 1) begin : step
            wire                   valid     = link_valid[i];
            wire [24:0]            remainder = link_remainder[25*i +: 25];
            wire [23:0]            power     = link_power[24*i +: 24];

            // Compare and subtract
            wire [25:0]            shifted = {remainder, power[STEPS-1-i]};
            wire [26:0]            trial   = {1'b0, shifted} - {2'b00, power, 1'b0};
            wire                   fits    = ~trial[26];

            reg                    stage_valid;
            reg                    stage_eod;
            reg  [23:0]            stage_power;
            reg  [LOG2G-1:0]       stage_gate;
            reg  [1:0]             stage_tag;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_valid <= 1'b0;
                    stage_eod   <= 1'b0;
                end else begin
                    stage_valid <= valid;
                    stage_eod   <= link_eod[i];
                end
            end

            always @(posedge gclk) begin
                if (valid) begin
                    stage_power <= power;
                    stage_gate  <= link_gate[LOG2G*i +: LOG2G];
                end
                if (valid | link_eod[i])
                    stage_tag <= link_tag[2*i +: 2];
            end

            assign link_valid[i+1]                  = stage_valid;
            assign link_eod[i+1]                    = stage_eod;
            assign link_power[24*(i+1) +: 24]       = stage_power;
            assign link_gate[LOG2G*(i+1) +: LOG2G]  = stage_gate;
            assign link_tag[2*(i+1) +: 2]           = stage_tag;

            if (i < STEPS - 1) begin : partial
                reg  [24:0]        stage_remainder;
                reg  [i:0]         stage_quotient;
                reg                stage_above;
                reg                stage_below;

                always @(posedge gclk) begin
                    if (valid) begin
                        stage_remainder <= fits ? trial[24:0] : shifted[24:0];
                        stage_quotient  <= {link_quotient[12*i +: 12], fits};
                        stage_above     <= link_above[i];
                        stage_below     <= link_below[i];
                    end
                end

                assign link_remainder[25*(i+1) +: 25]   = stage_remainder;
                assign link_quotient[12*(i+1) +: 12]    = stage_quotient;
                assign link_above[i+1]                  = stage_above;
                assign link_below[i+1]                  = stage_below;
            end else begin : clamp
                // Offset quotient back to signed by inverting its top bit
                wire [11:0]        quotient = {link_quotient[12*i +: 11], fits};

                always @(posedge gclk) begin
                    if (valid) begin
                        if (link_above[i])
                            out_ratio <= 12'sd2047;
                        else if (link_below[i])
                            out_ratio <= -12'sd2048;
                        else
                            out_ratio <= {~quotient[11], quotient[10:0]};
                    end
                end
            end
        end
    endgenerate

    assign out_valid = link_valid[STEPS];
    assign out_eod   = link_eod[STEPS];
    assign out_power = link_power[24*STEPS +: 24];
    assign out_gate  = link_gate[LOG2G*STEPS +: LOG2G];
    assign out_tag   = link_tag[2*STEPS +: 2];

    // Unit clock gate
    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (in_valid | in_eod | (|link_valid) | (|link_eod)),
        .test_en (test_en),
        .gclk    (gclk)
    );

endmodule
