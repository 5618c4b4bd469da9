// Scatter: turns each passing cell into up to four weighted map updates, one per bank.
// The range and the sine and cosine of the angle give map x and y with 4-bit fractions.
// The four bilinear neighbours always fall into different banks, so after the tile clip
// each bank gets its own neighbour, weight and word in the same cycle. The last stage only
// copies the updates, so that it can sit beside the far banks.
module gmp_scatter #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_en,
    input  wire                   an_valid,
    input  wire [11:0]            an_angle,
    input  wire [23:0]            an_power,
    input  wire [(DOPPLER_BINS == 8 ? 8 : DOPPLER_BINS == 16 ? 7 : 6) - 1:0] an_gate,
    input  wire [1:0]             an_tag,
    input  wire                   an_eod,
    input  wire [1:0]             an_eod_tag,
    output wire [1:0]             cfg_tag,
    input  wire [15:0]            range_start,
    input  wire [7:0]             range_step,
    input  wire signed [15:0]     origin_x,
    input  wire signed [15:0]     origin_y,
    output reg  [3:0]             upd_valid,
    output reg  [35:0]            upd_addr,
    output reg  [95:0]            upd_value,
    output reg                    upd_eod,
    output reg  [1:0]             upd_eod_tag
);

    localparam LOG2N = (DOPPLER_BINS == 8) ? 3 : (DOPPLER_BINS == 16) ? 4 : 5;
    localparam LOG2G = 11 - LOG2N;

    integer i;
    integer b;
    integer j;
    integer k;
    integer m;
    integer n;

    // stage valids
    reg        v1;
    reg        v2;
    reg        v3;
    reg        v4;
    reg        v5;
    reg        v6;
    reg  [3:0] v7;
    reg  [3:0] v8;
    reg  [3:0] v9;
    reg  [9:1] eod;
    reg  [1:0] eod_tag [1:9];

    // unit clock
    wire unit_clk;
    wire unit_busy = an_valid | an_eod | v1 | v2 | v3 | v4 | v5 | v6 | (|v7) | (|v8) | (|v9) |
                     (|upd_valid) | (|eod) | upd_eod;

    gmp_clock_gate u_unit_gate (
        .clk     (clk),
        .enable  (unit_busy),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            v1        <= 1'b0;
            v2        <= 1'b0;
            v3        <= 1'b0;
            v4        <= 1'b0;
            v5        <= 1'b0;
            v6        <= 1'b0;
            eod       <= 9'd0;
            upd_eod   <= 1'b0;
        end else begin
            v1        <= an_valid;
            v2        <= v1;
            v3        <= v2;
            v4        <= v3;
            v5        <= v4;
            v6        <= v5;
            eod       <= {eod[8:1], an_eod};
            upd_eod   <= eod[9];
        end
    end

    // end-of-dwell marker
    always @(posedge unit_clk) begin
        if (an_eod)
            eod_tag[1] <= an_eod_tag;
        for (i = 2; i <= 9; i = i + 1)
            if (eod[i-1])
                eod_tag[i] <= eod_tag[i-1];
        if (eod[9])
            upd_eod_tag <= eod_tag[9];
    end

    // stage 1, cell
    reg [9:0]       s1_phase;
    reg [23:0]      s1_power;
    reg [LOG2G-1:0] s1_gate;
    reg [1:0]       s1_tag;

    always @(posedge unit_clk) begin
        if (an_valid) begin
            s1_phase <= an_angle[11:2];
            s1_power <= an_power;
            s1_gate  <= an_gate;
            s1_tag   <= an_tag;
        end
    end

    assign cfg_tag = s1_tag;

    // stage 2, configuration and sine table
    wire signed [11:0] sine;
    wire signed [11:0] cosine;

    gmp_sine_rom u_sine (
        .phase (s1_phase),
        .sine  (sine)
    );

    gmp_sine_rom u_cosine (
        .phase (s1_phase + 10'd256),
        .sine  (cosine)
    );

    reg signed [11:0] s2_sine;
    reg signed [11:0] s2_cosine;
    reg [23:0]        s2_power;
    reg [LOG2G-1:0]   s2_gate;
    reg [15:0]        s2_range_start;
    reg [7:0]         s2_range_step;
    reg signed [15:0] s2_origin_x;
    reg signed [15:0] s2_origin_y;

    always @(posedge unit_clk) begin
        if (v1) begin
            s2_sine        <= sine;
            s2_cosine      <= cosine;
            s2_power       <= s1_power;
            s2_gate        <= s1_gate;
            s2_range_start <= range_start;
            s2_range_step  <= range_step;
            s2_origin_x    <= origin_x;
            s2_origin_y    <= origin_y;
        end
    end

    // stage 3, range
    reg [16:0]        s3_range;
    reg signed [11:0] s3_sine;
    reg signed [11:0] s3_cosine;
    reg [23:0]        s3_power;
    reg signed [15:0] s3_origin_x;
    reg signed [15:0] s3_origin_y;

    always @(posedge unit_clk) begin
        if (v2) begin
            s3_range    <= {1'b0, s2_range_start} + s2_gate * s2_range_step;
            s3_sine     <= s2_sine;
            s3_cosine   <= s2_cosine;
            s3_power    <= s2_power;
            s3_origin_x <= s2_origin_x;
            s3_origin_y <= s2_origin_y;
        end
    end

    // stage 4, range times sine and cosine
    wire signed [17:0] range_signed = {1'b0, s3_range};

    reg signed [28:0] s4_east;
    reg signed [28:0] s4_north;
    reg [23:0]        s4_power;
    reg signed [15:0] s4_origin_x;
    reg signed [15:0] s4_origin_y;

    always @(posedge unit_clk) begin
        if (v3) begin
            s4_east     <= range_signed * s3_sine;
            s4_north    <= range_signed * s3_cosine;
            s4_power    <= s3_power;
            s4_origin_x <= s3_origin_x;
            s4_origin_y <= s3_origin_y;
        end
    end

    // stage 5, map position in 1/16 cell
    wire signed [28:0] east_rounded  = (s4_east + 29'sd1024) >>> 11;
    wire signed [28:0] north_rounded = (s4_north + 29'sd1024) >>> 11;

    reg signed [18:0] s5_x;
    reg signed [18:0] s5_y;
    reg [23:0]        s5_power;

    always @(posedge unit_clk) begin
        if (v4) begin
            s5_x     <= s4_origin_x + $signed(east_rounded[18:0]);
            s5_y     <= s4_origin_y + $signed(north_rounded[18:0]);
            s5_power <= s4_power;
        end
    end

    // stage 6, cell, fraction and tile clip
    wire signed [14:0] cell_x      = s5_x[18:4];
    wire signed [14:0] cell_y      = s5_y[18:4];
    wire signed [14:0] cell_x_next = cell_x + 15'sd1;
    wire signed [14:0] cell_y_next = cell_y + 15'sd1;

    reg [3:0]  s6_frac_x;
    reg [3:0]  s6_frac_y;
    reg [5:0]  s6_x0;
    reg [5:1]  s6_x1;
    reg [4:0]  s6_y0;
    reg [4:1]  s6_y1;
    reg [1:0]  s6_x_in;
    reg [1:0]  s6_y_in;
    reg [23:0] s6_power;

    always @(posedge unit_clk) begin
        if (v5) begin
            s6_frac_x  <= s5_x[3:0];
            s6_frac_y  <= s5_y[3:0];
            s6_x0      <= cell_x[5:0];
            s6_x1      <= cell_x_next[5:1];
            s6_y0      <= cell_y[4:0];
            s6_y1      <= cell_y_next[4:1];
            s6_x_in[0] <= (cell_x[14:6] == 9'd0);
            s6_x_in[1] <= (cell_x_next[14:6] == 9'd0);
            s6_y_in[0] <= (cell_y[14:5] == 10'd0);
            s6_y_in[1] <= (cell_y_next[14:5] == 10'd0);
            s6_power   <= s5_power;
        end
    end

    // stage 7, tile clip and x weighting
    // Bank b takes the neighbour whose x and y parities equal b[0] and b[1]. The weights are
    // applied one axis at a time, with P(16 - f) taken as 16P - Pf, to save two multipliers.
    reg  [3:0] lands;
    reg  [8:0] pick_word [0:3];

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (s6_x0[0] == b[0]) begin
                pick_word[b][4:0] = s6_x0[5:1];
                lands[b]          = s6_x_in[0];
            end else begin
                pick_word[b][4:0] = s6_x1[5:1];
                lands[b]          = s6_x_in[1];
            end
            if (s6_y0[0] == b[1]) begin
                pick_word[b][8:5] = s6_y0[4:1];
                lands[b]          = lands[b] & s6_y_in[0];
            end else begin
                pick_word[b][8:5] = s6_y1[4:1];
                lands[b]          = lands[b] & s6_y_in[1];
            end
            if (!v6)
                lands[b] = 1'b0;
        end
    end

    wire [27:0] power_far_x  = s6_power * s6_frac_x;
    wire [27:0] power_near_x = {s6_power, 4'd0} - power_far_x;

    reg [27:0] s7_near_x;
    reg [27:0] s7_far_x;
    reg [3:0]  s7_frac_y;
    reg        s7_parity_x;
    reg        s7_parity_y;
    reg [8:0]  s7_word [0:3];

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            v7 <= 4'd0;
        else
            v7 <= lands;
    end

    always @(posedge unit_clk) begin
        if (|lands) begin
            s7_near_x   <= power_near_x;
            s7_far_x    <= power_far_x;
            s7_frac_y   <= s6_frac_y;
            s7_parity_x <= s6_x0[0];
            s7_parity_y <= s6_y0[0];
        end
        for (j = 0; j < 4; j = j + 1)
            if (lands[j])
                s7_word[j] <= pick_word[j];
    end

    // stage 8, y weighting and swizzle
    wire [31:0] near_x_far_y  = s7_near_x * s7_frac_y;
    wire [31:0] far_x_far_y   = s7_far_x * s7_frac_y;
    wire [31:0] near_x_near_y = {s7_near_x, 4'd0} - near_x_far_y;
    wire [31:0] far_x_near_y  = {s7_far_x, 4'd0} - far_x_far_y;

    reg [31:0] s8_product [0:3];
    reg [8:0]  s8_word [0:3];

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            v8 <= 4'd0;
        else
            v8 <= v7;
    end

    always @(posedge unit_clk) begin
        for (k = 0; k < 4; k = k + 1)
            if (v7[k]) begin
                case ({k[1] ^ s7_parity_y, k[0] ^ s7_parity_x})
                    2'b00:   s8_product[k] <= near_x_near_y;
                    2'b01:   s8_product[k] <= far_x_near_y;
                    2'b10:   s8_product[k] <= near_x_far_y;
                    default: s8_product[k] <= far_x_far_y;
                endcase
                s8_word[k] <= s7_word[k];
            end
    end

    // stage 9, rounded update
    reg [23:0] s9_value [0:3];
    reg [8:0]  s9_word [0:3];

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            v9 <= 4'd0;
        else
            v9 <= v8;
    end

    always @(posedge unit_clk) begin
        for (m = 0; m < 4; m = m + 1)
            if (v8[m]) begin
                s9_value[m] <= s8_product[m][31:8] + {23'd0, s8_product[m][7]};
                s9_word[m]  <= s8_word[m];
            end
    end

    // stage 10, copy beside the banks
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            upd_valid <= 4'd0;
        else
            upd_valid <= v9;
    end

    always @(posedge unit_clk) begin
        for (n = 0; n < 4; n = n + 1)
            if (v9[n]) begin
                upd_addr[9*n +: 9]    <= s9_word[n];
                upd_value[24*n +: 24] <= s9_value[n];
            end
    end

endmodule
