// The dwell buffer is an in-place corner turn over four single-port banks. Dwell d stores sample k
// at k rotated left by d x log2(gates), and the reader fetches a dwell gate by gate, which visits
// the addresses in the order the next dwell writes them. Reads have priority at every bank and
// writes wait in a three-entry queue per bank. The reader starts a dwell in the cycle after the
// intake took its last sample, once the previous read ended, and reads 2,048 words without a gap.
module gmp_dwell_buffer #(
    parameter DOPPLER_BINS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    // derotated samples
    input  wire        dr_valid,
    input  wire [47:0] dr_data,
    input  wire        dr_first,

    // intake and tile control
    input  wire        last_taken,
    input  wire        read_hold,
    output wire        read_pending_next,
    output reg         fe_stall,
    output wire        fe_stall_next,

    // read stream
    output reg         rd_valid,
    output reg  [47:0] rd_data,
    output wire [((DOPPLER_BINS == 8) ? 3 : (DOPPLER_BINS == 16) ? 4 : 5)-1:0] rd_pulse,
    output wire [((DOPPLER_BINS == 8) ? 8 : (DOPPLER_BINS == 16) ? 7 : 6)-1:0] rd_gate,
    output reg         rd_first,
    output reg         rd_last,
    output reg  [1:0]  rd_tag
);

    localparam LOG2N = (DOPPLER_BINS == 8) ? 3 : (DOPPLER_BINS == 16) ? 4 : 5;
    localparam LOG2G = 11 - LOG2N;
    localparam [3:0] ROTATION_STEP = LOG2G;

    function [10:0] rotate_left;
        input [10:0] value;
        input [3:0]  amount;
        reg   [10:0] by_one;
        reg   [10:0] by_two;
        reg   [10:0] by_four;
        begin
            by_one      = amount[0] ? {value[9:0], value[10]} : value;
            by_two      = amount[1] ? {by_one[8:0], by_one[10:9]} : by_one;
            by_four     = amount[2] ? {by_two[6:0], by_two[10:7]} : by_two;
            rotate_left = amount[3] ? {by_four[2:0], by_four[10:3]} : by_four;
        end
    endfunction

    function [1:0] bank_of;
        input [10:0] address;
        begin
            bank_of[0] = address[0] ^ address[2] ^ address[4] ^ address[6] ^ address[8] ^ address[10];
            bank_of[1] = address[1] ^ address[3] ^ address[5] ^ address[7] ^ address[9];
        end
    endfunction

    function [3:0] next_rotation;
        input [3:0] rotation;
        reg   [4:0] sum;
        reg   [3:0] wrapped;
        begin
            sum     = {1'b0, rotation} + {1'b0, ROTATION_STEP};
            wrapped = sum[3:0] - 4'd11;
            next_rotation = (sum >= 5'd11) ? wrapped[3:0] : sum[3:0];
        end
    endfunction

    wire gclk;

    // reader
    reg         read_active;
    reg  [10:0] read_index;
    reg  [3:0]  read_rotation;
    reg  [3:0]  read_rotation_next_dwell;
    reg  [1:0]  read_tag;
    reg  [1:0]  read_tag_next_dwell;
    reg         read_pending;

    // read side flags by stage, index s holds the read issued s cycles ago
    reg  [5:1]  side_valid;
    reg  [5:1]  side_first;
    reg  [5:1]  side_last;
    reg  [1:0]  request_bank;
    reg  [8:0]  request_word;
    reg  [10:0] out_index;

    // writer
    reg  [10:0] write_count;
    reg  [3:0]  write_rotation;
    reg  [3:0]  write_rotation_next_dwell;
    reg         slot_valid;
    reg  [1:0]  slot_bank;
    reg  [8:0]  slot_word;
    reg  [47:0] slot_data;

    // per bank
    wire [3:0]  queue_busy;
    wire [3:0]  queue_full_next;
    wire [3:0]  bank_busy;
    wire [3:0]  return_busy;
    wire [3:0]  capture_valid;
    wire [47:0] capture [0:3];

    // macro pins
    wire [3:0]   macro_enable;
    wire [3:0]   macro_write;
    wire [3:0]   macro_read;
    wire [35:0]  macro_address;
    wire [191:0] macro_write_data;
    wire [191:0] macro_read_data;

    reg         left_valid;
    reg  [47:0] left_data;
    reg         right_valid;
    reg  [47:0] right_data;

    wire unit_busy = dr_valid | slot_valid | (|queue_busy) | (|bank_busy) | (|return_busy) |
                     (|capture_valid) | left_valid | right_valid | rd_valid | read_active |
                     (|side_valid) | read_pending | last_taken | fe_stall;

    gmp_clock_gate u_unit_gate (
        .clk     (clk),
        .enable  (unit_busy),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // read start
    wire read_end     = read_active & (&read_index);
    wire read_request = read_pending | last_taken;
    wire read_start   = read_request & (~read_active | read_end) & ~read_hold;

    assign read_pending_next = read_request & ~read_start;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_active              <= 1'b0;
            read_index               <= 11'd0;
            read_rotation            <= 4'd0;
            read_rotation_next_dwell <= ROTATION_STEP;
            read_tag                 <= 2'd0;
            read_tag_next_dwell      <= 2'd0;
            read_pending             <= 1'b0;
        end else begin
            read_pending <= read_pending_next;
            if (read_start) begin
                read_active              <= 1'b1;
                read_index               <= 11'd0;
                read_rotation            <= read_rotation_next_dwell;
                read_rotation_next_dwell <= next_rotation(read_rotation_next_dwell);
                read_tag                 <= read_tag_next_dwell;
                read_tag_next_dwell      <= (read_tag_next_dwell == 2'd2) ? 2'd0 : read_tag_next_dwell + 2'd1;
            end else if (read_end) begin
                read_active <= 1'b0;
            end else if (read_active) begin
                read_index <= read_index + 11'd1;
            end
        end
    end

    // read request, carried to the banks
    wire [10:0] read_address = rotate_left(read_index, read_rotation);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            side_valid <= 5'd0;
        end else begin
            side_valid <= {side_valid[4:1], read_active};
        end
    end

    always @(posedge gclk) begin
        side_first <= {side_first[4:1], read_active & (read_index == 11'd0)};
        side_last  <= {side_last[4:1], read_end};
        if (read_active) begin
            request_bank <= bank_of(read_address);
            request_word <= read_address[10:2];
        end
    end

    // write address
    wire [10:0] write_index         = dr_first ? 11'd0 : write_count;
    wire [3:0]  write_rotation_used = dr_first ? write_rotation_next_dwell : write_rotation;
    wire [10:0] write_address       = rotate_left(write_index, write_rotation_used);
    wire        write_accept        = dr_valid & ~fe_stall;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_count               <= 11'd0;
            write_rotation            <= 4'd0;
            write_rotation_next_dwell <= 4'd0;
            slot_valid                <= 1'b0;
        end else begin
            if (!fe_stall)
                slot_valid <= dr_valid;
            if (write_accept) begin
                write_count <= write_index + 11'd1;
                if (dr_first) begin
                    write_rotation            <= write_rotation_next_dwell;
                    write_rotation_next_dwell <= next_rotation(write_rotation_next_dwell);
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (write_accept) begin
            slot_bank <= bank_of(write_address);
            slot_word <= write_address[10:2];
            slot_data <= dr_data;
        end
    end

    // banks
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            reg  [1:0]  queue_count;
            reg  [1:0]  queue_head;
            reg  [1:0]  queue_tail;
            reg  [56:0] queue_entry0;
            reg  [56:0] queue_entry1;
            reg  [56:0] queue_entry2;
            reg  [56:0] head_entry;

            reg         bank_enable;
            reg         bank_write;
            reg         bank_read;
            reg  [8:0]  bank_address;
            reg  [47:0] bank_data;
            reg         read_return;
            reg         capture_loaded;
            reg  [47:0] capture_data;

            wire        read_here  = side_valid[1] & (request_bank == b);
            wire        slot_here  = slot_valid & ~fe_stall & (slot_bank == b);
            wire        queue_any  = (queue_count != 2'd0);
            wire        pop        = ~read_here & queue_any;
            wire        direct     = ~read_here & ~queue_any & slot_here;
            wire        push       = slot_here & ~direct;
            wire [1:0]  count_next = queue_count + {1'b0, push} - {1'b0, pop};

            assign queue_busy[b]      = queue_any;
            assign queue_full_next[b] = (count_next == 2'd3);
            assign bank_busy[b]       = bank_enable;
            assign return_busy[b]     = read_return;
            assign capture_valid[b]   = capture_loaded;
            assign capture[b]         = capture_data;

            // write queue
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_count <= 2'd0;
                    queue_head  <= 2'd0;
                    queue_tail  <= 2'd0;
                end else begin
                    queue_count <= count_next;
                    if (pop)
                        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
                    if (push)
                        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
                end
            end

            always @(posedge gclk) begin
                if (push && queue_tail == 2'd0)
                    queue_entry0 <= {slot_word, slot_data};
                if (push && queue_tail == 2'd1)
                    queue_entry1 <= {slot_word, slot_data};
                if (push && queue_tail == 2'd2)
                    queue_entry2 <= {slot_word, slot_data};
            end

            always @(*) begin
                case (queue_head)
                    2'd1:    head_entry = queue_entry1;
                    2'd2:    head_entry = queue_entry2;
                    default: head_entry = queue_entry0;
                endcase
            end

            // The model never finds more than two writes waiting, so a third one means the
            // address rotation or the accept limit has gone wrong.
            always @(posedge gclk) begin
                if (rst_n)
                    assert (queue_count <= 2'd2) else $error("dwell bank %0d holds three queued writes", b);
            end

            // macro inputs, read first
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable <= 1'b0;
                    bank_write  <= 1'b0;
                    bank_read   <= 1'b0;
                end else begin
                    bank_enable <= read_here | pop | direct;
                    bank_write  <= pop | direct;
                    bank_read   <= read_here;
                end
            end

            always @(posedge gclk) begin
                if (read_here)
                    bank_address <= request_word;
                else if (pop)
                    bank_address <= head_entry[56:48];
                else if (direct)
                    bank_address <= slot_word;

                if (pop)
                    bank_data <= head_entry[47:0];
                else if (direct)
                    bank_data <= slot_data;
            end

            assign macro_enable[b]              = bank_enable;
            assign macro_write[b]               = bank_write;
            assign macro_read[b]                = bank_read;
            assign macro_address[9*b +: 9]      = bank_address;
            assign macro_write_data[48*b +: 48] = bank_data;

            // read data capture beside the macro
            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    read_return    <= 1'b0;
                    capture_loaded <= 1'b0;
                end else begin
                    read_return    <= bank_read;
                    capture_loaded <= read_return;
                end
            end

            always @(posedge gclk) begin
                if (read_return)
                    capture_data <= macro_read_data[48*b +: 48];
            end
        end
    endgenerate

    // dwell banks, one row along the south edge
    gmp_sram_dwell u_dwell_bank0 (
        .clk           (clk),
        .test_en       (test_en),
        .memory_enable (macro_enable[0]),
        .write_enable  (macro_write[0]),
        .read_enable   (macro_read[0]),
        .address       (macro_address[8:0]),
        .write_data    (macro_write_data[47:0]),
        .read_data     (macro_read_data[47:0])
    );

    gmp_sram_dwell u_dwell_bank1 (
        .clk           (clk),
        .test_en       (test_en),
        .memory_enable (macro_enable[1]),
        .write_enable  (macro_write[1]),
        .read_enable   (macro_read[1]),
        .address       (macro_address[17:9]),
        .write_data    (macro_write_data[95:48]),
        .read_data     (macro_read_data[95:48])
    );

    gmp_sram_dwell u_dwell_bank2 (
        .clk           (clk),
        .test_en       (test_en),
        .memory_enable (macro_enable[2]),
        .write_enable  (macro_write[2]),
        .read_enable   (macro_read[2]),
        .address       (macro_address[26:18]),
        .write_data    (macro_write_data[143:96]),
        .read_data     (macro_read_data[143:96])
    );

    gmp_sram_dwell u_dwell_bank3 (
        .clk           (clk),
        .test_en       (test_en),
        .memory_enable (macro_enable[3]),
        .write_enable  (macro_write[3]),
        .read_enable   (macro_read[3]),
        .address       (macro_address[35:27]),
        .write_data    (macro_write_data[191:144]),
        .read_data     (macro_read_data[191:144])
    );

    assign fe_stall_next = |queue_full_next;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            fe_stall <= 1'b0;
        else
            fe_stall <= fe_stall_next;
    end

    // Banks 0 and 3 sit at the ends of the row, so each half of the row gets a register stage
    // near its far bank before the data turns to the centre.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            left_valid  <= 1'b0;
            right_valid <= 1'b0;
        end else begin
            left_valid  <= capture_valid[0] | capture_valid[1];
            right_valid <= capture_valid[2] | capture_valid[3];
        end
    end

    always @(posedge gclk) begin
        if (capture_valid[0])
            left_data <= capture[0];
        else if (capture_valid[1])
            left_data <= capture[1];

        if (capture_valid[2])
            right_data <= capture[2];
        else if (capture_valid[3])
            right_data <= capture[3];
    end

    // read stream
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid  <= 1'b0;
            rd_first  <= 1'b0;
            rd_last   <= 1'b0;
            rd_tag    <= 2'd0;
            out_index <= 11'd0;
        end else begin
            rd_valid <= side_valid[5];
            rd_first <= side_valid[5] & side_first[5];
            rd_last  <= side_valid[5] & side_last[5];
            if (side_valid[5] && side_first[5])
                rd_tag <= read_tag;
            if (side_valid[5])
                out_index <= side_first[5] ? 11'd0 : out_index + 11'd1;
        end
    end

    always @(posedge gclk) begin
        if (side_valid[5])
            rd_data <= left_valid ? left_data : right_data;
    end

    assign rd_pulse = out_index[LOG2N-1:0];
    assign rd_gate  = out_index[10:LOG2N];

endmodule
