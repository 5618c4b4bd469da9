// Cell angle on the full circle from the monopulse ratio, with the dwell's own BORESIGHT and SLOPE
module gmp_angle #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                                  clk,
    input  wire                                  rst_n,
    input  wire                                  test_en,

    input  wire                                  in_valid,
    input  wire signed [11:0]                    in_ratio,
    input  wire [23:0]                           in_power,
    input  wire [10-$clog2(DOPPLER_BINS):0]      in_gate,
    input  wire [1:0]                            in_tag,
    input  wire                                  in_eod,

    output wire [1:0]                            cfg_tag,
    input  wire signed [11:0]                    slope,
    input  wire [11:0]                           boresight,

    output reg                                   an_valid,
    output reg  [11:0]                           an_angle,
    output reg  [23:0]                           an_power,
    output reg  [10-$clog2(DOPPLER_BINS):0]      an_gate,
    output reg  [1:0]                            an_tag,
    output reg                                   an_eod,
    output wire [1:0]                            an_eod_tag
);

    localparam LOG2G = 11 - $clog2(DOPPLER_BINS);

    wire gclk;

    // Input register
    reg                    cell_valid;
    reg                    cell_eod;
    reg  signed [11:0]     cell_ratio;
    reg  [23:0]            cell_power;
    reg  [LOG2G-1:0]       cell_gate;
    reg  [1:0]             cell_tag;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
            cell_eod   <= 1'b0;
        end else begin
            cell_valid <= in_valid;
            cell_eod   <= in_eod;
        end
    end

    always @(posedge gclk) begin
        if (in_valid) begin
            cell_ratio <= in_ratio;
            cell_power <= in_power;
            cell_gate  <= in_gate;
        end
        if (in_valid | in_eod)
            cell_tag <= in_tag;
    end

    assign cfg_tag = cell_tag;

    // Slope times ratio, rounded, plus boresight
    // Boresight and the rounding half share one addend, since they occupy separate bits.
    wire signed [23:0]     product = slope * cell_ratio;
    wire [23:0]            total   = product + {1'b0, boresight, 11'd1024};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            an_valid <= 1'b0;
            an_eod   <= 1'b0;
        end else begin
            an_valid <= cell_valid;
            an_eod   <= cell_eod;
        end
    end

    always @(posedge gclk) begin
        if (cell_valid) begin
            an_angle <= total[22:11];
            an_power <= cell_power;
            an_gate  <= cell_gate;
        end
        if (cell_valid | cell_eod)
            an_tag <= cell_tag;
    end

    assign an_eod_tag = an_tag;

    // Unit clock gate
    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (in_valid | in_eod | cell_valid | cell_eod | an_valid | an_eod),
        .test_en (test_en),
        .gclk    (gclk)
    );

endmodule
