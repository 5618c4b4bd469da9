// One map bank: read-modify-write of 32-bit saturating accumulators, drain read and clear.
// An update reads on port A at edge t, the word is captured at t+1, the sum is registered at
// t+2 and written on port B at t+3. An update to a word that is still in flight takes the
// youngest of the three sums not yet readable from the macro. A drain read passes down the
// same pipeline and writes zero, and after reset the bank clears all 512 words itself.
module gmp_map_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        upd_valid,
    input  wire [8:0]  upd_addr,
    input  wire [23:0] upd_value,
    input  wire        upd_eod,
    input  wire [1:0]  upd_eod_tag,
    input  wire        drain_read,
    input  wire [8:0]  drain_addr,
    output wire [31:0] drain_data,
    output wire        clear_busy,
    output reg         dwell_end,
    output reg  [1:0]  dwell_end_tag
);

    // post-reset clear
    reg  [9:0]  clear_count;
    reg         clear_done;
    wire        clearing = ~clear_count[9];

    // pipeline state
    reg         p1_update;
    reg         p1_drain;
    reg         p1_read;
    reg  [8:0]  p1_addr;
    reg  [23:0] p1_value;
    reg         p1_eod;
    reg  [1:0]  p1_eod_tag;

    reg         p2_update;
    reg         p2_drain;
    reg  [8:0]  p2_addr;
    reg  [23:0] p2_value;
    reg         p2_from_p3;
    reg         p2_from_p4;
    reg         p2_from_p5;
    reg         p2_eod;
    reg  [1:0]  p2_eod_tag;
    reg  [31:0] read_data_q;

    reg         p3_write;
    reg  [8:0]  p3_addr;
    reg  [31:0] p3_sum;
    reg         p3_eod;
    reg  [1:0]  p3_eod_tag;

    reg         p4_write;
    reg  [8:0]  p4_addr;
    reg  [31:0] p4_sum;

    reg  [31:0] p5_sum;

    wire [31:0] read_data;

    // unit clock
    wire unit_clk;
    wire unit_busy = upd_valid | upd_eod | drain_read | ~clear_done | p1_update | p1_drain | p1_eod |
                     p2_update | p2_drain | p2_eod | p3_write | p3_eod | p4_write | dwell_end;

    gmp_clock_gate u_unit_gate (
        .clk     (clk),
        .enable  (unit_busy),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    // port A request
    // The word written on port B at this edge would be read stale, so that read is
    // not issued and the sum comes from p5 a cycle later.
    wire       collide    = p3_write & (p3_addr == upd_addr);
    wire       read_issue = (upd_valid & ~collide) | drain_read;
    wire [8:0] read_addr  = drain_read ? drain_addr : upd_addr;

    gmp_sram_map u_sram (
        .clk          (clk),
        .test_en      (test_en),
        .read_enable  (read_issue),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .write_enable (p3_write),
        .write_addr   (p3_addr),
        .write_data   (p3_sum)
    );

    // clear counter
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= 10'd0;
            clear_done  <= 1'b0;
        end else begin
            if (clearing)
                clear_count <= clear_count + 10'd1;
            clear_done <= clear_count[9];
        end
    end

    assign clear_busy = ~clear_done;

    // stage 1, read issued
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_update <= 1'b0;
            p1_drain  <= 1'b0;
            p1_read   <= 1'b0;
            p1_eod    <= 1'b0;
        end else begin
            p1_update <= upd_valid;
            p1_drain  <= drain_read;
            p1_read   <= read_issue;
            p1_eod    <= upd_eod;
        end
    end

    always @(posedge unit_clk) begin
        if (upd_valid | drain_read)
            p1_addr <= read_addr;
        if (upd_valid)
            p1_value <= upd_value;
        if (upd_eod)
            p1_eod_tag <= upd_eod_tag;
    end

    // forwarding matches
    wire match_p2 = p2_update & (p2_addr == p1_addr) | p2_drain & (p2_addr == p1_addr);
    wire match_p3 = p3_write & (p3_addr == p1_addr);
    wire match_p4 = p4_write & (p4_addr == p1_addr);

    // stage 2, word captured
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_update <= 1'b0;
            p2_drain  <= 1'b0;
            p2_eod    <= 1'b0;
        end else begin
            p2_update <= p1_update;
            p2_drain  <= p1_drain;
            p2_eod    <= p1_eod;
        end
    end

    always @(posedge unit_clk) begin
        if (p1_read)
            read_data_q <= read_data;
        if (p1_update | p1_drain)
            p2_addr <= p1_addr;
        if (p1_update) begin
            p2_value   <= p1_value;
            p2_from_p3 <= match_p2;
            p2_from_p4 <= match_p3;
            p2_from_p5 <= match_p4;
        end
        if (p1_eod)
            p2_eod_tag <= p1_eod_tag;
    end

    assign drain_data = read_data_q;

    // saturating sum
    wire [31:0] base = p2_from_p3 ? p3_sum :
                       p2_from_p4 ? p4_sum :
                       p2_from_p5 ? p5_sum :
                       read_data_q;
    wire [32:0] total = {1'b0, base} + {9'd0, p2_value};
    wire [31:0] sum   = total[32] ? 32'hffff_ffff : total[31:0];

    // stage 3, write on port B
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            p3_write <= 1'b0;
            p3_eod   <= 1'b0;
        end else begin
            p3_write <= clearing | p2_update | p2_drain;
            p3_eod   <= p2_eod;
        end
    end

    always @(posedge unit_clk) begin
        if (clearing) begin
            p3_addr <= clear_count[8:0];
            p3_sum  <= 32'd0;
        end else if (p2_update | p2_drain) begin
            p3_addr <= p2_addr;
            p3_sum  <= p2_drain ? 32'd0 : sum;
        end
        if (p2_eod)
            p3_eod_tag <= p2_eod_tag;
    end

    // written sums kept for forwarding
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            p4_write <= 1'b0;
        else
            p4_write <= p3_write;
    end

    always @(posedge unit_clk) begin
        if (p3_write) begin
            p4_addr <= p3_addr;
            p4_sum  <= p3_sum;
        end
        if (p4_write)
            p5_sum <= p4_sum;
    end

    // end of dwell, after its last write
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n)
            dwell_end <= 1'b0;
        else
            dwell_end <= p3_eod;
    end

    always @(posedge unit_clk) begin
        if (p3_eod)
            dwell_end_tag <= p3_eod_tag;
    end

endmodule
