// Clutter lock, the owner of the NCO word W.
// Every cell's sigma power is summed over the dwell into the total and the positive and negative
// Doppler halves, and at the dwell's end a sequential decision compares |pos - neg| * 256 with
// LOCK_FRACTION * total. The step is stored under the dwell's tag and added to W at the next dwell
// begin with the same tag, three dwells later, unless a set with LOAD_NCO has begun since.
module gmp_clutter_lock #(
    parameter DOPPLER_BINS = 16
) (
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            test_en,

    input  wire                            dwell_begin,
    input  wire [1:0]                      dwell_begin_tag,
    input  wire                            begin_load_nco,
    input  wire [23:0]                     begin_nco_word,

    input  wire                            lock_valid,
    input  wire [23:0]                     lock_power,
    input  wire [$clog2(DOPPLER_BINS)-1:0] lock_bin,
    input  wire [1:0]                      lock_tag,
    input  wire                            lock_eod,

    output wire [1:0]                      lock_field_tag,
    input  wire                            lock_enable,
    input  wire [15:0]                     lock_step,
    input  wire [7:0]                      lock_fraction,

    output reg  [23:0]                     nco_word
);

    localparam LOG2N = $clog2(DOPPLER_BINS);
    localparam [LOG2N-1:0] HALF_BIN = DOPPLER_BINS / 2;

    // Unit clock gate
    reg  cell_valid;
    reg  cell_eod;
    reg  [3:0] phase;
    wire unit_active = lock_valid || lock_eod || cell_valid || cell_eod || (phase != 4'd0) || dwell_begin;
    wire gclk;

    gmp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (unit_active),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // Input register
    reg  [23:0] cell_power;
    reg         cell_positive;
    reg         cell_negative;
    reg  [1:0]  cell_tag;

    wire positive_bin = (lock_bin != {LOG2N{1'b0}}) && (lock_bin < HALF_BIN);
    wire negative_bin = (lock_bin > HALF_BIN);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
            cell_eod   <= 1'b0;
        end else begin
            cell_valid <= lock_valid;
            cell_eod   <= lock_eod;
        end
    end

    always @(posedge gclk) begin
        if (lock_valid) begin
            cell_power    <= lock_power;
            cell_positive <= positive_bin;
            cell_negative <= negative_bin;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cell_tag <= 2'd0;
        end else if (lock_eod) begin
            cell_tag <= lock_tag;
        end
    end

    // Dwell sums
    // A dwell holds 2048 cells of at most 2^24 - 1, so 35 bits never overflow.
    reg  [34:0] total_sum;
    reg  [34:0] positive_sum;
    reg  [34:0] negative_sum;

    wire [34:0] cell_term     = cell_valid ? {11'd0, cell_power} : 35'd0;
    wire [34:0] total_next    = total_sum + cell_term;
    wire [34:0] positive_next = positive_sum + (cell_positive ? cell_term : 35'd0);
    wire [34:0] negative_next = negative_sum + (cell_negative ? cell_term : 35'd0);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            total_sum    <= 35'd0;
            positive_sum <= 35'd0;
            negative_sum <= 35'd0;
        end else if (cell_eod) begin
            total_sum    <= 35'd0;
            positive_sum <= 35'd0;
            negative_sum <= 35'd0;
        end else if (cell_valid) begin
            total_sum    <= total_next;
            positive_sum <= positive_next;
            negative_sum <= negative_next;
        end
    end

    // Decision
    // Phase 1 forms pos - neg and phase 2 its magnitude, while phases 1 to 8 multiply LOCK_FRACTION by
    // the total one bit at a time. Phase 9 compares and stores the step.
    assign lock_field_tag = cell_tag;

    reg  [35:0] difference;
    reg  [34:0] negative_hold;
    reg  [42:0] multiplicand;
    reg  [42:0] product;
    reg  [7:0]  fraction;
    reg  [15:0] step_size;
    reg         step_enable;
    reg         positive_heavier;
    reg  [1:0]  decision_tag;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
        end else if (cell_eod) begin
            phase <= 4'd1;
        end else if (phase == 4'd9) begin
            phase <= 4'd0;
        end else if (phase != 4'd0) begin
            phase <= phase + 4'd1;
        end
    end

    always @(posedge gclk) begin
        if (cell_eod) begin
            difference    <= {1'b0, positive_next};
            negative_hold <= negative_next;
            multiplicand  <= {8'd0, total_next};
            product       <= 43'd0;
            fraction      <= lock_fraction;
            step_size     <= lock_step;
            step_enable   <= lock_enable;
            decision_tag  <= cell_tag;
        end else if ((phase != 4'd0) && (phase != 4'd9)) begin
            if (fraction[0]) begin
                product <= product + multiplicand;
            end
            multiplicand <= {multiplicand[41:0], 1'b0};
            fraction     <= {1'b0, fraction[7:1]};
            if (phase == 4'd1) begin
                difference <= difference - {1'b0, negative_hold};
            end
            if (phase == 4'd2) begin
                positive_heavier <= !difference[35] && (difference != 36'd0);
                difference       <= difference[35] ? (36'd0 - difference) : difference;
            end
        end
    end

    wire        decision_store = (phase == 4'd9);
    wire        imbalance      = {difference[34:0], 8'd0} > product;
    wire [16:0] decided_step   = (step_enable && imbalance) ?
                                 (positive_heavier ? {1'b0, step_size} : (17'd0 - {1'b0, step_size})) :
                                 17'd0;

    // Steps by tag
    // A dwell whose set has LOAD_NCO cancels the stored steps and marks the earlier dwells still
    // undecided, so their decisions store zero when they arrive.
    reg  [16:0] step_slot0;
    reg  [16:0] step_slot1;
    reg  [16:0] step_slot2;
    reg  [2:0]  step_cancel;
    reg  [2:0]  step_outstanding;

    wire [2:0] begin_select = {dwell_begin && (dwell_begin_tag == 2'd2),
                               dwell_begin && (dwell_begin_tag == 2'd1),
                               dwell_begin && (dwell_begin_tag == 2'd0)};
    wire [2:0] store_select = {decision_store && (decision_tag == 2'd2),
                               decision_store && (decision_tag == 2'd1),
                               decision_store && (decision_tag == 2'd0)};
    wire       load_now     = dwell_begin && begin_load_nco;

    wire [16:0] stored_step = (store_select & step_cancel) != 3'd0 ? 17'd0 : decided_step;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_slot0 <= 17'd0;
        end else if (load_now || begin_select[0]) begin
            step_slot0 <= 17'd0;
        end else if (store_select[0]) begin
            step_slot0 <= stored_step;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_slot1 <= 17'd0;
        end else if (load_now || begin_select[1]) begin
            step_slot1 <= 17'd0;
        end else if (store_select[1]) begin
            step_slot1 <= stored_step;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_slot2 <= 17'd0;
        end else if (load_now || begin_select[2]) begin
            step_slot2 <= 17'd0;
        end else if (store_select[2]) begin
            step_slot2 <= stored_step;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_cancel <= 3'd0;
        end else if (load_now) begin
            step_cancel <= step_outstanding & ~begin_select & ~store_select;
        end else if (decision_store) begin
            step_cancel <= step_cancel & ~store_select;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_outstanding <= 3'd0;
        end else if (dwell_begin || decision_store) begin
            step_outstanding <= (step_outstanding & ~store_select) | begin_select;
        end
    end

    // NCO word
    // A decision finishing in the very cycle its slot is applied goes straight into W.
    wire [16:0] slot_step    = (dwell_begin_tag == 2'd1) ? step_slot1 :
                               (dwell_begin_tag == 2'd2) ? step_slot2 : step_slot0;
    wire [16:0] applied_step = ((store_select & begin_select) != 3'd0) ? stored_step : slot_step;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            nco_word <= 24'd0;
        end else if (dwell_begin) begin
            if (begin_load_nco) begin
                nco_word <= begin_nco_word;
            end else begin
                nco_word <= nco_word + {{7{applied_step[16]}}, applied_step};
            end
        end
    end

endmodule
