// Phase accumulator and quarter-wave table for the derotation. The NCO word is taken at the
// dwell's first sample, the phase is cleared there and steps by the word at each new pulse, and
// the table gives the cosine and sine of phase bits 23..14 one stage later.
module gmp_nco (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire               fe_stall,

    input  wire               fe_valid,
    input  wire        [47:0] fe_data,
    input  wire               fe_first,
    input  wire               fe_pulse_start,
    input  wire        [23:0] nco_word,

    output reg                nco_valid,
    output reg         [47:0] nco_data,
    output reg                nco_first,
    output reg  signed [11:0] nco_cosine,
    output reg  signed [11:0] nco_sine
);

    wire gclk;

    reg         phase_valid;
    reg  [47:0] phase_data;
    reg         phase_first;
    reg  [23:0] phase;
    reg  [23:0] word;
    reg  [8:0]  cosine_index;
    reg         cosine_negative;
    reg  [8:0]  sine_index;
    reg         sine_negative;

    wire        [11:0] cosine_magnitude;
    wire        [11:0] sine_magnitude;

    // quadrant of a 10-bit phase: {negative, index 0..256}
    function [9:0] fold;
        input [9:0] angle;
        begin
            fold[9]   = angle[9];
            fold[8:0] = angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
        end
    endfunction

    function signed [11:0] signed_value;
        input        [11:0] magnitude;
        input               top;
        input               negative;
        reg   signed [11:0] value;
        begin
            value        = top ? 12'sd2047 : magnitude;
            signed_value = negative ? -value : value;
        end
    endfunction

    // unit clock, open while a sample is in flight
    gmp_clock_gate u_unit_gate (
        .clk     (clk),
        .enable  (fe_valid | phase_valid | nco_valid),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // phase per pulse
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
        end else if (!fe_stall) begin
            phase_valid <= fe_valid;
        end
    end

    always @(posedge gclk) begin
        if (fe_valid && !fe_stall) begin
            phase_data  <= fe_data;
            phase_first <= fe_first;
        end
    end

    wire [23:0] phase_next = fe_first ? 24'd0 : fe_pulse_start ? phase + word : phase;
    wire [9:0]  angle_next = phase_next[23:14];

    always @(posedge gclk) begin
        if (fe_valid && !fe_stall && fe_first)
            word <= nco_word;
    end

    // The quadrant fold is done here and the table is read in its first quadrant only, because
    // the table's own fold and sign do not fit beside its lookup in one cycle at the slow corner.
    always @(posedge gclk) begin
        if (fe_valid && !fe_stall && (fe_first || fe_pulse_start)) begin
            phase                           <= phase_next;
            {cosine_negative, cosine_index} <= fold(angle_next + 10'd256);
            {sine_negative, sine_index}     <= fold(angle_next);
        end
    end

    // cosine and sine
    gmp_sine_rom u_cosine_rom (
        .phase ({2'b00, cosine_index[7:0]}),
        .sine  (cosine_magnitude)
    );

    gmp_sine_rom u_sine_rom (
        .phase ({2'b00, sine_index[7:0]}),
        .sine  (sine_magnitude)
    );

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid <= 1'b0;
        end else if (!fe_stall) begin
            nco_valid <= phase_valid;
        end
    end

    always @(posedge gclk) begin
        if (phase_valid && !fe_stall) begin
            nco_data   <= phase_data;
            nco_first  <= phase_first;
            nco_cosine <= signed_value(cosine_magnitude, cosine_index[8], cosine_negative);
            nco_sine   <= signed_value(sine_magnitude, sine_index[8], sine_negative);
        end
    end

endmodule
