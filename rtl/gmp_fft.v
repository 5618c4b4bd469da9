// Streaming Doppler FFT of one channel, radix-2 single-path delay feedback, decimation in frequency.
// Each stage keeps a delay line of L samples. The first half of a block waits in it, the second half
// meets it in the butterfly, and the differences go back into the line to leave, twiddled, while the
// next block's first half comes in. Bins leave in bit-reversed order with the natural bin alongside.
module gmp_fft #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                                  clk,
    input  wire                                  rst_n,
    input  wire                                  test_en,

    input  wire                                  in_valid,
    input  wire signed [11:0]                    in_i,
    input  wire signed [11:0]                    in_q,
    input  wire [$clog2(DOPPLER_BINS)-1:0]       in_pulse,
    input  wire [10-$clog2(DOPPLER_BINS):0]      in_gate,
    input  wire [1:0]                            in_tag,
    input  wire                                  in_first,
    input  wire                                  in_last,

    output reg                                   out_valid,
    output reg  signed [11:0]                    out_i,
    output reg  signed [11:0]                    out_q,
    output reg  [$clog2(DOPPLER_BINS)-1:0]       out_bin,
    output reg  [10-$clog2(DOPPLER_BINS):0]      out_gate,
    output reg  [1:0]                            out_tag,
    output reg                                   out_first,
    output reg                                   out_last
);

    localparam LOG2N = $clog2(DOPPLER_BINS);
    localparam LOG2G = 11 - LOG2N;
    localparam [LOG2N:0]   FLUSH_LENGTH = DOPPLER_BINS;
    localparam [LOG2N-1:0] LAST_INDEX   = DOPPLER_BINS - 1;

    function signed [11:0] sat12;
        input signed [15:0] value;
        begin
            if (value > 16'sd2047)
                sat12 = 12'sd2047;
            else if (value < -16'sd2048)
                sat12 = -12'sd2048;
            else
                sat12 = value[11:0];
        end
    endfunction

    function [LOG2N-1:0] bit_reverse;
        input [LOG2N-1:0] value;
        integer b;
        begin
            for (b = 0; b < LOG2N; b = b + 1)
                bit_reverse[b] = value[LOG2N-1-b];
        end
    endfunction

    wire gclk;

    // Flush after a dwell's last frame
    // The frame of bubbles that follows rd_last pushes the dwell's last frame out of the delay
    // lines. A bubble acts as a first-half sample in every stage, so a new dwell may start at any
    // point of the flush without breaking the alignment of either frame.
    reg  [LOG2N:0] flush_count;
    wire           flushing = |flush_count;
    wire           advance  = in_valid | flushing;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            flush_count <= {(LOG2N+1){1'b0}};
        else if (in_valid & in_last)
            flush_count <= FLUSH_LENGTH;
        else if (flushing)
            flush_count <= flush_count - 1'b1;
    end

    // Frame sideband
    // We take it with the frame's last sample, which is the advance at which the frame's first bin
    // leaves the last stage. The output copies it a fixed number of cycles later, fewer than a frame.
    reg             frame_first;
    reg [LOG2G-1:0] side_gate;
    reg [1:0]       side_tag;
    reg             side_first;
    reg             side_last;

    always @(posedge gclk) begin
        if (in_valid & (in_pulse == {LOG2N{1'b0}}))
            frame_first <= in_first;
        if (in_valid & (in_pulse == LAST_INDEX)) begin
            side_gate  <= in_gate;
            side_tag   <= in_tag;
            side_first <= frame_first;
            side_last  <= in_last;
        end
    end

    // Stage links, input register first
    wire [LOG2N:0]         stage_strobe;
    wire [LOG2N:0]         stage_valid;
    wire [24*LOG2N+23:0]   stage_data;
    wire [LOG2N*LOG2N+LOG2N-1:0] stage_position;
    wire [LOG2N:0]         stage_busy;

    reg                    input_strobe;
    reg                    input_valid;
    reg  signed [11:0]     input_i;
    reg  signed [11:0]     input_q;
    reg  [LOG2N-1:0]       input_position;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            input_strobe <= 1'b0;
            input_valid  <= 1'b0;
        end else begin
            input_strobe <= advance;
            input_valid  <= in_valid;
        end
    end

    always @(posedge gclk) begin
        if (in_valid) begin
            input_i        <= in_i;
            input_q        <= in_q;
            input_position <= in_pulse;
        end
    end

    assign stage_strobe[0]           = input_strobe;
    assign stage_valid[0]            = input_valid;
    assign stage_data[23:0]          = {input_i, input_q};
    assign stage_position[LOG2N-1:0] = input_position;
    assign stage_busy[0]             = input_strobe;

    genvar s;
    generate
        for (s = 0; s < LOG2N; s = s + 1) begin : stage
            localparam LENGTH   = DOPPLER_BINS >> (s + 1);
            localparam HALF_BIT = LOG2N - 1 - s;

            wire                   strobe   = stage_strobe[s];
            wire                   valid    = stage_valid[s];
            wire signed [11:0]     c_i      = stage_data[24*s+12 +: 12];
            wire signed [11:0]     c_q      = stage_data[24*s +: 12];
            wire [LOG2N-1:0]       position = stage_position[LOG2N*s +: LOG2N];
            wire                   second   = valid & position[HALF_BIT];

            // Delay line
            reg signed [11:0]      line_i [0:LENGTH-1];
            reg signed [11:0]      line_q [0:LENGTH-1];
            reg [LENGTH-1:0]       line_valid;

            wire signed [11:0]     a_i = line_i[LENGTH-1];
            wire signed [11:0]     a_q = line_q[LENGTH-1];

            // Butterfly, halved with rounding
            wire signed [13:0]     sum_i  = a_i + c_i + 14'sd1;
            wire signed [13:0]     sum_q  = a_q + c_q + 14'sd1;
            wire signed [13:0]     diff_i = a_i - c_i + 14'sd1;
            wire signed [13:0]     diff_q = a_q - c_q + 14'sd1;
            wire signed [15:0]     half_sum_i  = sum_i >>> 1;
            wire signed [15:0]     half_sum_q  = sum_q >>> 1;
            wire signed [15:0]     half_diff_i = diff_i >>> 1;
            wire signed [15:0]     half_diff_q = diff_q >>> 1;

            integer k;
            always @(posedge gclk) begin
                if (strobe) begin
                    line_i[0] <= second ? sat12(half_diff_i) : c_i;
                    line_q[0] <= second ? sat12(half_diff_q) : c_q;
                    for (k = 1; k < LENGTH; k = k + 1) begin
                        line_i[k] <= line_i[k-1];
                        line_q[k] <= line_q[k-1];
                    end
                end
            end

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    line_valid <= {LENGTH{1'b0}};
                else if (strobe)
                    line_valid <= (line_valid << 1) | valid;
            end

            // Sum now, or a stored difference
            // The output position counts valid samples only, so bubbles between frames leave it in step.
            wire                   item_valid = second | line_valid[LENGTH-1];
            reg  [LOG2N-1:0]       count;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n)
                    count <= {LOG2N{1'b0}};
                else if (strobe & item_valid)
                    count <= count + 1'b1;
            end

            if (LENGTH >= 8) begin : general
                reg                   result_strobe;
                reg                   result_valid;
                reg  signed [11:0]    result_i;
                reg  signed [11:0]    result_q;
                reg  [LOG2N-1:0]      result_position;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        result_strobe  <= 1'b0;
                        result_valid <= 1'b0;
                    end else begin
                        result_strobe  <= strobe;
                        result_valid <= strobe & item_valid;
                    end
                end

                always @(posedge gclk) begin
                    if (strobe & item_valid) begin
                        result_i   <= second ? sat12(half_sum_i) : a_i;
                        result_q   <= second ? sat12(half_sum_q) : a_q;
                        result_position <= count;
                    end
                end

                // Twiddle of the held sample, sums taking index 0, which multiplies by exactly one
                wire [4:0]            position_wide = result_position;
                wire [4:0]            twiddle_index;
                wire signed [12:0]    twiddle_wr;
                wire signed [12:0]    twiddle_wi;

                assign twiddle_index = result_position[HALF_BIT] ? ((position_wide & (LENGTH - 1)) << (s + 5 - LOG2N)) : 5'd0;

                gmp_twiddle_rom u_twiddle (
                    .index (twiddle_index),
                    .wr    (twiddle_wr),
                    .wi    (twiddle_wi)
                );

                // Twiddle multiply
                wire signed [25:0]    product_i = result_i * twiddle_wr - result_q * twiddle_wi + 26'sd1024;
                wire signed [25:0]    product_q = result_i * twiddle_wi + result_q * twiddle_wr + 26'sd1024;
                wire signed [15:0]    rounded_i = $signed(product_i[25:11]);
                wire signed [15:0]    rounded_q = $signed(product_q[25:11]);

                reg                   twiddle_strobe;
                reg                   twiddle_valid;
                reg  signed [11:0]    twiddle_i;
                reg  signed [11:0]    twiddle_q;
                reg  [LOG2N-1:0]      twiddle_position;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        twiddle_strobe <= 1'b0;
                        twiddle_valid  <= 1'b0;
                    end else begin
                        twiddle_strobe <= result_strobe;
                        twiddle_valid  <= result_valid;
                    end
                end

                always @(posedge gclk) begin
                    if (result_valid) begin
                        twiddle_i       <= sat12(rounded_i);
                        twiddle_q       <= sat12(rounded_q);
                        twiddle_position <= result_position;
                    end
                end

                assign stage_strobe[s+1]                    = twiddle_strobe;
                assign stage_valid[s+1]                     = twiddle_valid;
                assign stage_data[24*(s+1) +: 24]           = {twiddle_i, twiddle_q};
                assign stage_position[LOG2N*(s+1) +: LOG2N] = twiddle_position;
                assign stage_busy[s+1]                      = result_strobe | twiddle_strobe;
            end else if (LENGTH == 4) begin : eighth
                // The twiddles here are 1, (1448, -1448), -j and (-1448, -1448), so two multiplies
                // by the constant 1448 of a sum or difference of the parts give the exact products.
                reg                   result_strobe;
                reg                   result_valid;
                reg  signed [11:0]    result_i;
                reg  signed [11:0]    result_q;
                reg  [LOG2N-1:0]      result_position;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        result_strobe  <= 1'b0;
                        result_valid <= 1'b0;
                    end else begin
                        result_strobe  <= strobe;
                        result_valid <= strobe & item_valid;
                    end
                end

                always @(posedge gclk) begin
                    if (strobe & item_valid) begin
                        result_i      <= second ? sat12(half_sum_i) : a_i;
                        result_q      <= second ? sat12(half_sum_q) : a_q;
                        result_position <= count;
                    end
                end

                // Twiddle by position
                wire                  difference = result_position[2];
                wire [1:0]            turn       = result_position[1:0];
                wire signed [13:0]    plus       = result_i + result_q;
                wire signed [13:0]    minus      = result_q - result_i;
                wire signed [13:0]    negated    = -result_i - result_q;
                wire signed [13:0]    factor_i   = (turn == 2'd1) ? plus : minus;
                wire signed [13:0]    factor_q   = (turn == 2'd1) ? minus : negated;
                wire signed [25:0]    product_i  = factor_i * 26'sd1448 + 26'sd1024;
                wire signed [25:0]    product_q  = factor_q * 26'sd1448 + 26'sd1024;
                wire signed [15:0]    rounded_i  = $signed(product_i[25:11]);
                wire signed [15:0]    rounded_q  = $signed(product_q[25:11]);

                reg                   twiddle_strobe;
                reg                   twiddle_valid;
                reg  signed [11:0]    twiddle_i;
                reg  signed [11:0]    twiddle_q;
                reg  [LOG2N-1:0]      twiddle_position;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        twiddle_strobe <= 1'b0;
                        twiddle_valid  <= 1'b0;
                    end else begin
                        twiddle_strobe <= result_strobe;
                        twiddle_valid  <= result_valid;
                    end
                end

                // A halved difference is never below -2047, so the negation at -j needs no clamp
                always @(posedge gclk) begin
                    if (result_valid) begin
                        if (~difference | (turn == 2'd0)) begin
                            twiddle_i <= result_i;
                            twiddle_q <= result_q;
                        end else if (turn == 2'd2) begin
                            twiddle_i <= result_q;
                            twiddle_q <= -result_i;
                        end else begin
                            twiddle_i <= sat12(rounded_i);
                            twiddle_q <= sat12(rounded_q);
                        end
                        twiddle_position <= result_position;
                    end
                end

                assign stage_strobe[s+1]                    = twiddle_strobe;
                assign stage_valid[s+1]                     = twiddle_valid;
                assign stage_data[24*(s+1) +: 24]           = {twiddle_i, twiddle_q};
                assign stage_position[LOG2N*(s+1) +: LOG2N] = twiddle_position;
                assign stage_busy[s+1]                      = result_strobe | twiddle_strobe;
            end else if (LENGTH == 2) begin : quarter
                // The twiddle of the second difference is -j, a swap and a negation. A halved
                // difference is never below -2047, so the negation needs no clamp.
                wire                  rotate = count[1] & count[0];

                reg                   result_strobe;
                reg                   result_valid;
                reg  signed [11:0]    result_i;
                reg  signed [11:0]    result_q;
                reg  [LOG2N-1:0]      result_position;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        result_strobe  <= 1'b0;
                        result_valid <= 1'b0;
                    end else begin
                        result_strobe  <= strobe;
                        result_valid <= strobe & item_valid;
                    end
                end

                always @(posedge gclk) begin
                    if (strobe & item_valid) begin
                        if (second) begin
                            result_i <= sat12(half_sum_i);
                            result_q <= sat12(half_sum_q);
                        end else if (rotate) begin
                            result_i <= a_q;
                            result_q <= -a_i;
                        end else begin
                            result_i <= a_i;
                            result_q <= a_q;
                        end
                        result_position <= count;
                    end
                end

                assign stage_strobe[s+1]                    = result_strobe;
                assign stage_valid[s+1]                     = result_valid;
                assign stage_data[24*(s+1) +: 24]           = {result_i, result_q};
                assign stage_position[LOG2N*(s+1) +: LOG2N] = result_position;
                assign stage_busy[s+1]                      = result_strobe;
            end else begin : last
                reg frame_last;

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n)
                        out_valid <= 1'b0;
                    else
                        out_valid <= strobe & item_valid;
                end

                always @(posedge gclk) begin
                    if (strobe & item_valid) begin
                        out_i     <= second ? sat12(half_sum_i) : a_i;
                        out_q     <= second ? sat12(half_sum_q) : a_q;
                        out_bin   <= bit_reverse(count);
                        out_first <= (count == {LOG2N{1'b0}}) & side_first;
                        out_last  <= (count == LAST_INDEX) & frame_last;
                        if (count == {LOG2N{1'b0}}) begin
                            out_gate   <= side_gate;
                            out_tag    <= side_tag;
                            frame_last <= side_last;
                        end
                    end
                end

                assign stage_strobe[s+1]                    = 1'b0;
                assign stage_valid[s+1]                     = 1'b0;
                assign stage_data[24*(s+1) +: 24]           = 24'd0;
                assign stage_position[LOG2N*(s+1) +: LOG2N] = {LOG2N{1'b0}};
                assign stage_busy[s+1]                      = out_valid;
            end
        end
    endgenerate

    // Unit clock gate, open while anything is in flight
    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (in_valid | flushing | (|stage_busy)),
        .test_en (test_en),
        .gclk    (gclk)
    );

endmodule
