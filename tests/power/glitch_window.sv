// Window of the glitch power runs, and its checks of steady state
`timescale 1ns / 1ps

module activity_probe (
    input clock
);

    // The read of dwell D-1 starts as dwell D's first sample is taken, and it
    // reaches the map banks well inside the 101 cycles that the drain budget
    // leaves, so the back end is full this many cycles after that sample.
    localparam int FILL_CYCLES = 128;
    localparam int DWELL_SAMPLES = 2048;
    localparam real HCLK_PERIOD_NS = 20.0;

    longint unsigned cycle = 0;
    longint unsigned edge_ps = 0;
    longint unsigned period_ps = 0;
    longint unsigned dwell_cycle [0:63];
    int dwells = 0;
    bit failed = 1'b0;

    // Clocks of a timed run
    // The bench drives and samples the ports at fixed points after its own
    // clock edges, as if the block had no clock latency, while the port
    // budgets count from the clock at the port registers. A timed run
    // therefore clocks the block ahead of the bench by that latency
    // (+proc_clk_lead_ps, +hclk_lead_ps), and its window moves as much earlier.
    longint unsigned proc_clk_lead_ps = 0;
    longint unsigned hclk_lead_ps = 0;
    logic proc_clk_early = 1'b0;
    logic hclk_early = 1'b0;

    initial begin
        if ($value$plusargs("proc_clk_lead_ps=%d", proc_clk_lead_ps) && proc_clk_lead_ps > 0)
            force power_tb.bench.dut.proc_clk = proc_clk_early;
        if ($value$plusargs("hclk_lead_ps=%d", hclk_lead_ps) && hclk_lead_ps > 0)
            force power_tb.bench.dut.hclk = hclk_early;
    end

    always @(power_tb.bench.proc_clk)
        proc_clk_early <= #(power_tb.bench.period_ns - real'(proc_clk_lead_ps) / 1000.0) power_tb.bench.proc_clk;

    always @(power_tb.bench.hclk)
        hclk_early <= #(HCLK_PERIOD_NS - real'(hclk_lead_ps) / 1000.0) power_tb.bench.hclk;

    // Cycle count as the bench keeps it, and the period as simulated
    always @(posedge clock) begin
        longint unsigned now_ps;
        now_ps = longint'($realtime * 1000.0 + 0.5);
        if (cycle > 0)
            period_ps = now_ps - edge_ps;
        edge_ps = now_ps;
        cycle++;
    end

    always @(power_tb.bench.accepted)
        while (dwells < 64 && power_tb.bench.accepted > dwells * DWELL_SAMPLES) begin
            dwell_cycle[dwells] = cycle;
            $display("WINDOW dwell %0d: first sample in cycle %0d", dwells, cycle);
            dwells++;
        end

    task automatic fail(input string reason);
        if (!failed)
            $display("WINDOW FAIL in cycle %0d: %s", cycle, reason);
        failed = 1'b1;
        $finish;
    endtask

    // The window ends lead_ps before the edge that follows its last cycle.
    // A timed run counts on for tail_ps, so that the transitions launched
    // late in that cycle are counted too.
    task automatic end_window(input longint unsigned lead_ps, input longint unsigned tail_ps, input bit run_on);
        #((real'(period_ps) - real'(lead_ps) - real'(proc_clk_lead_ps) + real'(tail_ps)) / 1000.0);
        $display("WINDOW end at %0d ps", longint'($realtime * 1000.0 + 0.5));
        if (!run_on)
            $finish;
    endtask

    initial begin : window
        longint unsigned first_cycle;
        longint unsigned cycles;
        longint unsigned lead_ps;
        longint unsigned tail_ps;
        longint unsigned from_ps;
        longint unsigned start_ps;
        bit run_on;
        int dwell;

        if (!$value$plusargs("window_first=%d", first_cycle) || !$value$plusargs("window_cycles=%d", cycles)
            || !$value$plusargs("window_lead_ps=%d", lead_ps) || first_cycle < 2 || cycles < 1)
            fail("+window_first (2 or more), +window_cycles and +window_lead_ps are needed");
        if (!$value$plusargs("window_tail_ps=%d", tail_ps))
            tail_ps = 0;
        run_on = $test$plusargs("window_run_on");

        wait (cycle == first_cycle);
        start_ps = edge_ps - lead_ps - proc_clk_lead_ps;
        if ($value$plusargs("window_from_ps=%d", from_ps) && from_ps != start_ps)
            fail($sformatf("the window starts at %0d ps, not at %0d ps as counted", start_ps, from_ps));
        if (2 * proc_clk_lead_ps > period_ps)
            fail($sformatf("a clock lead of %0d ps is over half a period", proc_clk_lead_ps));
        if (lead_ps == 0 || 4 * lead_ps > period_ps)
            fail($sformatf("a lead of %0d ps does not place the start in the last quarter before the edge", lead_ps));
        dwell = dwells - 1;
        if (dwell < 1)
            fail("the window starts in the first dwell, while the back end is idle");
        if (cycle < dwell_cycle[dwell] + FILL_CYCLES)
            fail($sformatf("the window starts %0d cycles after dwell %0d's first sample, before the back end is full",
                           cycle - dwell_cycle[dwell], dwell));
        $display("WINDOW start at %0d ps, %0d cycles after dwell %0d's first sample, period %0d ps", start_ps,
                 cycle - dwell_cycle[dwell], dwell, period_ps);

        // A sample taken in every cycle, no drain beat, no reset and no host transfer
        for (longint unsigned c = 0; c < cycles; c++) begin
            if (c > 0)
                @(posedge clock);
            if (c == cycles - 1)
                fork
                    end_window(lead_ps, tail_ps, run_on);
                join_none
            #(power_tb.bench.period_ns * 0.8);
            if (power_tb.bench.proc_rst_n !== 1'b1)
                fail("proc_rst_n is low");
            if (power_tb.bench.pc_valid !== 1'b1 || power_tb.bench.pc_ready !== 1'b1)
                fail($sformatf("no sample taken (pc_valid %b, pc_ready %b)", power_tb.bench.pc_valid,
                               power_tb.bench.pc_ready));
            if (power_tb.bench.md_valid !== 1'b0)
                fail($sformatf("md_valid is %b, so a tile ends", power_tb.bench.md_valid));
            if (power_tb.bench.ahb_hsel !== 1'b0 && power_tb.bench.ahb_htrans[1] !== 1'b0)
                fail("a host transfer");
            if (dwells - 1 != dwell)
                fail($sformatf("dwell %0d begins", dwells - 1));
        end
        $display("WINDOW PASS: cycles %0d to %0d in dwell %0d, a sample in each, no drain beat and no host transfer",
                 first_cycle, first_cycle + cycles - 1, dwell);

        // A run that goes on stops once the bench has checked the first tile,
        // which holds the map updates made in the window
        if (run_on) begin
            wait (power_tb.bench.tile_index >= 1);
            #(power_tb.bench.period_ns);
            $display("WINDOW tile 0 drained in cycle %0d", cycle);
            $finish;
        end
    end

endmodule
