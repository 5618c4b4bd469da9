// Crossings between hclk and proc_clk.
// The committed set and the flush go to proc_clk under four-phase request and acknowledge
// handshakes, and events and NCO_CURRENT come back to hclk as toggles. Each side's handshake flops are
// reset by its own reset and, through a reset synchronizer, by the other domain's, so either reset
// clears both halves. A copy is held for a few cycles before it reaches the pending set and is dropped
// if hresetn arrives meanwhile, so an hclk reset cannot leave a torn set.
module gmp_cdc (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [161:0] committed_set,
    input  wire         copy_start,
    input  wire         flush_start,
    output wire         commit_busy,
    output wire         flush_busy,
    output wire         proc_in_reset,
    output wire         set_wanted_hclk,
    output wire [7:0]   event_set,
    output reg  [23:0]  nco_current,

    input  wire         proc_clk,
    input  wire         proc_rst_n,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         dwell_begin,
    input  wire [23:0]  nco_word,
    input  wire         dwell_end,
    input  wire         tile_done,
    input  wire         err_short_pulse,
    input  wire         err_long_pulse,
    input  wire         err_short_dwell,
    input  wire         err_long_dwell,
    input  wire         drain_busy,
    input  wire         flush_room,
    output reg  [161:0] pending_set,
    output reg          cfg_ready,
    output reg          flush_req
);

    // Resets across
    wire hreset_proc_n;
    wire proc_reset_hclk_n;

    gmp_reset_sync u_reset_sync_hreset (
        .clk       (proc_clk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (hreset_proc_n)
    );

    gmp_reset_sync u_reset_sync_proc_reset (
        .clk       (hclk),
        .rst_in_n  (proc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (proc_reset_hclk_n)
    );

    wire link_proc_rst_n = rst_n && hreset_proc_n;
    wire link_hclk_rst_n = hresetn && proc_reset_hclk_n;

    // Configuration request, hclk side
    reg  commit_request;
    reg  commit_ack;
    wire commit_ack_hclk;

    always @(posedge hclk or negedge link_hclk_rst_n) begin
        if (!link_hclk_rst_n) begin
            commit_request <= 1'b0;
        end else if (copy_start) begin
            commit_request <= 1'b1;
        end else if (commit_ack_hclk) begin
            commit_request <= 1'b0;
        end
    end

    gmp_sync u_sync_commit_ack (
        .clk   (hclk),
        .rst_n (link_hclk_rst_n),
        .d     (commit_ack),
        .q     (commit_ack_hclk)
    );

    assign commit_busy = commit_request || commit_ack_hclk;

    // Configuration copy, proc_clk side
    // hresetn clears the committed set asynchronously, so a copy taken near its arrival can be torn.
    // The copy therefore waits three cycles in copy_stage, which only proc_clk's own reset clears,
    // and reaches the pending set only if hresetn, seen through two flops, stayed high meanwhile.
    wire          commit_request_proc;
    wire          hreset_clear;
    reg  [2:0]    copy_stage;
    reg  [161:0]  copy_hold;

    gmp_sync u_sync_commit_request (
        .clk   (proc_clk),
        .rst_n (link_proc_rst_n),
        .d     (commit_request),
        .q     (commit_request_proc)
    );

    gmp_sync u_sync_hreset_clear (
        .clk   (proc_clk),
        .rst_n (rst_n),
        .d     (hreset_proc_n),
        .q     (hreset_clear)
    );

    wire copy_take = commit_request_proc && !commit_ack && (copy_stage == 3'd0);
    wire copy_land = copy_stage[2] && hreset_clear;

    always @(posedge proc_clk) begin
        if (copy_take) begin
            copy_hold <= committed_set;
        end
    end

    always @(posedge proc_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_stage <= 3'd0;
        end else if (copy_take || (copy_stage != 3'd0)) begin
            copy_stage <= {copy_stage[1] && hreset_clear, copy_stage[0] && hreset_clear, copy_take};
        end
    end

    always @(posedge proc_clk or negedge link_proc_rst_n) begin
        if (!link_proc_rst_n) begin
            commit_ack <= 1'b0;
        end else if (copy_land) begin
            commit_ack <= 1'b1;
        end else if (!commit_request_proc) begin
            commit_ack <= 1'b0;
        end
    end

    // Pending set
    // The pending set, cfg_ready and the request for a set after a proc_clk reset survive hresetn.
    reg set_wanted;

    always @(posedge proc_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_set <= 162'd0;
            cfg_ready   <= 1'b0;
            set_wanted  <= 1'b1;
        end else if (copy_land) begin
            pending_set <= copy_hold;
            cfg_ready   <= 1'b1;
            set_wanted  <= 1'b0;
        end
    end

    gmp_sync u_sync_set_wanted (
        .clk   (hclk),
        .rst_n (link_hclk_rst_n),
        .d     (set_wanted),
        .q     (set_wanted_hclk)
    );

    // Flush request
    reg  flush_request;
    reg  flush_ack;
    wire flush_ack_hclk;
    wire flush_request_proc;

    always @(posedge hclk or negedge link_hclk_rst_n) begin
        if (!link_hclk_rst_n) begin
            flush_request <= 1'b0;
        end else if (flush_start) begin
            flush_request <= 1'b1;
        end else if (flush_ack_hclk) begin
            flush_request <= 1'b0;
        end
    end

    gmp_sync u_sync_flush_request (
        .clk   (proc_clk),
        .rst_n (link_proc_rst_n),
        .d     (flush_request),
        .q     (flush_request_proc)
    );

    always @(posedge proc_clk or negedge link_proc_rst_n) begin
        if (!link_proc_rst_n) begin
            flush_ack <= 1'b0;
            flush_req <= 1'b0;
        end else begin
            // A flush waits here, acknowledge withheld, while the tile control has no room
            flush_req <= flush_request_proc && !flush_ack && flush_room;
            if (flush_request_proc) begin
                if (flush_room)
                    flush_ack <= 1'b1;
            end else begin
                flush_ack <= 1'b0;
            end
        end
    end

    gmp_sync u_sync_flush_ack (
        .clk   (hclk),
        .rst_n (link_hclk_rst_n),
        .d     (flush_ack),
        .q     (flush_ack_hclk)
    );

    assign flush_busy = flush_request || flush_ack_hclk;

    // Event toggles, proc_clk side
    wire [5:0] event_pulse = {err_long_dwell, err_short_dwell, err_long_pulse, err_short_pulse, tile_done, dwell_end};
    reg  [5:0] event_toggle;

    always @(posedge proc_clk or negedge link_proc_rst_n) begin
        if (!link_proc_rst_n) begin
            event_toggle <= 6'd0;
        end else if (event_pulse != 6'd0) begin
            event_toggle <= event_toggle ^ event_pulse;
        end
    end

    // Event toggles, hclk side
    wire [5:0] event_toggle_hclk;
    reg  [5:0] event_seen;

    gmp_sync #(
        .WIDTH (6)
    ) u_sync_events (
        .clk   (hclk),
        .rst_n (link_hclk_rst_n),
        .d     (event_toggle),
        .q     (event_toggle_hclk)
    );

    always @(posedge hclk or negedge link_hclk_rst_n) begin
        if (!link_hclk_rst_n) begin
            event_seen <= 6'd0;
        end else begin
            event_seen <= event_toggle_hclk;
        end
    end

    // proc_clk reset seen from hclk
    // The reset synchronizer's output falls asynchronously, so it passes two more flops before
    // hclk logic uses it as data.
    wire proc_down;
    reg  proc_down_seen;
    wire drain_busy_hclk;
    reg  [1:0] drain_busy_history;

    gmp_sync u_sync_proc_down (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (!proc_reset_hclk_n),
        .q     (proc_down)
    );

    gmp_sync u_sync_drain_busy (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (drain_busy),
        .q     (drain_busy_hclk)
    );

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            proc_down_seen     <= 1'b0;
            drain_busy_history <= 2'd0;
        end else begin
            proc_down_seen     <= proc_down;
            drain_busy_history <= {drain_busy_history[0], drain_busy_hclk};
        end
    end

    // The drain's busy flag and the reset reach hclk through separate synchronizers that can
    // resolve a cycle apart either way, so we look back two cycles for a running drain.
    wire tile_lost = proc_down && !proc_down_seen && (drain_busy_hclk || (drain_busy_history != 2'd0));

    assign proc_in_reset = proc_down;
    assign event_set     = {tile_lost, proc_down, event_toggle_hclk ^ event_seen};

    // NCO word, proc_clk side
    // W changes at the edge that ends dwell_begin and is taken into the holding register once the
    // previous value has been acknowledged. Both resets mark the value as unsent.
    reg         nco_dirty;
    reg         nco_toggle;
    reg  [23:0] nco_hold;
    wire        nco_ack_proc;
    wire        nco_idle = (nco_ack_proc == nco_toggle);
    wire        nco_send = nco_dirty && nco_idle && !dwell_begin;

    always @(posedge proc_clk or negedge link_proc_rst_n) begin
        if (!link_proc_rst_n) begin
            nco_dirty  <= 1'b1;
            nco_toggle <= 1'b0;
        end else begin
            if (dwell_begin) begin
                nco_dirty <= 1'b1;
            end else if (nco_send) begin
                nco_dirty <= 1'b0;
            end
            if (nco_send) begin
                nco_toggle <= !nco_toggle;
            end
        end
    end

    always @(posedge proc_clk) begin
        if (nco_send) begin
            nco_hold <= nco_word;
        end
    end

    // NCO word, hclk side
    wire nco_toggle_hclk;
    reg  nco_seen;

    gmp_sync u_sync_nco_toggle (
        .clk   (hclk),
        .rst_n (link_hclk_rst_n),
        .d     (nco_toggle),
        .q     (nco_toggle_hclk)
    );

    always @(posedge hclk or negedge link_hclk_rst_n) begin
        if (!link_hclk_rst_n) begin
            nco_seen <= 1'b0;
        end else begin
            nco_seen <= nco_toggle_hclk;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            nco_current <= 24'd0;
        end else if (nco_toggle_hclk != nco_seen) begin
            nco_current <= nco_hold;
        end
    end

    gmp_sync u_sync_nco_ack (
        .clk   (proc_clk),
        .rst_n (link_proc_rst_n),
        .d     (nco_seen),
        .q     (nco_ack_proc)
    );

endmodule
