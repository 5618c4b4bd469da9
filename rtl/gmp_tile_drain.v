// Tile control and drain. Dwells are counted into tiles at dwell_begin, and a host flush
// closes the open tile early. A closed tile waits until the map end of its last dwell, then
// its 512 words are read from the four banks, cleared behind the read and sent north
// through a skid buffer. The intake and the dwell reader are held so that no update of the
// next tile reaches a word before it has been drained.
module gmp_tile_drain #(
    parameter DOPPLER_BINS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,
    input  wire         dwell_begin,
    input  wire [1:0]   dwell_begin_tag,
    input  wire [7:0]   dwells_per_tile,
    input  wire         dwell_complete,
    input  wire         dwell_end,
    input  wire [1:0]   dwell_end_tag,
    input  wire         flush_req,
    input  wire         clear_busy,
    output reg          drain_read,
    output reg  [8:0]   drain_addr,
    input  wire [127:0] drain_data,
    output reg          md_valid,
    input  wire         md_ready,
    output reg  [127:0] md_data,
    output reg          md_last,
    output wire         tile_hold,
    output wire         flush_room,
    output wire         read_hold,
    output reg          tile_done,
    output reg          drain_busy
);

    // Back-end latency from a dwell's last read to its last update leaving the scatter
    // (read, FFT, monopulse, divider, angle, scatter), then from that update to the end of
    // the drain's last clear (map bank 4, first read 1, 511 more reads, clear 4). Holding the
    // next tile's first sample that long after the last one lets its read start on time.
    localparam STREAM_LATENCY = 6 + (DOPPLER_BINS + 9) + 3 + 13 + 2 + 10;
    localparam DRAIN_SPAN     = 4 + 1 + 511 + 4;
    localparam TILE_HOLD      = STREAM_LATENCY + DRAIN_SPAN;

    // skid buffer plus reads in flight
    localparam CAPACITY = 4;

    // closed tiles waiting for the drain
    localparam SLOTS = 4;

    // tile state
    reg  [2:0] live;
    reg  [1:0] newest_tag;
    reg        newest_completed;
    reg  [7:0] tile_count;
    reg        hold_armed;
    reg  [9:0] hold_left;

    // closed tiles, oldest in slot 0
    reg  [SLOTS-1:0]   slot_valid;
    reg  [SLOTS-1:0]   slot_ready;
    reg  [2*SLOTS-1:0] slot_tag;
    reg  [SLOTS-1:0]   slot_successor;
    reg        draining;
    reg        drain_successor;

    // drain datapath state
    reg         reading;
    reg  [8:0]  read_next;
    reg         drain_last;
    reg         q1_valid;
    reg         q1_last;
    reg         q2_valid;
    reg         q2_last;
    reg         q3_last;
    reg  [1:0]  fifo_count;
    reg  [1:0]  fifo_write;
    reg  [1:0]  fifo_read;
    reg  [127:0] fifo_data [0:2];
    reg  [2:0]  fifo_last;

    // live dwells, ends before begins
    wire [2:0] end_mask   = dwell_end   ? (3'b001 << dwell_end_tag)   : 3'b000;
    wire [2:0] begin_mask = dwell_begin ? (3'b001 << dwell_begin_tag) : 3'b000;
    wire [2:0] live_next  = (live & ~end_mask) | begin_mask;
    wire [1:0] newest_tag_next = dwell_begin ? dwell_begin_tag : newest_tag;
    wire       newest_live     = (newest_tag_next == 2'd0) ? live_next[0] :
                                 (newest_tag_next == 2'd1) ? live_next[1] : live_next[2];

    // dwell count and tile close
    wire [8:0] count_incremented = {1'b0, tile_count} + 9'd1;
    wire       count_closes      = dwell_begin & (count_incremented >= {1'b0, dwells_per_tile});
    wire [7:0] count_after_begin = count_closes ? 8'd0 : dwell_begin ? count_incremented[7:0] : tile_count;

    // A flush closes the open tile after its newest dwell. With no dwell in the open tile it
    // is taken by the tile that the newest live dwell already ends, or else gives an empty tile.
    wire flush_closes = flush_req & (count_after_begin != 8'd0);
    wire flush_empty  = flush_req & (count_after_begin == 8'd0) & ~newest_live;
    wire push         = count_closes | flush_closes | flush_empty;
    wire push_ready   = ~newest_live;

    // drain start
    wire [SLOTS-1:0] slot_ready_now;
    genvar           k;

    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : ready_match
            assign slot_ready_now[k] = slot_ready[k] | (dwell_end & (dwell_end_tag == slot_tag[2*k +: 2]));
        end
    endgenerate

    wire start = slot_valid[0] & slot_ready_now[0] & ~drain_busy & ~clear_busy;

    // successor of the newest undrained tile
    wire [SLOTS-1:0] slot_newest        = slot_valid & ~{1'b0, slot_valid[SLOTS-1:1]};
    wire [SLOTS-1:0] slot_successor_now = slot_successor | ({SLOTS{dwell_begin}} & slot_newest);
    wire             mark_drain         = dwell_begin & ~slot_valid[0] & draining;

    // queue after a drain start, then the push into the first free slot
    wire [SLOTS-1:0]   kept_valid     = start ? {1'b0, slot_valid[SLOTS-1:1]} : slot_valid;
    wire [SLOTS-1:0]   kept_ready     = start ? {1'b0, slot_ready_now[SLOTS-1:1]} : slot_ready_now;
    wire [2*SLOTS-1:0] kept_tag       = start ? {2'b00, slot_tag[2*SLOTS-1:2]} : slot_tag;
    wire [SLOTS-1:0]   kept_successor = start ? {1'b0, slot_successor_now[SLOTS-1:1]} : slot_successor_now;
    wire [SLOTS-1:0]   push_at        = {SLOTS{push}} & ~kept_valid & {kept_valid[SLOTS-2:0], 1'b1};

    // intake hold
    wire newest_completed_next = dwell_complete | (newest_completed & ~dwell_begin);
    wire [9:0] hold_left_next  = dwell_complete ? TILE_HOLD - 1 :
                                 (hold_left != 10'd0) ? hold_left - 10'd1 : 10'd0;
    wire hold_over_next        = newest_completed_next & (hold_left_next == 10'd0);

    // The intake is also held while three closed tiles wait. It decides on a first sample a cycle
    // ahead and raises dwell_begin a cycle after taking it, so one dwell already taken may still
    // begin and close a fourth tile, by count or by a flush. That dwell then waits for its read
    // behind the tiles ahead and stays live, so a later flush adds no tile until a slot frees.
    wire queue_hold = slot_valid[SLOTS-2];

    assign tile_hold = (hold_armed & ~(newest_completed & (hold_left == 10'd0))) | queue_hold;

    // A flush may close at most one more tile, and the dwell begin already in flight one more,
    // so the crossing holds a flush back while the third slot is taken.
    assign flush_room = ~slot_valid[SLOTS-2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live             <= 3'b000;
            newest_tag       <= 2'd0;
            newest_completed <= 1'b0;
            tile_count       <= 8'd0;
            hold_armed       <= 1'b0;
            hold_left        <= 10'd0;
        end else begin
            live             <= live_next;
            newest_tag       <= newest_tag_next;
            newest_completed <= newest_completed_next;
            tile_count       <= (flush_closes | flush_empty) ? 8'd0 : count_after_begin;
            hold_left        <= hold_left_next;
            if (push & newest_live & ~hold_over_next)
                hold_armed <= 1'b1;
            else if (hold_over_next)
                hold_armed <= 1'b0;
        end
    end

    // tile queue
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : queue
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_valid[k]      <= 1'b0;
                    slot_ready[k]      <= 1'b0;
                    slot_tag[2*k +: 2] <= 2'd0;
                    slot_successor[k]  <= 1'b0;
                end else begin
                    slot_valid[k]      <= kept_valid[k] | push_at[k];
                    slot_ready[k]      <= push_at[k] ? push_ready : kept_ready[k];
                    slot_tag[2*k +: 2] <= push_at[k] ? newest_tag_next : kept_tag[2*k +: 2];
                    slot_successor[k]  <= kept_successor[k] & ~push_at[k];
                end
            end
        end
    endgenerate

    // Only a flush with no dwell live can push past the hold, so once every slot is taken behind
    // a stalled drain, the next such flush loses its empty tile.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(push & (&kept_valid))) else $error("tile control dropped a closed tile");
    end

    // drain and reader interlock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_busy      <= 1'b0;
            draining        <= 1'b0;
            drain_successor <= 1'b0;
        end else begin
            if (start) begin
                drain_busy      <= 1'b1;
                draining        <= 1'b1;
                drain_successor <= slot_successor_now[0];
            end else begin
                if (md_valid & md_ready & md_last)
                    drain_busy <= 1'b0;
                if (q3_last)
                    draining <= 1'b0;
                if (mark_drain)
                    drain_successor <= 1'b1;
            end
        end
    end

    assign read_hold = clear_busy | (draining & drain_successor) | (|(slot_valid & slot_successor));

    // drain datapath clock
    wire drain_clk;

    gmp_clock_gate u_drain_gate (
        .clk     (clk),
        .enable  (drain_busy | start),
        .test_en (test_en),
        .gclk    (drain_clk)
    );

    // read issue against free buffer space
    wire       pop       = md_valid & md_ready;
    wire [2:0] stored    = {2'b00, md_valid} + {1'b0, fifo_count};
    wire [2:0] in_flight = {2'b00, drain_read} + {2'b00, q1_valid} + {2'b00, q2_valid};
    wire [3:0] occupied  = {1'b0, stored} + {1'b0, in_flight};
    wire       room      = occupied < (CAPACITY + {3'b000, pop});
    wire       issue     = start | (reading & room);
    wire       issue_end = ~start & (read_next == 9'd511);

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading    <= 1'b0;
            read_next  <= 9'd0;
            drain_read <= 1'b0;
            drain_last <= 1'b0;
            q1_valid   <= 1'b0;
            q1_last    <= 1'b0;
            q2_valid   <= 1'b0;
            q2_last    <= 1'b0;
            q3_last    <= 1'b0;
        end else begin
            if (start) begin
                reading   <= 1'b1;
                read_next <= 9'd1;
            end else if (issue) begin
                read_next <= read_next + 9'd1;
                if (issue_end)
                    reading <= 1'b0;
            end
            drain_read <= issue;
            drain_last <= issue & issue_end;
            q1_valid   <= drain_read;
            q1_last    <= drain_read & drain_last;
            q2_valid   <= q1_valid;
            q2_last    <= q1_last;
            q3_last    <= q2_last;
        end
    end

    always @(posedge drain_clk) begin
        if (issue)
            drain_addr <= start ? 9'd0 : read_next;
    end

    // skid buffer to the north port
    reg  [127:0] fifo_head;
    reg          fifo_head_last;

    always @(*) begin
        case (fifo_read)
            2'd0: begin
                fifo_head      = fifo_data[0];
                fifo_head_last = fifo_last[0];
            end
            2'd1: begin
                fifo_head      = fifo_data[1];
                fifo_head_last = fifo_last[1];
            end
            default: begin
                fifo_head      = fifo_data[2];
                fifo_head_last = fifo_last[2];
            end
        endcase
    end

    wire out_free  = ~md_valid | md_ready;
    wire take_fifo = out_free & (fifo_count != 2'd0);
    wire direct    = q2_valid & out_free & (fifo_count == 2'd0);
    wire push_fifo = q2_valid & ~direct;

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            md_valid   <= 1'b0;
            md_last    <= 1'b0;
            fifo_count <= 2'd0;
            fifo_write <= 2'd0;
            fifo_read  <= 2'd0;
        end else begin
            if (take_fifo | direct)
                md_valid <= 1'b1;
            else if (pop)
                md_valid <= 1'b0;
            if (take_fifo)
                md_last <= fifo_head_last;
            else if (direct)
                md_last <= q2_last;
            if (push_fifo)
                fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
            if (take_fifo)
                fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
            fifo_count <= fifo_count + {1'b0, push_fifo} - {1'b0, take_fifo};
        end
    end

    always @(posedge drain_clk) begin
        if (take_fifo)
            md_data <= fifo_head;
        else if (direct)
            md_data <= drain_data;
        if (push_fifo) begin
            case (fifo_write)
                2'd0: begin
                    fifo_data[0] <= drain_data;
                    fifo_last[0] <= q2_last;
                end
                2'd1: begin
                    fifo_data[1] <= drain_data;
                    fifo_last[1] <= q2_last;
                end
                default: begin
                    fifo_data[2] <= drain_data;
                    fifo_last[2] <= q2_last;
                end
            endcase
        end
    end

    // tile done, last beat taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tile_done <= 1'b0;
        else
            tile_done <= pop & md_last;
    end

endmodule
