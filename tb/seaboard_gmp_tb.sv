// Self-checking top-level testbench of seaboard_gmp, driven by the cases in tests/cases
`timescale 1ns / 1ps

module seaboard_gmp_tb;

    // Case memory sizes
    localparam int MAX_WORDS    = 65536;
    localparam int MAX_PLAY     = 1024;
    localparam int MAX_ACTIONS  = 512;
    localparam int MAX_TILES    = 32;
    localparam int MAX_GAPS     = 4096;
    localparam int MAX_SETS     = 64;
    localparam int MAX_SEGMENTS = 16;
    localparam int MAX_DWELLS   = 128;
    localparam int MAX_XFERS    = 64;

    // Register map
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_NCO_WORD    = 12'h008;
    localparam logic [11:0] REG_LOCK        = 12'h00C;
    localparam logic [11:0] REG_THRESHOLD   = 12'h010;
    localparam logic [11:0] REG_ANGLE       = 12'h014;
    localparam logic [11:0] REG_RANGE       = 12'h018;
    localparam logic [11:0] REG_ORIGIN      = 12'h01C;
    localparam logic [11:0] REG_TILE        = 12'h020;
    localparam logic [11:0] REG_COMMAND     = 12'h024;
    localparam logic [11:0] REG_STATUS      = 12'h028;
    localparam logic [11:0] REG_EVENTS      = 12'h02C;
    localparam logic [11:0] REG_IRQ_ENABLE  = 12'h030;
    localparam logic [11:0] REG_NCO_CURRENT = 12'h034;
    localparam logic [11:0] REG_DWELL_COUNT = 12'h038;
    localparam logic [11:0] REG_TILE_COUNT  = 12'h03C;

    // Actions of the cases
    localparam int ACT_CONFIG         = 1;
    localparam int ACT_FLUSH          = 2;
    localparam int ACT_CHECK_NCO      = 3;
    localparam int ACT_CHECK_EVENTS   = 4;
    localparam int ACT_WAIT_DWELLS    = 5;
    localparam int ACT_WAIT_TILES     = 6;
    localparam int ACT_WAIT_BEATS     = 7;
    localparam int ACT_SET_READY      = 8;
    localparam int ACT_IDLE           = 9;
    localparam int ACT_HRESET         = 10;
    localparam int ACT_COMMIT_HRESET  = 11;
    localparam int ACT_PRESET         = 12;
    localparam int ACT_COMMIT_PRESET  = 13;
    localparam int ACT_PRESET_COMMIT  = 14;
    localparam int ACT_CHECK_COUNTS   = 15;
    localparam int ACT_FLUSH_PAIR     = 16;
    localparam int ACT_IRQ_CHECK      = 17;
    localparam int ACT_SET_IRQ_ENABLE = 18;
    localparam int ACT_STAGE          = 19;
    localparam int ACT_PRESET_FLUSH   = 20;

    // md_ready patterns
    localparam int READY_HIGH     = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_LOW      = 2;
    localparam int READY_BEATS    = 3;
    localparam int READY_PERIODIC = 4;

    // Ports
    logic         proc_clk;
    logic         proc_rst_n;
    logic         pc_valid;
    wire          pc_ready;
    logic [47:0]  pc_data;
    logic         pc_pulse_start;
    logic         pc_dwell_start;
    wire          md_valid;
    logic         md_ready;
    wire  [127:0] md_data;
    wire          md_last;
    logic         hclk;
    logic         hresetn;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          dwell_irq;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;

    seaboard_gmp dut (
        .proc_clk       (proc_clk),
        .proc_rst_n     (proc_rst_n),
        .pc_valid       (pc_valid),
        .pc_ready       (pc_ready),
        .pc_data        (pc_data),
        .pc_pulse_start (pc_pulse_start),
        .pc_dwell_start (pc_dwell_start),
        .md_valid       (md_valid),
        .md_ready       (md_ready),
        .md_data        (md_data),
        .md_last        (md_last),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .dwell_irq      (dwell_irq),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run options
    string test_name;
    real   period_ns;
    bit    report_all;
    int    tiles_failed = 0;

    // Case contents
    logic [31:0]  meta          [0:31];
    logic [50:0]  stim          [0:MAX_WORDS-1];
    logic [63:0]  play          [0:MAX_PLAY-1];
    logic [63:0]  gaps          [0:MAX_GAPS-1];
    logic [127:0] actions       [0:MAX_ACTIONS-1];
    logic [31:0]  sets          [0:8*MAX_SETS-1];
    logic [95:0]  segments      [0:MAX_SEGMENTS-1];
    logic [127:0] dwells        [0:MAX_DWELLS-1];
    logic [127:0] tiles         [0:512*MAX_TILES-1];
    int           action_done_min [0:MAX_ACTIONS];

    int doppler_bins;
    int n_words;
    int n_play;
    int n_virtual;
    int n_actions;
    int n_tiles;
    int n_gaps;
    int gap_density;
    int n_sets;
    int n_segments;
    int n_dwells;
    int expected_dwells;
    int expected_tiles;
    int final_events;
    int timeout_cycles;
    int flags;

    // Shared state between the processes; initialized here, ahead of every initial block
    bit          bench_started = 1'b0;
    bit          driver_done = 1'b0;
    int          accepted = 0;
    int          actions_done = 0;
    int          proc_reset_request = 0;
    bit          proc_reset_active = 1'b0;
    longint      cycle;
    int          ready_mode;
    int          ready_param;
    int          ready_beats;
    int          total_beats;
    int          tile_index;
    int          beat_index;
    int          segment_index;
    longint      dwell_first_cycle [0:MAX_DWELLS-1];
    longint      dwell_last_cycle  [0:MAX_DWELLS-1];
    longint      tile_first_cycle  [0:MAX_TILES-1];

    // AHB transfer lists
    logic        xfer_write [0:MAX_XFERS-1];
    logic [11:0] xfer_addr  [0:MAX_XFERS-1];
    logic [2:0]  xfer_size  [0:MAX_XFERS-1];
    logic [1:0]  xfer_trans [0:MAX_XFERS-1];
    logic        xfer_other [0:MAX_XFERS-1];
    logic [31:0] xfer_wdata [0:MAX_XFERS-1];
    logic [31:0] xfer_rdata [0:MAX_XFERS-1];
    logic        xfer_error [0:MAX_XFERS-1];
    int          xfer_waits [0:MAX_XFERS-1];
    bit          other_data_phase;
    bit          other_ready;

    // Another slave's wait states reach our slave through the shared HREADY
    assign ahb_hready = other_data_phase ? other_ready : ahb_hreadyout;

    // Reporting

    bit failed = 1'b0;

    // Only the first failure is reported; $finish lets the time step run to its end
    task automatic fail(input string reason);
        if (!failed)
            $display("BENCH FAIL test=%s at %0.1f ns: %s", test_name, $realtime, reason);
        failed = 1'b1;
        $finish;
    endtask

    function automatic logic [31:0] lfsr_next(input logic [31:0] state);
        return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
    endfunction

    // Every process drives inputs at 20% of a period after a rising edge and samples outputs at
    // 80%, so the two never meet an edge; Verilator runs an initial block's <= as a blocking write.
    task automatic proc_drive_point();
        @(posedge proc_clk);
        #(period_ns * 0.2);
    endtask

    task automatic proc_sample_point();
        #(period_ns * 0.6);
    endtask

    task automatic hclk_drive_point();
        @(posedge hclk);
        #4.0;
    endtask

    task automatic hclk_sample_point();
        #12.0;
    endtask

    // Clocks

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        proc_clk = 1'b0;
        forever #(period_ns / 2.0) proc_clk = ~proc_clk;
    end

    // hclk starts at an offset, so the two clocks drift against each other
    initial begin
        hclk = 1'b0;
        #3.3;
        forever #10.0 hclk = ~hclk;
    end

    initial begin
        cycle = 0;
        forever begin
            @(posedge proc_clk);
            cycle = cycle + 1;
        end
    end

    // Case loading

    task automatic load_case();
        string prefix;
        prefix = {"tests/cases/", test_name};
        for (int i = 0; i < 32; i++)
            meta[i] = 32'h0;
        $readmemh({prefix, "_meta.hex"}, meta);
        doppler_bins    = meta[0];
        n_words         = meta[1];
        n_play          = meta[2];
        n_virtual       = meta[3];
        n_actions       = meta[4];
        n_tiles         = meta[5];
        n_gaps          = meta[6];
        gap_density     = meta[7];
        ready_mode      = meta[8] & 32'hFF;
        ready_param     = meta[8] >> 8;
        n_sets          = meta[9];
        n_segments      = meta[10];
        n_dwells        = meta[11];
        expected_dwells = meta[12];
        expected_tiles  = meta[13];
        final_events    = meta[14];
        timeout_cycles  = meta[15];
        flags           = meta[16];
        if (doppler_bins == 0)
            fail({"no case files for test ", test_name});
        if (n_words > MAX_WORDS || n_play > MAX_PLAY || n_actions > MAX_ACTIONS || n_tiles > MAX_TILES
            || n_gaps > MAX_GAPS || n_sets > MAX_SETS || n_segments > MAX_SEGMENTS || n_dwells > MAX_DWELLS)
            fail("case larger than the bench's memories");

        if (n_words > 0)
            $readmemh({prefix, "_stim.hex"}, stim, 0, n_words - 1);
        if (n_play > 0)
            $readmemh({prefix, "_play.hex"}, play, 0, n_play - 1);
        if (n_gaps > 0)
            $readmemh({prefix, "_gaps.hex"}, gaps, 0, n_gaps - 1);
        if (n_actions > 0)
            $readmemh({prefix, "_actions.hex"}, actions, 0, n_actions - 1);
        if (n_sets > 0)
            $readmemh({prefix, "_configs.hex"}, sets, 0, 8 * n_sets - 1);
        $readmemh({prefix, "_segments.hex"}, segments, 0, n_segments - 1);
        if (n_dwells > 0)
            $readmemh({prefix, "_dwells.hex"}, dwells, 0, n_dwells - 1);

        // Expected beats are stored sparsely, so zeros are filled in first
        for (int i = 0; i < 512 * MAX_TILES; i++)
            tiles[i] = 128'h0;
        if (n_tiles > 0)
            $readmemh({prefix, "_tiles.hex"}, tiles);

        // Earliest pending deadline from each action on
        action_done_min[n_actions] = 32'h7FFF_FFFF;
        for (int i = n_actions - 1; i >= 0; i--) begin
            int done_index;
            done_index = actions[i][31:0];
            action_done_min[i] = done_index < action_done_min[i + 1] ? done_index : action_done_min[i + 1];
        end
    endtask

    // The map is cleared for this many cycles after a processing reset, before any read-out
    localparam int MAP_CLEAR_CYCLES = 512;

    // Processing reset: asserted between edges, released after the requested cycles

    initial begin
        proc_reset_request = 0;
        proc_reset_active = 1'b0;
        wait (bench_started);
        forever begin
            @(posedge proc_clk);
            if (proc_reset_request > 0) begin
                int length;
                length = proc_reset_request;
                proc_reset_request = 0;
                #(period_ns * 0.4);
                proc_rst_n = 1'b0;
                proc_reset_active = 1'b1;
                repeat (length) @(posedge proc_clk);
                #(period_ns * 0.4);
                proc_rst_n = 1'b1;
                proc_reset_active = 1'b0;
            end
        end
    end

    // South port driver

    // The first dwell of a tile is read only once the previous tile has drained, and the second
    // dwell's first sample waits for that read. The drain may still hold a few beats in its
    // output buffer by then.
    localparam int DRAIN_BUFFER = 8;

    task automatic check_read_order(input int dwell);
        int previous;
        previous = dwells[dwell - 2][63:32];
        if (tile_index < previous || (tile_index == previous && beat_index < 512 - DRAIN_BUFFER))
            fail($sformatf("dwell %0d began at beat %0d of tile %0d, before the read of dwell %0d could start",
                           dwell, beat_index, tile_index, dwell - 1));
    endtask

    logic [31:0] driver_lfsr;

    // Offers nothing for one cycle; data and markers carry noise, which the block must ignore
    task automatic driver_idle();
        driver_lfsr = lfsr_next(driver_lfsr);
        pc_valid = 1'b0;
        pc_data = {driver_lfsr[15:0], driver_lfsr};
        pc_pulse_start = driver_lfsr[3];
        pc_dwell_start = driver_lfsr[9];
        proc_drive_point();
    endtask

    initial begin : south_driver
        int virtual_index;
        int gap_pointer;
        int dwell_pointer;
        bit taken;
        pc_valid = 1'b0;
        pc_data = 48'h0;
        pc_pulse_start = 1'b0;
        pc_dwell_start = 1'b0;
        driver_done = 1'b0;
        accepted = 0;
        driver_lfsr = 32'h1234_5678;
        wait (bench_started);
        driver_lfsr = meta[17] | 32'h1;
        proc_drive_point();
        virtual_index = 0;
        gap_pointer = 0;
        dwell_pointer = 0;
        for (int p = 0; p < n_play; p++) begin
            for (int j = 0; j < play[p][31:0]; j++) begin
                logic [50:0] word;
                word = stim[play[p][63:32] + j];

                // hold the sample back until the actions due before it are done
                while (action_done_min[actions_done] <= virtual_index)
                    driver_idle();
                while (gap_pointer < n_gaps && gaps[gap_pointer][63:32] == virtual_index) begin
                    repeat (gaps[gap_pointer][31:0]) driver_idle();
                    gap_pointer++;
                end
                if (gap_density > 0) begin
                    driver_lfsr = lfsr_next(driver_lfsr);
                    while (driver_lfsr[7:0] < gap_density) begin
                        driver_idle();
                        driver_lfsr = lfsr_next(driver_lfsr);
                    end
                end

                // a sample flagged for a reset is offered all through it
                if (word[50]) begin
                    proc_reset_request = 20;
                    while (!proc_reset_active)
                        driver_idle();
                end

                pc_valid = 1'b1;
                pc_data = word[47:0];
                pc_pulse_start = word[48];
                pc_dwell_start = word[49];
                do begin
                    proc_sample_point();
                    taken = pc_ready === 1'b1;
                    proc_drive_point();
                end while (!taken);
                accepted = virtual_index + 1;

                if (dwell_pointer < n_dwells && dwells[dwell_pointer][127:96] == virtual_index) begin
                    dwell_first_cycle[dwell_pointer] = cycle;
                    if (dwells[dwell_pointer][2])
                        check_read_order(dwell_pointer);
                end
                if (dwell_pointer < n_dwells && dwells[dwell_pointer][95:64] == virtual_index) begin
                    dwell_last_cycle[dwell_pointer] = cycle;
                    dwell_pointer++;
                end
                virtual_index++;
            end
        end
        driver_done = 1'b1;
        forever driver_idle();
    end

    // North port monitor and md_ready patterns

    logic [31:0] ready_lfsr;
    int          mismatches;
    string       first_mismatch;

    task automatic end_of_segment();
        int base;
        int full;
        int cut;
        base = segments[segment_index][95:64];
        full = segments[segment_index][63:32];
        cut = segments[segment_index][31:0];
        if (tile_index - base != full)
            fail($sformatf("proc_rst_n came after %0d tiles of segment %0d, expected %0d",
                           tile_index - base, segment_index, full));
        if (cut != 0 && beat_index == 0)
            fail($sformatf("segment %0d: the drain to be cut by proc_rst_n had not started", segment_index));
        if (mismatches > 0)
            fail($sformatf("tile %0d, cut by proc_rst_n: %0d beats differ from the model, first %s",
                           tile_index, mismatches, first_mismatch));
        if (cut == 0 && beat_index != 0)
            fail($sformatf("segment %0d: a drain was cut at beat %0d", segment_index, beat_index));
        segment_index++;
        if (segment_index >= n_segments)
            fail("more processing resets than the case has segments");
        tile_index = segments[segment_index][95:64];
        beat_index = 0;
        mismatches = 0;
    endtask

    initial begin : north_monitor
        logic         stalled;
        logic [127:0] held_data;
        logic         held_last;
        logic         reset_seen;
        int           since_reset;
        md_ready = 1'b0;
        tile_index = 0;
        beat_index = 0;
        total_beats = 0;
        ready_beats = 0;
        segment_index = 0;
        mismatches = 0;
        stalled = 1'b0;
        reset_seen = 1'b0;
        since_reset = MAP_CLEAR_CYCLES;
        held_data = 128'h0;
        held_last = 1'b0;
        ready_lfsr = 32'h0BAD_CAFE;
        wait (bench_started);
        proc_drive_point();
        forever begin
            // md_ready for the coming edge
            ready_lfsr = lfsr_next(ready_lfsr);
            case (ready_mode)
                READY_HIGH:     md_ready = 1'b1;
                READY_RANDOM:   md_ready = ready_lfsr[7:0] < ready_param;
                READY_LOW:      md_ready = 1'b0;
                READY_BEATS:    md_ready = ready_beats < ready_param;
                READY_PERIODIC: md_ready = ((cycle / (ready_param + 1)) % 2) == 1;
                default:        md_ready = 1'b1;
            endcase
            proc_sample_point();

            // nothing is offered or taken while the processing side is in reset
            if (!proc_rst_n) begin
                if (!reset_seen)
                    end_of_segment();
                reset_seen = 1'b1;
                if (md_valid !== 1'b0)
                    fail("md_valid not low during proc_rst_n");
                if (pc_ready !== 1'b0)
                    fail("pc_ready not low during proc_rst_n");
                stalled = 1'b0;
                since_reset = 0;
            end else begin
                reset_seen = 1'b0;

                if (since_reset < MAP_CLEAR_CYCLES && md_valid === 1'b1)
                    fail($sformatf("beat offered %0d cycles after proc_rst_n rose, while the map is cleared",
                                   since_reset));
                if (since_reset < MAP_CLEAR_CYCLES)
                    since_reset++;

                if (stalled && !(md_valid === 1'b1 && md_data === held_data && md_last === held_last))
                    fail($sformatf("tile %0d beat %0d changed or was withdrawn while md_ready was low",
                                   tile_index, beat_index));

                if (md_valid === 1'b1 && md_ready) begin
                    logic [127:0] expected;
                    if (tile_index >= n_tiles || (segment_index + 1 < n_segments
                        && tile_index >= segments[segment_index + 1][95:64]))
                        fail($sformatf("unexpected drain beat %0d after tile %0d", beat_index, tile_index));
                    if (beat_index == 0)
                        tile_first_cycle[tile_index] = cycle + 1;
                    expected = tiles[tile_index * 512 + beat_index];
                    if (md_data !== expected) begin
                        if (mismatches == 0)
                            first_mismatch = $sformatf(
                                "beat %0d expected %032h got %032h", beat_index, expected, md_data);
                        if (report_all)
                            $display("tile %0d beat %0d expected %032h got %032h", tile_index, beat_index,
                                     expected, md_data);
                        mismatches++;
                    end
                    if (md_last !== (beat_index == 511))
                        fail($sformatf("tile %0d beat %0d: md_last %b", tile_index, beat_index, md_last));
                    beat_index++;
                    total_beats++;
                    ready_beats++;
                    if (beat_index == 512) begin
                        // +report_all lists every wrong beat and fails at the end instead
                        if (mismatches > 0 && report_all) begin
                            $display("tile %0d: %0d beats differ from the model", tile_index, mismatches);
                            tiles_failed++;
                            mismatches = 0;
                        end
                        if (mismatches > 0)
                            fail($sformatf("tile %0d: %0d beats differ from the model, first %s",
                                           tile_index, mismatches, first_mismatch));
                        tile_index++;
                        beat_index = 0;
                    end
                end else if (md_valid !== 1'b1 && md_valid !== 1'b0) begin
                    fail("md_valid unknown");
                end

                stalled = md_valid === 1'b1 && !md_ready;
                held_data = md_data;
                held_last = md_last;
            end
            proc_drive_point();
        end
    end

    // Watchdog

    initial begin
        wait (bench_started);
        forever begin
            @(posedge proc_clk);
            if (cycle > timeout_cycles)
                fail($sformatf("watchdog after %0d cycles: %0d of %0d samples taken, tile %0d beat %0d, %0d of %0d actions done",
                               cycle, accepted, n_virtual, tile_index, beat_index, actions_done, n_actions));
        end
    end

    // AHB-Lite master

    task automatic ahb_drive_address(input int slot);
        ahb_hsel = !xfer_other[slot];
        ahb_haddr = xfer_addr[slot];
        ahb_htrans = xfer_trans[slot];
        ahb_hwrite = xfer_write[slot];
        ahb_hsize = xfer_size[slot];
    endtask

    logic [31:0] bus_lfsr;

    task automatic ahb_drive_idle();
        bus_lfsr = lfsr_next(bus_lfsr);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = bus_lfsr[11:0];
        ahb_hwrite = bus_lfsr[12];
        ahb_hsize = 3'd2;
    endtask

    // Runs transfers 0 to count-1 back to back; starts and ends at an hclk drive point
    task automatic ahb_run(input int count);
        int address_slot;
        int data_slot;
        int issued;
        int other_left;
        bit error_first;
        bit ready;
        bit completed;
        bit moved;
        address_slot = 0;
        data_slot = -1;
        issued = 1;
        other_left = 0;
        error_first = 1'b0;
        for (int i = 0; i < count; i++) begin
            xfer_waits[i] = 0;
            xfer_error[i] = 1'b0;
            xfer_rdata[i] = 32'h0;
        end
        ahb_drive_address(0);
        while (address_slot >= 0 || data_slot >= 0) begin
            hclk_sample_point();
            ready = ahb_hready === 1'b1;
            completed = 1'b0;

            // data phase
            if (data_slot >= 0) begin
                if (ready) begin
                    if (!xfer_other[data_slot]) begin
                        xfer_rdata[data_slot] = ahb_hrdata;
                        xfer_error[data_slot] = ahb_hresp;
                        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
                            fail($sformatf("HRESP unknown at %03h", xfer_addr[data_slot]));
                        if (ahb_hresp && !error_first)
                            fail($sformatf("ERROR at %03h without its first cycle", xfer_addr[data_slot]));
                        if (!ahb_hresp && error_first)
                            fail($sformatf("ERROR at %03h withdrawn in its second cycle", xfer_addr[data_slot]));
                    end
                    completed = 1'b1;
                end else begin
                    xfer_waits[data_slot]++;
                    if (!xfer_other[data_slot]) begin
                        if (error_first)
                            fail($sformatf("ERROR at %03h longer than two cycles", xfer_addr[data_slot]));
                        error_first = ahb_hresp === 1'b1;
                    end else begin
                        other_left--;
                    end
                    if (xfer_waits[data_slot] > 2000)
                        fail($sformatf("AHB transfer at %03h stuck in wait states", xfer_addr[data_slot]));
                end
            end else if (ahb_hreadyout !== 1'b1) begin
                fail("HREADYOUT low with no transfer in its data phase");
            end
            moved = ready && address_slot >= 0;

            hclk_drive_point();
            if (completed) begin
                data_slot = -1;
                other_data_phase = 1'b0;
            end else if (data_slot >= 0 && xfer_other[data_slot] && other_left <= 0) begin
                other_ready = 1'b1;
            end

            // the address phase moves on at an edge with HREADY high
            if (moved) begin
                data_slot = address_slot;
                address_slot = -1;
                error_first = 1'b0;
                bus_lfsr = lfsr_next(bus_lfsr);
                ahb_hwdata = xfer_write[data_slot] ? xfer_wdata[data_slot] : bus_lfsr;
                if (xfer_other[data_slot]) begin
                    other_left = xfer_wdata[data_slot];
                    other_data_phase = 1'b1;
                    other_ready = (other_left == 0);
                end
                if (issued < count) begin
                    ahb_drive_address(issued);
                    address_slot = issued;
                    issued++;
                end else begin
                    ahb_drive_idle();
                end
            end
        end
    endtask

    task automatic xfer_set(input int slot, input logic write, input logic [11:0] address,
                            input logic [31:0] data);
        xfer_write[slot] = write;
        xfer_addr[slot] = address;
        xfer_size[slot] = 3'd2;
        xfer_trans[slot] = 2'b10;
        xfer_other[slot] = 1'b0;
        xfer_wdata[slot] = data;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        xfer_set(0, 1'b1, address, data);
        ahb_run(1);
        if (xfer_error[0])
            fail($sformatf("write of %08h to %03h got ERROR", data, address));
        if (address != REG_COMMAND && xfer_waits[0] != 0)
            fail($sformatf("write to %03h got %0d wait states", address, xfer_waits[0]));
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        xfer_set(0, 1'b0, address, 32'h0);
        ahb_run(1);
        if (xfer_error[0])
            fail($sformatf("read of %03h got ERROR", address));
        if (xfer_waits[0] != 0)
            fail($sformatf("read of %03h got %0d wait states", address, xfer_waits[0]));
        data = xfer_rdata[0];
    endtask

    task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ahb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic poll_status_clear(input logic [31:0] mask, input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        ahb_read(REG_STATUS, data);
        while ((data & mask) != 0) begin
            polls++;
            if (polls > 4000)
                fail($sformatf("STATUS bits %08h never cleared (%s)", mask, what));
            ahb_read(REG_STATUS, data);
        end
    endtask

    task automatic wait_hclk(input int cycles);
        repeat (cycles) hclk_drive_point();
    endtask

    // Register fields that read back
    function automatic logic [31:0] staging_mask(input int index);
        case (index)
            0: return 32'h0000_0003;
            1: return 32'h00FF_FFFF;
            2: return 32'h00FF_FFFF;
            3: return 32'h00FF_FFFF;
            4: return 32'h0FFF_0FFF;
            5: return 32'h00FF_FFFF;
            6: return 32'hFFFF_FFFF;
            default: return 32'h0000_00FF;
        endcase
    endfunction

    // Writes set k into staging and reads it back; no staging write may wait
    task automatic write_staging(input int k);
        for (int i = 0; i < 8; i++)
            xfer_set(i, 1'b1, REG_CTRL + 4 * i, sets[8 * k + i]);
        for (int i = 0; i < 8; i++)
            xfer_set(8 + i, 1'b0, REG_CTRL + 4 * i, 32'h0);
        ahb_run(16);
        for (int i = 0; i < 16; i++) begin
            if (xfer_error[i] || xfer_waits[i] != 0)
                fail($sformatf("staging access %0d of set %0d: error %b, %0d wait states", i, k,
                               xfer_error[i], xfer_waits[i]));
        end
        for (int i = 0; i < 8; i++) begin
            if (xfer_rdata[8 + i] !== (sets[8 * k + i] & staging_mask(i)))
                fail($sformatf("staging register %03h reads %08h after writing %08h", REG_CTRL + 4 * i,
                               xfer_rdata[8 + i], sets[8 * k + i]));
        end
    endtask

    task automatic commit_set(input int k);
        write_staging(k);
        ahb_write(REG_COMMAND, 32'h1);
        poll_status_clear(32'h1, $sformatf("COMMIT of set %0d", k));
    endtask

    task automatic check_counts(input int tiles_expected, input int dwells_expected, input string what);
        ahb_expect(REG_DWELL_COUNT, dwells_expected, {what, " DWELL_COUNT"});
        ahb_expect(REG_TILE_COUNT, tiles_expected, {what, " TILE_COUNT"});
    endtask

    // hresetn is released on a rising edge, and the first transfer is put on the bus at that edge
    task automatic release_hresetn_and_probe();
        wait_hclk(5);
        hresetn = 1'b1;
        xfer_set(0, 1'b1, REG_NCO_WORD, 32'h00AB_CDEF);
        xfer_set(1, 1'b0, REG_NCO_WORD, 32'h0);
        xfer_set(2, 1'b0, REG_CTRL, 32'h0);
        xfer_set(3, 1'b0, REG_DWELL_COUNT, 32'h0);
        xfer_set(4, 1'b0, REG_TILE_COUNT, 32'h0);
        xfer_set(5, 1'b0, REG_EVENTS, 32'h0);
        xfer_set(6, 1'b0, REG_IRQ_ENABLE, 32'h0);
        ahb_run(7);
        for (int i = 0; i < 7; i++) begin
            if (xfer_error[i] || xfer_waits[i] != 0)
                fail($sformatf("transfer %0d after hresetn: error %b, %0d wait states", i, xfer_error[i],
                               xfer_waits[i]));
        end
        if (xfer_rdata[1] !== 32'h00AB_CDEF)
            fail($sformatf("first write after hresetn lost: NCO_WORD reads %08h", xfer_rdata[1]));
        for (int i = 2; i < 7; i++) begin
            if (xfer_rdata[i] !== 32'h0)
                fail($sformatf("register %03h reads %08h after hresetn", xfer_addr[i], xfer_rdata[i]));
        end
        if (dwell_irq !== 1'b0)
            fail("dwell_irq high after hresetn");
    endtask

    task automatic run_action(input int index);
        int op;
        logic [31:0] arg;
        logic [31:0] data;
        op = actions[index][127:96];
        arg = actions[index][95:64];
        case (op)
            ACT_CONFIG: begin
                commit_set(arg);
            end

            ACT_FLUSH: begin
                ahb_write(REG_COMMAND, 32'h2);
                poll_status_clear(32'h4, "FLUSH");
            end

            ACT_CHECK_NCO: begin
                ahb_expect(REG_NCO_CURRENT, arg, "NCO word of the newest dwell");
            end

            ACT_CHECK_EVENTS: begin
                // events cross from proc_clk through synchronizers
                wait_hclk(40);
                ahb_read(REG_EVENTS, data);
                if ((data & arg[15:8]) !== (arg[7:0] & arg[15:8]))
                    fail($sformatf("EVENTS %02h, expected %02h under mask %02h (action %0d)",
                                   data[7:0], arg[7:0], arg[15:8], index));
                ahb_write(REG_EVENTS, arg[15:8]);
                ahb_read(REG_EVENTS, data);
                if ((data & arg[15:8] & ~32'h3) != 0)
                    fail($sformatf("EVENTS %02h after clearing %02h", data[7:0], arg[15:8]));
            end

            ACT_WAIT_DWELLS: begin
                int polls;
                polls = 0;
                ahb_read(REG_DWELL_COUNT, data);
                while (data < arg) begin
                    polls++;
                    if (polls > 20000)
                        fail($sformatf("DWELL_COUNT stays at %0d, waiting for %0d", data, arg));
                    ahb_read(REG_DWELL_COUNT, data);
                end
            end

            ACT_WAIT_TILES: begin
                int polls;
                polls = 0;
                ahb_read(REG_TILE_COUNT, data);
                while (data < arg) begin
                    polls++;
                    if (polls > 20000)
                        fail($sformatf("TILE_COUNT stays at %0d, waiting for %0d", data, arg));
                    ahb_read(REG_TILE_COUNT, data);
                end
            end

            ACT_WAIT_BEATS: begin
                while (total_beats < arg)
                    hclk_drive_point();
            end

            ACT_SET_READY: begin
                ready_beats = 0;
                ready_param = arg >> 8;
                ready_mode = arg & 32'hFF;
            end

            ACT_IDLE: begin
                wait_hclk(arg);
            end

            ACT_HRESET: begin
                check_counts(arg[31:16], arg[15:0], "before hresetn");
                hresetn = 1'b0;
                release_hresetn_and_probe();
            end

            ACT_COMMIT_HRESET: begin
                // hresetn lands 1.5 proc_clk periods after the COMMIT, before proc_clk can copy
                write_staging(arg);
                ahb_write(REG_COMMAND, 32'h1);
                #(period_ns * 1.5 - 4.0);
                hresetn = 1'b0;
                hclk_drive_point();
                release_hresetn_and_probe();
            end

            ACT_PRESET: begin
                // proc_rst_n falls between two hclk edges, away from proc_clk edges. The hclk side's
                // reset synchronizer asserts at once and two flops follow it, so a STATUS read whose
                // address phase ends on the third hclk edge after the fall must see PROC_IN_RESET.
                @(posedge hclk);
                @(posedge proc_clk);
                #(period_ns * 0.4);
                proc_rst_n = 1'b0;
                proc_reset_active = 1'b1;
                @(posedge hclk);
                #4.0;
                hclk_drive_point();
                ahb_read(REG_STATUS, data);
                if (data[1] !== 1'b1)
                    fail($sformatf("STATUS %08h on the third hclk edge of proc_rst_n", data));
                repeat (arg) @(posedge proc_clk);
                #(period_ns * 0.4);
                proc_rst_n = 1'b1;
                proc_reset_active = 1'b0;
                hclk_drive_point();
                poll_status_clear(32'h3, "after proc_rst_n");
            end

            ACT_COMMIT_PRESET: begin
                write_staging(arg);
                ahb_write(REG_COMMAND, 32'h1);
                proc_reset_request = 20;
                while (!proc_reset_active)
                    hclk_drive_point();
                while (proc_reset_active)
                    hclk_drive_point();
                poll_status_clear(32'h3, "COMMIT cut by proc_rst_n");
            end

            ACT_PRESET_COMMIT: begin
                proc_reset_request = 150;
                wait_hclk(12);
                ahb_read(REG_STATUS, data);
                if (data[1] !== 1'b1)
                    fail($sformatf("STATUS %08h during proc_rst_n", data));
                write_staging(arg);
                xfer_set(0, 1'b1, REG_COMMAND, 32'h1);
                ahb_run(1);
                if (xfer_error[0])
                    fail("COMMIT during proc_rst_n got ERROR");
                if (xfer_waits[0] == 0)
                    fail("COMMIT during proc_rst_n got no wait states");
                if (proc_reset_active)
                    fail("COMMIT during proc_rst_n completed before the reset ended");
                poll_status_clear(32'h3, "COMMIT after proc_rst_n");
            end

            ACT_PRESET_FLUSH: begin
                // the FLUSH waits out the reset, so it reaches the tile control just after it
                proc_reset_request = 150;
                wait_hclk(12);
                ahb_read(REG_STATUS, data);
                if (data[1] !== 1'b1)
                    fail($sformatf("STATUS %08h during proc_rst_n", data));
                xfer_set(0, 1'b1, REG_COMMAND, 32'h2);
                ahb_run(1);
                if (xfer_error[0])
                    fail("FLUSH during proc_rst_n got ERROR");
                if (xfer_waits[0] == 0)
                    fail("FLUSH during proc_rst_n got no wait states");
                if (proc_reset_active)
                    fail("FLUSH during proc_rst_n completed before the reset ended");
                poll_status_clear(32'h6, "FLUSH after proc_rst_n");
            end

            ACT_CHECK_COUNTS: begin
                check_counts(arg[31:16], arg[15:0], "counts");
            end

            ACT_FLUSH_PAIR: begin
                // the second FLUSH waits while the first is still pending
                xfer_set(0, 1'b1, REG_COMMAND, 32'h2);
                xfer_set(1, 1'b1, REG_COMMAND, 32'h2);
                ahb_run(2);
                if (xfer_error[0] || xfer_error[1])
                    fail("FLUSH pair got ERROR");
                if (xfer_waits[1] == 0)
                    fail("second FLUSH got no wait states while the first was pending");
                poll_status_clear(32'h4, "FLUSH pair");
            end

            ACT_IRQ_CHECK: begin
                wait_hclk(40);
                ahb_expect(REG_EVENTS, 32'h3, "events after one dwell and its tile");
                if (dwell_irq !== 1'b1)
                    fail("dwell_irq low with DWELL_DONE pending and enabled");
                ahb_write(REG_EVENTS, 32'h2);
                wait_hclk(3);
                ahb_expect(REG_EVENTS, 32'h1, "EVENTS after clearing TILE_DONE");
                if (dwell_irq !== 1'b1)
                    fail("dwell_irq fell when a disabled event was cleared");
                ahb_write(REG_IRQ_ENABLE, 32'h2);
                wait_hclk(3);
                if (dwell_irq !== 1'b0)
                    fail("dwell_irq high with DWELL_DONE disabled");
                ahb_write(REG_IRQ_ENABLE, 32'h1);
                wait_hclk(3);
                if (dwell_irq !== 1'b1)
                    fail("dwell_irq low after enabling a pending event");
                ahb_write(REG_EVENTS, 32'h1);
                wait_hclk(3);
                ahb_expect(REG_EVENTS, 32'h0, "EVENTS after clearing DWELL_DONE");
                if (dwell_irq !== 1'b0)
                    fail("dwell_irq high after its event was cleared");
                ahb_write(REG_IRQ_ENABLE, 32'h0);
            end

            ACT_SET_IRQ_ENABLE: begin
                ahb_write(REG_IRQ_ENABLE, arg);
            end

            ACT_STAGE: begin
                write_staging(arg);
            end

            default: fail($sformatf("unknown action %0d", op));
        endcase
    endtask

    // Register checks without traffic

    task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                                input string what);
        xfer_set(0, write, address, 32'hFFFF_FFFF);
        xfer_size[0] = size;
        ahb_run(1);
        if (!xfer_error[0])
            fail($sformatf("%s at %03h (HSIZE %0d) got no ERROR", what, address, size));
    endtask

    task automatic register_checks();
        logic [31:0] data;
        logic [31:0] patterns [0:3];
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'hA5A5_A5A5;
        patterns[3] = 32'h5A5A_5A5A;

        // reset values
        ahb_expect(REG_ID, 32'h5347_0000 + doppler_bins, "ID");
        for (int i = 0; i < 8; i++)
            ahb_expect(REG_CTRL + 4 * i, 32'h0, "reset value");
        ahb_expect(REG_COMMAND, 32'h0, "reset value");
        poll_status_clear(32'h7, "after reset");
        ahb_expect(REG_STATUS, 32'h0, "reset value");
        ahb_expect(REG_EVENTS, 32'h0, "reset value");
        ahb_expect(REG_IRQ_ENABLE, 32'h0, "reset value");
        ahb_expect(REG_NCO_CURRENT, 32'h0, "reset value");
        ahb_expect(REG_DWELL_COUNT, 32'h0, "reset value");
        ahb_expect(REG_TILE_COUNT, 32'h0, "reset value");
        if (dwell_irq !== 1'b0)
            fail("dwell_irq high after reset");

        // read-write registers, back to back
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < 8; i++) begin
                xfer_set(2 * i, 1'b1, REG_CTRL + 4 * i, patterns[k] ^ (32'h1111_1111 * i));
                xfer_set(2 * i + 1, 1'b0, REG_CTRL + 4 * i, 32'h0);
            end
            xfer_set(16, 1'b1, REG_IRQ_ENABLE, patterns[k]);
            xfer_set(17, 1'b0, REG_IRQ_ENABLE, 32'h0);
            ahb_run(18);
            for (int i = 0; i < 8; i++) begin
                if (xfer_error[2 * i] || xfer_error[2 * i + 1] || xfer_waits[2 * i] || xfer_waits[2 * i + 1])
                    fail($sformatf("register %03h: error or wait state on a staging access", REG_CTRL + 4 * i));
                if (xfer_rdata[2 * i + 1] !== ((patterns[k] ^ (32'h1111_1111 * i)) & staging_mask(i)))
                    fail($sformatf("register %03h reads %08h after writing %08h", REG_CTRL + 4 * i,
                                   xfer_rdata[2 * i + 1], patterns[k] ^ (32'h1111_1111 * i)));
            end
            if (xfer_rdata[17] !== (patterns[k] & 32'hFF))
                fail($sformatf("IRQ_ENABLE reads %08h after writing %08h", xfer_rdata[17], patterns[k]));
        end
        ahb_write(REG_IRQ_ENABLE, 32'h0);
        ahb_write(REG_CTRL, 32'h3);

        // errors leave every register as it was
        expect_error(1'b1, REG_ID, 3'd2, "write to ID");
        expect_error(1'b1, REG_STATUS, 3'd2, "write to STATUS");
        expect_error(1'b1, REG_NCO_CURRENT, 3'd2, "write to NCO_CURRENT");
        expect_error(1'b1, REG_DWELL_COUNT, 3'd2, "write to DWELL_COUNT");
        expect_error(1'b1, REG_TILE_COUNT, 3'd2, "write to TILE_COUNT");
        expect_error(1'b0, 12'h040, 3'd2, "read past the map");
        expect_error(1'b1, 12'h040, 3'd2, "write past the map");
        expect_error(1'b0, 12'hFFC, 3'd2, "read past the map");
        expect_error(1'b1, 12'h104, 3'd2, "write past the map");
        expect_error(1'b1, 12'h005, 3'd2, "misaligned write");
        expect_error(1'b0, 12'h00A, 3'd2, "misaligned read");
        expect_error(1'b1, 12'h007, 3'd2, "misaligned write");
        expect_error(1'b1, REG_CTRL, 3'd0, "byte write");
        expect_error(1'b1, REG_CTRL, 3'd1, "halfword write");
        expect_error(1'b0, REG_NCO_WORD, 3'd0, "byte read");
        expect_error(1'b1, REG_THRESHOLD, 3'd3, "doubleword write");
        expect_error(1'b1, REG_COMMAND, 3'd0, "byte COMMAND write");
        ahb_expect(REG_ID, 32'h5347_0000 + doppler_bins, "ID after writes");
        ahb_expect(REG_CTRL, 32'h3, "CTRL after erroneous writes");
        ahb_expect(REG_NCO_WORD, (patterns[3] ^ 32'h1111_1111) & 32'h00FF_FFFF, "NCO_WORD after erroneous writes");
        ahb_expect(REG_THRESHOLD, (patterns[3] ^ 32'h3333_3333) & 32'h00FF_FFFF, "THRESHOLD after a doubleword write");
        ahb_expect(REG_DWELL_COUNT, 32'h0, "DWELL_COUNT after a write");
        ahb_expect(REG_TILE_COUNT, 32'h0, "TILE_COUNT after a write");
        ahb_expect(REG_STATUS, 32'h0, "STATUS after a write");
        ahb_expect(REG_COMMAND, 32'h0, "COMMAND after a byte write");

        // an ERROR followed at once by a good transfer, which must be taken
        xfer_set(0, 1'b1, 12'h044, 32'h1234_5678);
        xfer_set(1, 1'b1, REG_RANGE, 32'h0012_3456);
        xfer_set(2, 1'b0, 12'h00B, 32'h0);
        xfer_set(3, 1'b0, REG_RANGE, 32'h0);
        ahb_run(4);
        if (!xfer_error[0] || xfer_error[1] || !xfer_error[2] || xfer_error[3])
            fail("responses of an ERROR, write, ERROR, read sequence are wrong");
        if (xfer_rdata[3] !== 32'h0012_3456)
            fail($sformatf("write after an ERROR lost: RANGE reads %08h", xfer_rdata[3]));

        // transfers not addressed to the slave, and IDLE cycles, have no effect
        xfer_set(0, 1'b1, REG_ORIGIN, 32'h0);
        xfer_other[0] = 1'b1;
        xfer_wdata[0] = 3;
        xfer_set(1, 1'b1, REG_ORIGIN, 32'hCAFE_F00D);
        xfer_set(2, 1'b1, REG_ORIGIN, 32'h1111_2222);
        xfer_trans[2] = 2'b00;
        xfer_set(3, 1'b1, REG_ORIGIN, 32'h3333_4444);
        xfer_other[3] = 1'b1;
        xfer_wdata[3] = 0;
        xfer_set(4, 1'b0, REG_ORIGIN, 32'h0);
        ahb_run(5);
        if (xfer_error[1] || xfer_error[2] || xfer_error[4] || xfer_waits[1] || xfer_waits[2] || xfer_waits[4])
            fail("error or wait state around another slave's transfers");
        if (xfer_rdata[4] !== 32'hCAFE_F00D)
            fail($sformatf("ORIGIN reads %08h after a write behind another slave's wait states", xfer_rdata[4]));

        // COMMIT: busy at once, and a second COMMIT waits for the first copy
        for (int i = 0; i < 8; i++)
            ahb_write(REG_CTRL + 4 * i, 32'h0);
        ahb_write(REG_COMMAND, 32'h1);
        ahb_read(REG_STATUS, data);
        if (data[0] !== 1'b1)
            fail($sformatf("STATUS %08h right after COMMIT", data));
        poll_status_clear(32'h1, "COMMIT");
        xfer_set(0, 1'b1, REG_COMMAND, 32'h1);
        xfer_set(1, 1'b1, REG_COMMAND, 32'h1);
        xfer_set(2, 1'b1, REG_THRESHOLD, 32'h0000_0042);
        xfer_set(3, 1'b1, REG_NCO_WORD, 32'h0000_0017);
        xfer_set(4, 1'b0, REG_THRESHOLD, 32'h0);
        ahb_run(5);
        if (xfer_error[0] || xfer_error[1] || xfer_waits[1] == 0)
            fail($sformatf("second COMMIT got %0d wait states", xfer_waits[1]));
        if (xfer_waits[2] || xfer_waits[3] || xfer_waits[4] || xfer_rdata[4] !== 32'h42)
            fail("staging write during a copy waited or was lost");
        poll_status_clear(32'h1, "COMMIT pair");
        ahb_expect(REG_COMMAND, 32'h0, "COMMAND after COMMIT");
        ahb_write(REG_THRESHOLD, 32'h0);
        ahb_write(REG_NCO_WORD, 32'h0);
        ahb_expect(REG_EVENTS, 32'h0, "no events from register accesses");
        ahb_expect(REG_DWELL_COUNT, 32'h0, "no dwells from register accesses");
    endtask

    // Final checks once all traffic is through

    task automatic final_checks();
        logic [31:0] data;
        int polls;

        polls = 0;
        while (tile_index < n_tiles) begin
            hclk_drive_point();
            polls++;
            if (polls > 400000)
                fail($sformatf("only %0d of %0d tiles drained", tile_index, n_tiles));
        end
        if (segment_index != n_segments - 1)
            fail($sformatf("ended in segment %0d of %0d", segment_index, n_segments));

        polls = 0;
        ahb_read(REG_DWELL_COUNT, data);
        while (data != expected_dwells) begin
            polls++;
            if (polls > 5000)
                fail($sformatf("DWELL_COUNT %0d, expected %0d", data, expected_dwells));
            ahb_read(REG_DWELL_COUNT, data);
        end

        // a quiet stretch, in which no beat or event may appear
        wait_hclk(1500);
        check_counts(expected_tiles, expected_dwells, "at the end");
        ahb_read(REG_EVENTS, data);
        if ((data & final_events[15:8]) !== (final_events[7:0] & final_events[15:8]))
            fail($sformatf("EVENTS %02h at the end, expected %02h under mask %02h", data[7:0],
                           final_events[7:0], final_events[15:8]));
        if (beat_index != 0)
            fail($sformatf("tile %0d ended after %0d beats", tile_index, beat_index));
        poll_status_clear(32'h7, "at the end");

        // the interrupt follows EVENTS and IRQ_ENABLE
        ahb_write(REG_IRQ_ENABLE, 32'hFF);
        wait_hclk(3);
        if (dwell_irq !== (data[7:0] != 0))
            fail($sformatf("dwell_irq %b with EVENTS %02h enabled", dwell_irq, data[7:0]));
        ahb_write(REG_EVENTS, 32'hFF);
        wait_hclk(3);
        ahb_expect(REG_EVENTS, 32'h0, "EVENTS after clearing all");
        if (dwell_irq !== 1'b0)
            fail("dwell_irq high after clearing all events");
        ahb_write(REG_IRQ_ENABLE, 32'h0);

        if ((flags & 4) != 0 && (pc_ready !== 1'b1 || md_valid !== 1'b0))
            fail($sformatf("idle block: pc_ready %b md_valid %b", pc_ready, md_valid));
    endtask

    task automatic report_figures();
        longint dwell_cycles;
        longint drain_cycles;
        dwell_cycles = 0;
        drain_cycles = 0;
        for (int d = 0; d < n_dwells; d++) begin
            if (dwells[d][1] && d + 1 < n_dwells && dwell_first_cycle[d + 1] - dwell_first_cycle[d] > dwell_cycles)
                dwell_cycles = dwell_first_cycle[d + 1] - dwell_first_cycle[d];
            if (dwells[d][0]) begin
                int tile;
                tile = dwells[d][63:32];
                if (tile_first_cycle[tile] - dwell_last_cycle[d] > drain_cycles)
                    drain_cycles = tile_first_cycle[tile] - dwell_last_cycle[d];
            end
        end
        $display("FIGURE dwell_cycles %0d", dwell_cycles);
        $display("FIGURE drain_cycles %0d", drain_cycles);
        if (dwell_cycles > 2048)
            fail($sformatf("dwell_cycles %0d over 2048", dwell_cycles));
        if (drain_cycles > 2150)
            fail($sformatf("drain_cycles %0d over 2150", drain_cycles));
    endtask

    // Main sequence: resets, then the case's actions on the AHB port

    initial begin : main_sequence
        logic [31:0] id;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        report_all = $test$plusargs("report_all");
        bench_started = 1'b0;
        actions_done = 0;
        proc_rst_n = 1'b1;
        hresetn = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b1;
        scan_in = 8'h0;
        ahb_hsel = 1'b0;
        ahb_haddr = 12'h0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'h0;
        other_data_phase = 1'b0;
        other_ready = 1'b1;
        bus_lfsr = 32'h00C0_FFEE;
        for (int i = 0; i < MAX_DWELLS; i++) begin
            dwell_first_cycle[i] = 0;
            dwell_last_cycle[i] = 0;
        end
        for (int i = 0; i < MAX_TILES; i++)
            tile_first_cycle[i] = 0;

        // Both resets fall at 1 ns, before the first clock edge, so every asynchronous reset acts
        // on an edge whatever the flops held at power-up. test_mode passes the raw resets around
        // the reset synchronizers until then, because a synchronizer that starts low makes no edge.
        load_case();
        #1.0;
        proc_rst_n = 1'b0;
        hresetn = 1'b0;
        #1.0;
        test_mode = 1'b0;

        // proc_clk leaves reset first, then hresetn on a rising hclk edge
        repeat (10) @(posedge proc_clk);
        #(period_ns * 0.3);
        proc_rst_n = 1'b1;
        repeat (10) hclk_drive_point();
        hresetn = 1'b1;
        bench_started = 1'b1;

        ahb_read(REG_ID, id);
        if (id[7:0] != doppler_bins[7:0])
            fail($sformatf("the design has DOPPLER_BINS %0d, the cases were made for %0d", id[7:0], doppler_bins));
        if (id !== 32'h5347_0000 + doppler_bins)
            fail($sformatf("ID reads %08h", id));

        if ((flags & 2) != 0)
            register_checks();

        for (int a = 0; a < n_actions; a++) begin
            while (accepted < actions[a][63:32])
                hclk_drive_point();
            run_action(a);
            actions_done = a + 1;
        end
        while (!driver_done)
            hclk_drive_point();

        final_checks();
        if ((flags & 1) != 0)
            report_figures();
        if (tiles_failed > 0)
            fail($sformatf("%0d tiles differ from the model", tiles_failed));
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
