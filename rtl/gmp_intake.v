// The intake takes samples from the south port and hands one dwell of exactly 2,048 samples at a
// time to the NCO. Pulse and gate counters check the markers: short pulses and dwells are filled
// with zeros, overlong ones are dropped, and each fault raises its error pulse. A sample is taken
// into the dwell in the cycle it is accepted, so pc_ready is computed one cycle ahead from the
// dwell buffer's look-ahead of its reader and queues.
module gmp_intake #(
    parameter DOPPLER_BINS = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    // south port
    input  wire        pc_valid,
    output reg         pc_ready,
    input  wire [47:0] pc_data,
    input  wire        pc_pulse_start,
    input  wire        pc_dwell_start,

    // configuration and tile control
    input  wire        cfg_ready,
    input  wire        tile_hold,

    // dwell buffer
    input  wire        read_pending_next,
    input  wire        fe_stall,
    input  wire        fe_stall_next,
    output wire        last_taken,

    // samples to the NCO
    output reg         fe_valid,
    output reg  [47:0] fe_data,
    output reg         fe_first,
    output reg         fe_pulse_start,

    // dwell events
    output reg         dwell_begin,
    output wire [1:0]  dwell_begin_tag,
    output reg         dwell_complete,
    output reg         err_short_pulse,
    output reg         err_long_pulse,
    output reg         err_short_dwell,
    output reg         err_long_dwell
);

    localparam LOG2N = (DOPPLER_BINS == 8) ? 3 : (DOPPLER_BINS == 16) ? 4 : 5;
    localparam LOG2G = 11 - LOG2N;

    localparam [2:0] S_WAIT       = 3'd0;
    localparam [2:0] S_RUN        = 3'd1;
    localparam [2:0] S_FILL_PULSE = 3'd2;
    localparam [2:0] S_FILL_DWELL = 3'd3;
    localparam [2:0] S_HELD_PULSE = 3'd4;
    localparam [2:0] S_HELD_DWELL = 3'd5;

    reg  [2:0]  state;
    reg  [10:0] position;
    reg         synced;
    reg  [1:0]  tag;
    reg         start_allowed;
    reg         long_pulse_reported;
    reg         long_dwell_reported;

    reg         stage_valid;
    reg         stage_zero;
    reg         stage_first;
    reg         stage_pulse_start;
    reg  [47:0] capture;

    // decisions of this cycle
    reg  [2:0]  state_next;
    reg         take;
    reg         take_zero;
    reg         keep_sample;
    reg         flag_short_pulse;
    reg         flag_long_pulse;
    reg         flag_short_dwell;
    reg         flag_long_dwell;

    wire accept      = pc_valid & pc_ready;
    wire gate_zero   = (position[LOG2G-1:0] == {LOG2G{1'b0}});
    wire pulse_end   = &position[LOG2G-1:0];
    wire last_pulse  = &position[10:LOG2G];
    wire dwell_end   = &position;
    wire dwell_first = (position == 11'd0);

    always @(*) begin
        state_next       = state;
        take             = 1'b0;
        take_zero        = 1'b0;
        keep_sample      = 1'b0;
        flag_short_pulse = 1'b0;
        flag_long_pulse  = 1'b0;
        flag_short_dwell = 1'b0;
        flag_long_dwell  = 1'b0;

        case (state)
            S_WAIT: begin
                if (accept) begin
                    if (pc_dwell_start) begin
                        take        = 1'b1;
                        keep_sample = 1'b1;
                        state_next  = S_RUN;
                    end else if (synced && !long_dwell_reported) begin
                        flag_long_dwell = 1'b1;
                    end
                end
            end

            S_RUN: begin
                if (accept) begin
                    if (pc_dwell_start) begin
                        flag_short_dwell = 1'b1;
                        take             = 1'b1;
                        take_zero        = 1'b1;
                        keep_sample      = 1'b1;
                        state_next       = dwell_end ? S_HELD_DWELL : S_FILL_DWELL;
                    end else if (pc_pulse_start && !gate_zero) begin
                        flag_short_pulse = 1'b1;
                        take             = 1'b1;
                        take_zero        = 1'b1;
                        keep_sample      = 1'b1;
                        if (!pulse_end)
                            state_next = S_FILL_PULSE;
                        else if (!last_pulse)
                            state_next = S_HELD_PULSE;
                        else begin
                            flag_long_dwell = 1'b1;
                            state_next      = S_WAIT;
                        end
                    end else if (!pc_pulse_start && gate_zero) begin
                        flag_long_pulse = !long_pulse_reported;
                    end else begin
                        take        = 1'b1;
                        keep_sample = 1'b1;
                        if (dwell_end)
                            state_next = S_WAIT;
                    end
                end
            end

            S_FILL_PULSE: begin
                if (!fe_stall) begin
                    take      = 1'b1;
                    take_zero = 1'b1;
                    if (pulse_end) begin
                        // the marked sample of a short last pulse falls after the dwell
                        if (last_pulse) begin
                            flag_long_dwell = 1'b1;
                            state_next      = S_WAIT;
                        end else begin
                            state_next = S_HELD_PULSE;
                        end
                    end
                end
            end

            S_FILL_DWELL: begin
                if (!fe_stall) begin
                    take      = 1'b1;
                    take_zero = 1'b1;
                    if (dwell_end)
                        state_next = S_HELD_DWELL;
                end
            end

            S_HELD_PULSE: begin
                if (!fe_stall) begin
                    take       = 1'b1;
                    state_next = S_RUN;
                end
            end

            S_HELD_DWELL: begin
                if (!fe_stall && start_allowed) begin
                    take       = 1'b1;
                    state_next = S_RUN;
                end
            end

            default: begin
                state_next = S_WAIT;
            end
        endcase
    end

    assign last_taken      = take & dwell_end;
    assign dwell_begin_tag = tag;

    // port and start look-ahead
    wire start_allowed_next = !read_pending_next && !tile_hold;
    wire port_open_next     = (state_next == S_RUN) || (state_next == S_WAIT && start_allowed_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc_ready      <= 1'b0;
            start_allowed <= 1'b0;
        end else begin
            pc_ready      <= cfg_ready && !fe_stall_next && port_open_next;
            start_allowed <= start_allowed_next;
        end
    end

    // counters and state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= S_WAIT;
            position            <= 11'd0;
            synced              <= 1'b0;
            tag                 <= 2'd0;
            long_pulse_reported <= 1'b0;
            long_dwell_reported <= 1'b0;
        end else begin
            state <= state_next;

            if (take)
                position <= position + 11'd1;

            if (take && dwell_first) begin
                synced <= 1'b1;
                if (!synced || tag == 2'd2)
                    tag <= 2'd0;
                else
                    tag <= tag + 2'd1;
            end

            if (take)
                long_pulse_reported <= 1'b0;
            else if (flag_long_pulse)
                long_pulse_reported <= 1'b1;

            if (take && dwell_first)
                long_dwell_reported <= 1'b0;
            else if (flag_long_dwell)
                long_dwell_reported <= 1'b1;
        end
    end

    // Held marker samples stay in the capture register, because pc_ready is low until they are taken.
    always @(posedge clk) begin
        if (accept && keep_sample)
            capture <= pc_data;
    end

    // first stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (!fe_stall) begin
            stage_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            stage_zero        <= take_zero;
            stage_first       <= dwell_first;
            stage_pulse_start <= gate_zero;
        end
    end

    // second stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_valid <= 1'b0;
        end else if (!fe_stall) begin
            fe_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        if (stage_valid && !fe_stall) begin
            fe_data        <= stage_zero ? 48'd0 : capture;
            fe_first       <= stage_first;
            fe_pulse_start <= stage_pulse_start;
        end
    end

    // events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_begin     <= 1'b0;
            dwell_complete  <= 1'b0;
            err_short_pulse <= 1'b0;
            err_long_pulse  <= 1'b0;
            err_short_dwell <= 1'b0;
            err_long_dwell  <= 1'b0;
        end else begin
            dwell_begin     <= take && dwell_first;
            dwell_complete  <= last_taken;
            err_short_pulse <= flag_short_pulse;
            err_long_pulse  <= flag_long_pulse;
            err_short_dwell <= flag_short_dwell;
            err_long_dwell  <= flag_long_dwell;
        end
    end

endmodule
