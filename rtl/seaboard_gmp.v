// Seaboard-GMP, monopulse ground-map processor
module seaboard_gmp #(
    parameter DOPPLER_BINS = 8
) (
    // south: samples from the pulse compressor
    input  wire         proc_clk,
    input  wire         proc_rst_n,
    input  wire         pc_valid,
    output wire         pc_ready,
    input  wire [47:0]  pc_data,
    input  wire         pc_pulse_start,
    input  wire         pc_dwell_start,

    // north: tile drain to the map memory controller
    output wire         md_valid,
    input  wire         md_ready,
    output wire [127:0] md_data,
    output wire         md_last,

    // west: AHB-Lite slave and interrupt
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         dwell_irq,

    // west: scan
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam PULSE_BITS = $clog2(DOPPLER_BINS);
    localparam GATE_BITS = 11 - PULSE_BITS;

    // Chains are stitched by the flow; until then the outputs stay low
    assign scan_out = 8'd0;

    // proc_clk reset
    wire rst_n;

    gmp_reset_sync u_proc_reset_sync (
        .clk       (proc_clk),
        .rst_in_n  (proc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // configuration and status
    wire [161:0] committed_set;
    wire         copy_start;
    wire         flush_start;
    wire         commit_busy;
    wire         flush_busy;
    wire         proc_in_reset;
    wire         set_wanted;
    wire [7:0]   event_set;
    wire [23:0]  nco_current;
    wire [161:0] pending_set;
    wire         cfg_ready;
    wire         flush_req;

    gmp_regs #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_regs (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .dwell_irq     (dwell_irq),
        .committed_set (committed_set),
        .copy_start    (copy_start),
        .flush_start   (flush_start),
        .commit_busy   (commit_busy),
        .flush_busy    (flush_busy),
        .proc_in_reset (proc_in_reset),
        .set_wanted    (set_wanted),
        .event_set     (event_set),
        .nco_current   (nco_current)
    );

    // dwell events
    wire       dwell_begin;
    wire [1:0] dwell_begin_tag;
    wire       dwell_complete;
    wire       dwell_end;
    wire [1:0] dwell_end_tag;
    wire       err_short_pulse;
    wire       err_long_pulse;
    wire       err_short_dwell;
    wire       err_long_dwell;
    wire       tile_done;
    wire       drain_busy;
    wire       flush_room;
    wire [23:0] nco_word;

    gmp_cdc u_cdc (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .committed_set   (committed_set),
        .copy_start      (copy_start),
        .flush_start     (flush_start),
        .commit_busy     (commit_busy),
        .flush_busy      (flush_busy),
        .proc_in_reset   (proc_in_reset),
        .set_wanted_hclk (set_wanted),
        .event_set       (event_set),
        .nco_current     (nco_current),
        .proc_clk        (proc_clk),
        .proc_rst_n      (proc_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .dwell_begin     (dwell_begin),
        .nco_word        (nco_word),
        .dwell_end       (dwell_end),
        .tile_done       (tile_done),
        .err_short_pulse (err_short_pulse),
        .err_long_pulse  (err_long_pulse),
        .err_short_dwell (err_short_dwell),
        .err_long_dwell  (err_long_dwell),
        .drain_busy      (drain_busy),
        .flush_room      (flush_room),
        .pending_set     (pending_set),
        .cfg_ready       (cfg_ready),
        .flush_req       (flush_req)
    );

    // live configuration sets
    wire [1:0]  threshold_tag;
    wire [23:0] threshold;
    wire [1:0]  angle_tag;
    wire [11:0] boresight;
    wire [11:0] slope;
    wire [1:0]  scatter_tag;
    wire [15:0] range_start;
    wire [7:0]  range_step;
    wire [15:0] origin_x;
    wire [15:0] origin_y;
    wire [1:0]  lock_field_tag;
    wire        lock_enable;
    wire [15:0] lock_step;
    wire [7:0]  lock_fraction;
    wire [7:0]  dwells_per_tile;
    wire [23:0] pending_nco_word;
    wire        pending_load_nco;

    gmp_config_sets u_config_sets (
        .clk              (proc_clk),
        .rst_n            (rst_n),
        .pending_set      (pending_set),
        .dwell_begin      (dwell_begin),
        .dwell_begin_tag  (dwell_begin_tag),
        .threshold_tag    (threshold_tag),
        .threshold        (threshold),
        .angle_tag        (angle_tag),
        .boresight        (boresight),
        .slope            (slope),
        .scatter_tag      (scatter_tag),
        .range_start      (range_start),
        .range_step       (range_step),
        .origin_x         (origin_x),
        .origin_y         (origin_y),
        .lock_tag         (lock_field_tag),
        .lock_enable      (lock_enable),
        .lock_step        (lock_step),
        .lock_fraction    (lock_fraction),
        .dwells_per_tile  (dwells_per_tile),
        .pending_nco_word (pending_nco_word),
        .pending_load_nco (pending_load_nco)
    );

    // intake
    wire        tile_hold;
    wire        read_hold;
    wire        read_pending_next;
    wire        fe_stall;
    wire        fe_stall_next;
    wire        last_taken;
    wire        fe_valid;
    wire [47:0] fe_data;
    wire        fe_first;
    wire        fe_pulse_start;

    gmp_intake #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_intake (
        .clk               (proc_clk),
        .rst_n             (rst_n),
        .pc_valid          (pc_valid),
        .pc_ready          (pc_ready),
        .pc_data           (pc_data),
        .pc_pulse_start    (pc_pulse_start),
        .pc_dwell_start    (pc_dwell_start),
        .cfg_ready         (cfg_ready),
        .tile_hold         (tile_hold),
        .read_pending_next (read_pending_next),
        .fe_stall          (fe_stall),
        .fe_stall_next     (fe_stall_next),
        .last_taken        (last_taken),
        .fe_valid          (fe_valid),
        .fe_data           (fe_data),
        .fe_first          (fe_first),
        .fe_pulse_start    (fe_pulse_start),
        .dwell_begin       (dwell_begin),
        .dwell_begin_tag   (dwell_begin_tag),
        .dwell_complete    (dwell_complete),
        .err_short_pulse   (err_short_pulse),
        .err_long_pulse    (err_long_pulse),
        .err_short_dwell   (err_short_dwell),
        .err_long_dwell    (err_long_dwell)
    );

    // NCO and derotation
    wire               nco_valid;
    wire [47:0]        nco_data;
    wire               nco_first;
    wire signed [11:0] nco_cosine;
    wire signed [11:0] nco_sine;
    wire               dr_valid;
    wire [47:0]        dr_data;
    wire               dr_first;

    gmp_nco u_nco (
        .clk            (proc_clk),
        .rst_n          (rst_n),
        .test_en        (scan_en),
        .fe_stall       (fe_stall),
        .fe_valid       (fe_valid),
        .fe_data        (fe_data),
        .fe_first       (fe_first),
        .fe_pulse_start (fe_pulse_start),
        .nco_word       (nco_word),
        .nco_valid      (nco_valid),
        .nco_data       (nco_data),
        .nco_first      (nco_first),
        .nco_cosine     (nco_cosine),
        .nco_sine       (nco_sine)
    );

    gmp_derotate u_derotate (
        .clk        (proc_clk),
        .rst_n      (rst_n),
        .test_en    (scan_en),
        .fe_stall   (fe_stall),
        .nco_valid  (nco_valid),
        .nco_data   (nco_data),
        .nco_first  (nco_first),
        .nco_cosine (nco_cosine),
        .nco_sine   (nco_sine),
        .dr_valid   (dr_valid),
        .dr_data    (dr_data),
        .dr_first   (dr_first)
    );

    // dwell buffer
    wire                  rd_valid;
    wire [47:0]           rd_data;
    wire [PULSE_BITS-1:0] rd_pulse;
    wire [GATE_BITS-1:0]  rd_gate;
    wire                  rd_first;
    wire                  rd_last;
    wire [1:0]            rd_tag;

    gmp_dwell_buffer #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_dwell_buffer (
        .clk               (proc_clk),
        .rst_n             (rst_n),
        .test_en           (scan_en),
        .dr_valid          (dr_valid),
        .dr_data           (dr_data),
        .dr_first          (dr_first),
        .last_taken        (last_taken),
        .read_hold         (read_hold),
        .read_pending_next (read_pending_next),
        .fe_stall          (fe_stall),
        .fe_stall_next     (fe_stall_next),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .rd_pulse          (rd_pulse),
        .rd_gate           (rd_gate),
        .rd_first          (rd_first),
        .rd_last           (rd_last),
        .rd_tag            (rd_tag)
    );

    // Doppler FFTs; the delta FFT runs in lockstep, so only the sigma sideband is used
    wire                  sigma_valid;
    wire signed [11:0]    sigma_i;
    wire signed [11:0]    sigma_q;
    wire [PULSE_BITS-1:0] sigma_bin;
    wire [GATE_BITS-1:0]  sigma_gate;
    wire [1:0]            sigma_tag;
    wire                  sigma_first;
    wire                  sigma_last;
    wire signed [11:0]    delta_i;
    wire signed [11:0]    delta_q;

    gmp_fft #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_fft_sigma (
        .clk       (proc_clk),
        .rst_n     (rst_n),
        .test_en   (scan_en),
        .in_valid  (rd_valid),
        .in_i      (rd_data[47:36]),
        .in_q      (rd_data[35:24]),
        .in_pulse  (rd_pulse),
        .in_gate   (rd_gate),
        .in_tag    (rd_tag),
        .in_first  (rd_first),
        .in_last   (rd_last),
        .out_valid (sigma_valid),
        .out_i     (sigma_i),
        .out_q     (sigma_q),
        .out_bin   (sigma_bin),
        .out_gate  (sigma_gate),
        .out_tag   (sigma_tag),
        .out_first (sigma_first),
        .out_last  (sigma_last)
    );

    gmp_fft #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_fft_delta (
        .clk       (proc_clk),
        .rst_n     (rst_n),
        .test_en   (scan_en),
        .in_valid  (rd_valid),
        .in_i      (rd_data[23:12]),
        .in_q      (rd_data[11:0]),
        .in_pulse  (rd_pulse),
        .in_gate   (rd_gate),
        .in_tag    (rd_tag),
        .in_first  (rd_first),
        .in_last   (rd_last),
        .out_valid (),
        .out_i     (delta_i),
        .out_q     (delta_q),
        .out_bin   (),
        .out_gate  (),
        .out_tag   (),
        .out_first (),
        .out_last  ()
    );

    // monopulse, threshold and clutter-lock stream
    wire                  lock_valid;
    wire [23:0]           lock_power;
    wire [PULSE_BITS-1:0] lock_bin;
    wire [1:0]            lock_tag;
    wire                  lock_eod;
    wire                  div_valid;
    wire [23:0]           div_power;
    wire signed [24:0]    div_cross;
    wire [GATE_BITS-1:0]  div_gate;
    wire [1:0]            div_tag;
    wire                  div_eod;

    gmp_monopulse #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_monopulse (
        .clk        (proc_clk),
        .rst_n      (rst_n),
        .test_en    (scan_en),
        .in_valid   (sigma_valid),
        .sigma_i    (sigma_i),
        .sigma_q    (sigma_q),
        .delta_i    (delta_i),
        .delta_q    (delta_q),
        .in_bin     (sigma_bin),
        .in_gate    (sigma_gate),
        .in_tag     (sigma_tag),
        .in_last    (sigma_last),
        .cfg_tag    (threshold_tag),
        .threshold  (threshold),
        .lock_valid (lock_valid),
        .lock_power (lock_power),
        .lock_bin   (lock_bin),
        .lock_tag   (lock_tag),
        .lock_eod   (lock_eod),
        .div_valid  (div_valid),
        .div_power  (div_power),
        .div_cross  (div_cross),
        .div_gate   (div_gate),
        .div_tag    (div_tag),
        .div_eod    (div_eod)
    );

    gmp_clutter_lock #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_clutter_lock (
        .clk             (proc_clk),
        .rst_n           (rst_n),
        .test_en         (scan_en),
        .dwell_begin     (dwell_begin),
        .dwell_begin_tag (dwell_begin_tag),
        .begin_load_nco  (pending_load_nco),
        .begin_nco_word  (pending_nco_word),
        .lock_valid      (lock_valid),
        .lock_power      (lock_power),
        .lock_bin        (lock_bin),
        .lock_tag        (lock_tag),
        .lock_eod        (lock_eod),
        .lock_field_tag  (lock_field_tag),
        .lock_enable     (lock_enable),
        .lock_step       (lock_step),
        .lock_fraction   (lock_fraction),
        .nco_word        (nco_word)
    );

    // ratio and angle
    wire                 ratio_valid;
    wire signed [11:0]   ratio;
    wire [23:0]          ratio_power;
    wire [GATE_BITS-1:0] ratio_gate;
    wire [1:0]           ratio_tag;
    wire                 ratio_eod;

    gmp_divider #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_divider (
        .clk       (proc_clk),
        .rst_n     (rst_n),
        .test_en   (scan_en),
        .in_valid  (div_valid),
        .in_power  (div_power),
        .in_cross  (div_cross),
        .in_gate   (div_gate),
        .in_tag    (div_tag),
        .in_eod    (div_eod),
        .out_valid (ratio_valid),
        .out_ratio (ratio),
        .out_power (ratio_power),
        .out_gate  (ratio_gate),
        .out_tag   (ratio_tag),
        .out_eod   (ratio_eod)
    );

    wire                 an_valid;
    wire [11:0]          an_angle;
    wire [23:0]          an_power;
    wire [GATE_BITS-1:0] an_gate;
    wire [1:0]           an_tag;
    wire                 an_eod;
    wire [1:0]           an_eod_tag;

    gmp_angle #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_angle (
        .clk        (proc_clk),
        .rst_n      (rst_n),
        .test_en    (scan_en),
        .in_valid   (ratio_valid),
        .in_ratio   (ratio),
        .in_power   (ratio_power),
        .in_gate    (ratio_gate),
        .in_tag     (ratio_tag),
        .in_eod     (ratio_eod),
        .cfg_tag    (angle_tag),
        .slope      (slope),
        .boresight  (boresight),
        .an_valid   (an_valid),
        .an_angle   (an_angle),
        .an_power   (an_power),
        .an_gate    (an_gate),
        .an_tag     (an_tag),
        .an_eod     (an_eod),
        .an_eod_tag (an_eod_tag)
    );

    // scatter
    wire [3:0]  upd_valid;
    wire [35:0] upd_addr;
    wire [95:0] upd_value;
    wire        upd_eod;
    wire [1:0]  upd_eod_tag;

    gmp_scatter #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_scatter (
        .clk         (proc_clk),
        .rst_n       (rst_n),
        .test_en     (scan_en),
        .an_valid    (an_valid),
        .an_angle    (an_angle),
        .an_power    (an_power),
        .an_gate     (an_gate),
        .an_tag      (an_tag),
        .an_eod      (an_eod),
        .an_eod_tag  (an_eod_tag),
        .cfg_tag     (scatter_tag),
        .range_start (range_start),
        .range_step  (range_step),
        .origin_x    (origin_x),
        .origin_y    (origin_y),
        .upd_valid   (upd_valid),
        .upd_addr    (upd_addr),
        .upd_value   (upd_value),
        .upd_eod     (upd_eod),
        .upd_eod_tag (upd_eod_tag)
    );

    // map banks; all four report dwell_end together, so bank 0's is used
    wire         drain_read;
    wire [8:0]   drain_addr;
    wire [127:0] drain_data;
    wire [3:0]   clear_busy;
    wire [3:0]   bank_dwell_end;
    wire [7:0]   bank_dwell_end_tag;

    gmp_map_bank u_map_bank0 (
        .clk           (proc_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .upd_valid     (upd_valid[0]),
        .upd_addr      (upd_addr[8:0]),
        .upd_value     (upd_value[23:0]),
        .upd_eod       (upd_eod),
        .upd_eod_tag   (upd_eod_tag),
        .drain_read    (drain_read),
        .drain_addr    (drain_addr),
        .drain_data    (drain_data[31:0]),
        .clear_busy    (clear_busy[0]),
        .dwell_end     (bank_dwell_end[0]),
        .dwell_end_tag (bank_dwell_end_tag[1:0])
    );

    gmp_map_bank u_map_bank1 (
        .clk           (proc_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .upd_valid     (upd_valid[1]),
        .upd_addr      (upd_addr[17:9]),
        .upd_value     (upd_value[47:24]),
        .upd_eod       (upd_eod),
        .upd_eod_tag   (upd_eod_tag),
        .drain_read    (drain_read),
        .drain_addr    (drain_addr),
        .drain_data    (drain_data[63:32]),
        .clear_busy    (clear_busy[1]),
        .dwell_end     (bank_dwell_end[1]),
        .dwell_end_tag (bank_dwell_end_tag[3:2])
    );

    gmp_map_bank u_map_bank2 (
        .clk           (proc_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .upd_valid     (upd_valid[2]),
        .upd_addr      (upd_addr[26:18]),
        .upd_value     (upd_value[71:48]),
        .upd_eod       (upd_eod),
        .upd_eod_tag   (upd_eod_tag),
        .drain_read    (drain_read),
        .drain_addr    (drain_addr),
        .drain_data    (drain_data[95:64]),
        .clear_busy    (clear_busy[2]),
        .dwell_end     (bank_dwell_end[2]),
        .dwell_end_tag (bank_dwell_end_tag[5:4])
    );

    gmp_map_bank u_map_bank3 (
        .clk           (proc_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .upd_valid     (upd_valid[3]),
        .upd_addr      (upd_addr[35:27]),
        .upd_value     (upd_value[95:72]),
        .upd_eod       (upd_eod),
        .upd_eod_tag   (upd_eod_tag),
        .drain_read    (drain_read),
        .drain_addr    (drain_addr),
        .drain_data    (drain_data[127:96]),
        .clear_busy    (clear_busy[3]),
        .dwell_end     (bank_dwell_end[3]),
        .dwell_end_tag (bank_dwell_end_tag[7:6])
    );

    assign dwell_end = bank_dwell_end[0];
    assign dwell_end_tag = bank_dwell_end_tag[1:0];

    // tile control and drain
    gmp_tile_drain #(
        .DOPPLER_BINS (DOPPLER_BINS)
    ) u_tile_drain (
        .clk             (proc_clk),
        .rst_n           (rst_n),
        .test_en         (scan_en),
        .dwell_begin     (dwell_begin),
        .dwell_begin_tag (dwell_begin_tag),
        .dwells_per_tile (dwells_per_tile),
        .dwell_complete  (dwell_complete),
        .dwell_end       (dwell_end),
        .dwell_end_tag   (dwell_end_tag),
        .flush_req       (flush_req),
        .clear_busy      (clear_busy[0]),
        .drain_read      (drain_read),
        .drain_addr      (drain_addr),
        .drain_data      (drain_data),
        .md_valid        (md_valid),
        .md_ready        (md_ready),
        .md_data         (md_data),
        .md_last         (md_last),
        .tile_hold       (tile_hold),
        .flush_room      (flush_room),
        .read_hold       (read_hold),
        .tile_done       (tile_done),
        .drain_busy      (drain_busy)
    );

endmodule
