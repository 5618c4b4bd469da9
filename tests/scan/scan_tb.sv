// Scan shift through all eight chains of the placed netlist
`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int LEAD_ZEROS = 32;
    localparam int WALK_ZEROS = 64;
    localparam int RANDOM_BITS = 256;
    localparam int PATTERN_BITS = LEAD_ZEROS + 1 + WALK_ZEROS + RANDOM_BITS;
    localparam real HALF_PERIOD_NS = 20.0;

    // Ports
    // Both clocks come from the one shift clock. The resets stay released,
    // and test mode takes the reset synchronizers out of the path.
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

    always #(HALF_PERIOD_NS) shift_clk = ~shift_clk;

    // Chain lengths, traced from the netlist
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest = 0;

    // Patterns
    // Each chain gets a walking one followed by its own pseudo-random stream,
    // so that a chain that is too long or too short, or crossed with another,
    // shows as a mismatch.
    logic pattern [CHAINS][PATTERN_BITS];
    logic captured [CHAINS][MAX_LENGTH + PATTERN_BITS];

    function automatic void make_patterns();
        logic [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
            for (int i = 0; i < PATTERN_BITS; i++) begin
                if (i < LEAD_ZEROS + 1 + WALK_ZEROS)
                    pattern[chain][i] = (i == LEAD_ZEROS);
                else begin
                    pattern[chain][i] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    endfunction

    // The delay at which a chain's output first matches its whole pattern
    function automatic int measured_length(int chain, int cycles);
        for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++) begin
            bit match = 1'b1;
            for (int i = 0; i < PATTERN_BITS && match; i++)
                match = (captured[chain][delay + i] === (pattern[chain][i] ^ inverted[chain]));
            if (match)
                return delay;
        end
        return -1;
    endfunction

    int errors = 0;
    int cycles;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
                $error("no length for chain %0d", chain);
                $finish;
            end
            if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
                inverted[chain] = 1'b0;
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (longest > MAX_LENGTH) begin
            $error("chain of %0d flops is longer than the bench allows", longest);
            $finish;
        end
        make_patterns();
        cycles = longest + PATTERN_BITS;

        // Shift
        // Inputs change and outputs are sampled at the falling edge, half a
        // period away from the rising edge on which every flop shifts. Bit i
        // goes in at sample i and is taken at the next rising edge, so it
        // leaves a chain of L flops at sample i + L.
        for (int n = 0; n < cycles; n++) begin
            @(negedge shift_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                captured[chain][n] = scan_out[chain];
                scan_in[chain] = (n < PATTERN_BITS) ? pattern[chain][n] : 1'b0;
            end
        end

        // Compare
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int wrong = 0;
            automatic int first_wrong = -1;
            for (int i = 0; i < PATTERN_BITS; i++) begin
                if (captured[chain][i + length[chain]] !== (pattern[chain][i] ^ inverted[chain])) begin
                    if (first_wrong < 0)
                        first_wrong = i;
                    wrong++;
                end
            end
            if (wrong == 0) begin
                $display("chain %0d: %0d flops, walking one and %0d random bits shifted through", chain, length[chain], RANDOM_BITS);
            end else begin
                automatic int delay = measured_length(chain, cycles);
                errors++;
                $error("chain %0d: %0d of %0d bits wrong after %0d flops, first at bit %0d; %s",
                       chain, wrong, PATTERN_BITS, length[chain], first_wrong,
                       delay < 0 ? "the pattern never appears" : $sformatf("the pattern appears after %0d shifts", delay));
            end
        end

        if (errors == 0)
            $display("SCAN PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
        else
            $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
        $finish;
    end

endmodule
