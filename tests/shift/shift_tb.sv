// Random data shifted through all eight scan chains, the activity of shift-mode power
`timescale 1ns / 1ps

module shift_tb;

    localparam int CHAINS = 8;

    // Ports
    // Both clock pins take the one shift clock, as on the tester. The resets
    // stay released, and test mode takes the reset synchronizers out of the path.
    logic         shift_clk = 1'b0;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;
    wire          pc_ready;
    wire          md_valid;
    wire  [127:0] md_data;
    wire          md_last;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          dwell_irq;

    seaboard_gmp dut (
        .proc_clk       (shift_clk),
        .proc_rst_n     (1'b1),
        .pc_valid       (1'b0),
        .pc_ready       (pc_ready),
        .pc_data        (48'd0),
        .pc_pulse_start (1'b0),
        .pc_dwell_start (1'b0),
        .md_valid       (md_valid),
        .md_ready       (1'b1),
        .md_data        (md_data),
        .md_last        (md_last),
        .hclk           (shift_clk),
        .hresetn        (1'b1),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'd0),
        .ahb_htrans     (2'b00),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .dwell_irq      (dwell_irq),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Shift clock
    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 40.0;
        forever #(period_ns / 2.0) shift_clk = ~shift_clk;
    end

    // Run length
    // The fill must be longer than the longest chain, so that every flop
    // holds random data when the measured stretch begins.
    int fill_cycles;
    int measured_cycles;
    int unsigned seed;

    // One xorshift stream per chain
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    int in_toggles [CHAINS];
    int out_toggles [CHAINS];
    logic [7:0] last_in;
    logic [7:0] last_out;
    bit measuring = 1'b0;
    realtime start_ns;
    bit failed = 1'b0;

    initial begin
        if (!$value$plusargs("fill_cycles=%d", fill_cycles))
            fill_cycles = 1200;
        if (!$value$plusargs("measured_cycles=%d", measured_cycles))
            measured_cycles = 1200;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 * (seed + 1) ^ (32'h85EB_CA6B * (chain + 1));
            in_toggles[chain] = 0;
            out_toggles[chain] = 0;
        end

        // Fill, then the measured stretch
        // Inputs change at the falling edge, half a period from the rising
        // edge on which every flop shifts.
        for (int n = 0; n < fill_cycles + measured_cycles; n++) begin
            @(negedge shift_clk);
            if (n == fill_cycles) begin
                start_ns = $realtime;
                measuring = 1'b1;
                last_in = scan_in;
                last_out = scan_out;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = xorshift(state[chain]);
                scan_in[chain] = state[chain][0];
            end
            if (n >= fill_cycles) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    in_toggles[chain] += (scan_in[chain] != last_in[chain]);
                    out_toggles[chain] += (scan_out[chain] !== last_out[chain]);
                end
                last_in = scan_in;
                last_out = scan_out;
            end
        end
        @(negedge shift_clk);
        measuring = 1'b0;
        $display("shift: %0d cycles measured from %0.1f to %0.1f ns", measured_cycles, start_ns, $realtime);

        // Outputs
        // Random data leaves each chain with about one toggle in two cycles.
        // A chain that is cut, stuck or not shifting falls outside the band.
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic real rate = real'(out_toggles[chain]) / measured_cycles;
            $display("chain %0d: scan_in %0d and scan_out %0d toggles in %0d cycles", chain,
                     in_toggles[chain], out_toggles[chain], measured_cycles);
            if (rate < 0.4 || rate > 0.6) begin
                $display("BENCH FAIL chain %0d: scan_out toggles on %0.1f%% of the cycles", chain, 100.0 * rate);
                failed = 1'b1;
            end
        end
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
