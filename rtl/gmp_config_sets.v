// Three live configuration sets, written at dwell begin and read by dwell tag
module gmp_config_sets (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [161:0] pending_set,
    input  wire         dwell_begin,
    input  wire [1:0]   dwell_begin_tag,

    input  wire [1:0]   threshold_tag,
    output wire [23:0]  threshold,

    input  wire [1:0]   angle_tag,
    output wire [11:0]  boresight,
    output wire [11:0]  slope,

    input  wire [1:0]   scatter_tag,
    output wire [15:0]  range_start,
    output wire [7:0]   range_step,
    output wire [15:0]  origin_x,
    output wire [15:0]  origin_y,

    input  wire [1:0]   lock_tag,
    output wire         lock_enable,
    output wire [15:0]  lock_step,
    output wire [7:0]   lock_fraction,

    output wire [7:0]   dwells_per_tile,
    output wire [23:0]  pending_nco_word,
    output wire         pending_load_nco
);

    // Fields taken at dwell begin
    assign pending_nco_word = pending_set[23:0];
    assign pending_load_nco = pending_set[24];
    assign dwells_per_tile  = pending_set[161:154];

    // Live sets
    // Each live set keeps bits 153:25 of the packed set, LOCK_EN up to ORIGIN_Y.
    reg [128:0] live_set0;
    reg [128:0] live_set1;
    reg [128:0] live_set2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_set0 <= 129'd0;
        end else if (dwell_begin && dwell_begin_tag == 2'd0) begin
            live_set0 <= pending_set[153:25];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_set1 <= 129'd0;
        end else if (dwell_begin && dwell_begin_tag == 2'd1) begin
            live_set1 <= pending_set[153:25];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_set2 <= 129'd0;
        end else if (dwell_begin && dwell_begin_tag == 2'd2) begin
            live_set2 <= pending_set[153:25];
        end
    end

    // Read ports by tag
    // Tag 3 never occurs and reads set 0.
    wire [23:0] threshold_read = (threshold_tag == 2'd1) ? live_set1[48:25] :
                                 (threshold_tag == 2'd2) ? live_set2[48:25] : live_set0[48:25];
    wire [23:0] angle_read     = (angle_tag == 2'd1) ? live_set1[72:49] :
                                 (angle_tag == 2'd2) ? live_set2[72:49] : live_set0[72:49];
    wire [55:0] scatter_read   = (scatter_tag == 2'd1) ? live_set1[128:73] :
                                 (scatter_tag == 2'd2) ? live_set2[128:73] : live_set0[128:73];
    wire [24:0] lock_read      = (lock_tag == 2'd1) ? live_set1[24:0] :
                                 (lock_tag == 2'd2) ? live_set2[24:0] : live_set0[24:0];

    assign threshold     = threshold_read;
    assign boresight     = angle_read[11:0];
    assign slope         = angle_read[23:12];
    assign range_start   = scatter_read[15:0];
    assign range_step    = scatter_read[23:16];
    assign origin_x      = scatter_read[39:24];
    assign origin_y      = scatter_read[55:40];
    assign lock_enable   = lock_read[0];
    assign lock_step     = lock_read[16:1];
    assign lock_fraction = lock_read[24:17];

endmodule
