// AHB-Lite register slave on hclk.
// The host writes staging registers, and a COMMIT copies them into the committed set and starts a
// copy to proc_clk. HREADYOUT, HRESP and HRDATA come from flops, so read data is taken at the end of
// the address phase from the values the registers will hold after that edge, and only COMMAND writes
// are stretched, while a copy or flush is still running or proc_clk logic is in reset.
module gmp_regs #(
    parameter DOPPLER_BINS = 16
) (
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,
    output reg  [31:0]  ahb_hrdata,
    output reg          dwell_irq,

    output reg  [161:0] committed_set,
    output wire         copy_start,
    output wire         flush_start,
    input  wire         commit_busy,
    input  wire         flush_busy,
    input  wire         proc_in_reset,
    input  wire         set_wanted,
    input  wire [7:0]   event_set,
    input  wire [23:0]  nco_current
);

    localparam [3:0] REG_ID          = 4'd0;
    localparam [3:0] REG_CTRL        = 4'd1;
    localparam [3:0] REG_NCO_WORD    = 4'd2;
    localparam [3:0] REG_LOCK        = 4'd3;
    localparam [3:0] REG_THRESHOLD   = 4'd4;
    localparam [3:0] REG_ANGLE       = 4'd5;
    localparam [3:0] REG_RANGE       = 4'd6;
    localparam [3:0] REG_ORIGIN      = 4'd7;
    localparam [3:0] REG_TILE        = 4'd8;
    localparam [3:0] REG_COMMAND     = 4'd9;
    localparam [3:0] REG_STATUS      = 4'd10;
    localparam [3:0] REG_EVENTS      = 4'd11;
    localparam [3:0] REG_IRQ_ENABLE  = 4'd12;
    localparam [3:0] REG_NCO_CURRENT = 4'd13;
    localparam [3:0] REG_DWELL_COUNT = 4'd14;
    localparam [3:0] REG_TILE_COUNT  = 4'd15;

    localparam [31:0] ID_VALUE = 32'h5347_0000 + DOPPLER_BINS;

    // Address phase
    wire       transfer  = ahb_hsel && ahb_hready && ahb_htrans[1];
    wire [3:0] index     = ahb_haddr[5:2];
    wire       read_only = (index == REG_ID) || (index == REG_STATUS) || (index == REG_NCO_CURRENT) ||
                           (index == REG_DWELL_COUNT) || (index == REG_TILE_COUNT);
    wire       bad_access = (ahb_haddr[11:6] != 6'd0) || (ahb_haddr[1:0] != 2'd0) ||
                            (ahb_hsize != 3'b010) || (ahb_hwrite && read_only);
    wire       good_read  = transfer && !bad_access && !ahb_hwrite;
    wire       good_write = transfer && !bad_access && ahb_hwrite;

    // Data phase
    reg        data_write;
    reg  [3:0] data_index;

    wire       write_done    = data_write && ahb_hreadyout;
    wire       command_phase = data_write && (data_index == REG_COMMAND);
    wire [31:0] wdata        = ahb_hwdata;

    wire write_ctrl       = write_done && (data_index == REG_CTRL);
    wire write_nco_word   = write_done && (data_index == REG_NCO_WORD);
    wire write_lock       = write_done && (data_index == REG_LOCK);
    wire write_threshold  = write_done && (data_index == REG_THRESHOLD);
    wire write_angle      = write_done && (data_index == REG_ANGLE);
    wire write_range      = write_done && (data_index == REG_RANGE);
    wire write_origin     = write_done && (data_index == REG_ORIGIN);
    wire write_tile       = write_done && (data_index == REG_TILE);
    wire write_command    = write_done && (data_index == REG_COMMAND);
    wire write_events     = write_done && (data_index == REG_EVENTS);
    wire write_irq_enable = write_done && (data_index == REG_IRQ_ENABLE);

    // Commands
    // A copy asked for by proc_clk after its reset starts only outside a COMMAND data phase, so it
    // never meets a COMMIT that is about to change the committed set.
    wire host_commit = write_command && wdata[0];
    wire auto_copy   = set_wanted && !commit_busy && !proc_in_reset && !command_phase;

    assign copy_start  = host_commit || auto_copy;
    assign flush_start = write_command && wdata[1];

    // The first data cycle of a COMMAND write is decided in its address phase, before HWDATA is
    // known, so any busy condition costs one wait state. Later cycles look at the bits written.
    wire command_stall  = commit_busy || copy_start || flush_busy || flush_start || proc_in_reset;
    wire command_finish = !(wdata[0] && (commit_busy || proc_in_reset)) &&
                          !(wdata[1] && (flush_busy || proc_in_reset));

    // Staging registers
    reg        load_nco;
    reg        lock_enable;
    reg [23:0] nco_word;
    reg [15:0] lock_step;
    reg [7:0]  lock_fraction;
    reg [23:0] threshold;
    reg [11:0] boresight;
    reg [11:0] slope;
    reg [15:0] range_start;
    reg [7:0]  range_step;
    reg [15:0] origin_x;
    reg [15:0] origin_y;
    reg [7:0]  dwells_per_tile;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            lock_enable <= 1'b0;
            load_nco    <= 1'b0;
        end else if (write_ctrl) begin
            lock_enable <= wdata[0];
            load_nco    <= wdata[1];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            nco_word <= 24'd0;
        end else if (write_nco_word) begin
            nco_word <= wdata[23:0];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            lock_step     <= 16'd0;
            lock_fraction <= 8'd0;
        end else if (write_lock) begin
            lock_step     <= wdata[15:0];
            lock_fraction <= wdata[23:16];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            threshold <= 24'd0;
        end else if (write_threshold) begin
            threshold <= wdata[23:0];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            boresight <= 12'd0;
            slope     <= 12'd0;
        end else if (write_angle) begin
            boresight <= wdata[11:0];
            slope     <= wdata[27:16];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            range_start <= 16'd0;
            range_step  <= 8'd0;
        end else if (write_range) begin
            range_start <= wdata[15:0];
            range_step  <= wdata[23:16];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            origin_x <= 16'd0;
            origin_y <= 16'd0;
        end else if (write_origin) begin
            origin_x <= wdata[15:0];
            origin_y <= wdata[31:16];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dwells_per_tile <= 8'd0;
        end else if (write_tile) begin
            dwells_per_tile <= wdata[7:0];
        end
    end

    // Committed set
    // The COMMAND write cannot share its data phase with a staging write, so the staging values
    // are final when the copy is taken.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            committed_set <= 162'd0;
        end else if (host_commit) begin
            committed_set <= {dwells_per_tile, origin_y, origin_x, range_step, range_start, slope, boresight,
                              threshold, lock_fraction, lock_step, lock_enable, load_nco, nco_word};
        end
    end

    // Events, interrupt enable and counters
    reg  [7:0]  events;
    reg  [7:0]  irq_enable;
    reg  [15:0] dwell_count;
    reg  [15:0] tile_count;

    // A new event wins over a clear written in the same cycle.
    wire [7:0]  events_next     = (events & ~(write_events ? wdata[7:0] : 8'h00)) | event_set;
    wire [7:0]  irq_enable_next = write_irq_enable ? wdata[7:0] : irq_enable;
    wire [15:0] dwell_count_next = dwell_count + {15'd0, event_set[0]};
    wire [15:0] tile_count_next  = tile_count + {15'd0, event_set[1]};

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            events <= 8'd0;
        end else if (write_events || (event_set != 8'd0)) begin
            events <= events_next;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_enable <= 8'd0;
        end else if (write_irq_enable) begin
            irq_enable <= wdata[7:0];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dwell_count <= 16'd0;
        end else if (event_set[0]) begin
            dwell_count <= dwell_count_next;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            tile_count <= 16'd0;
        end else if (event_set[1]) begin
            tile_count <= tile_count_next;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dwell_irq <= 1'b0;
        end else begin
            dwell_irq <= |(events_next & irq_enable_next);
        end
    end

    // Read data
    // Reads see the state after the edge that ends their address phase, so a read right behind a
    // write returns the written value.
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (index)
            REG_ID:          read_value = ID_VALUE;
            REG_CTRL:        read_value = write_ctrl ? {30'd0, wdata[1:0]} : {30'd0, load_nco, lock_enable};
            REG_NCO_WORD:    read_value = write_nco_word ? {8'd0, wdata[23:0]} : {8'd0, nco_word};
            REG_LOCK:        read_value = write_lock ? {8'd0, wdata[23:0]} : {8'd0, lock_fraction, lock_step};
            REG_THRESHOLD:   read_value = write_threshold ? {8'd0, wdata[23:0]} : {8'd0, threshold};
            REG_ANGLE:       read_value = write_angle ? {4'd0, wdata[27:16], 4'd0, wdata[11:0]} :
                                                        {4'd0, slope, 4'd0, boresight};
            REG_RANGE:       read_value = write_range ? {8'd0, wdata[23:0]} : {8'd0, range_step, range_start};
            REG_ORIGIN:      read_value = write_origin ? wdata : {origin_y, origin_x};
            REG_TILE:        read_value = write_tile ? {24'd0, wdata[7:0]} : {24'd0, dwells_per_tile};
            REG_COMMAND:     read_value = 32'd0;
            REG_STATUS:      read_value = {29'd0, flush_busy || flush_start, proc_in_reset, commit_busy || copy_start};
            REG_EVENTS:      read_value = {24'd0, events_next};
            REG_IRQ_ENABLE:  read_value = {24'd0, irq_enable_next};
            REG_NCO_CURRENT: read_value = {8'd0, nco_current};
            REG_DWELL_COUNT: read_value = {16'd0, dwell_count_next};
            REG_TILE_COUNT:  read_value = {16'd0, tile_count_next};
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= 32'd0;
        end else if (good_read) begin
            ahb_hrdata <= read_value;
        end
    end

    // Transfer control
    // ERROR takes two cycles, HREADYOUT low then high with HRESP high in both.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            data_write    <= 1'b0;
        end else if (!ahb_hreadyout) begin
            if (ahb_hresp || command_finish) begin
                ahb_hreadyout <= 1'b1;
            end
        end else begin
            data_write <= good_write;
            if (transfer && bad_access) begin
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b1;
            end else if (good_write && (index == REG_COMMAND) && command_stall) begin
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b0;
            end else begin
                ahb_hresp     <= 1'b0;
            end
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_index <= 4'd0;
        end else if (transfer && ahb_hreadyout) begin
            data_index <= index;
        end
    end

endmodule
