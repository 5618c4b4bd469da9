// Testbench run that records the switching activity of every net of the netlist
`timescale 1ns / 1ps

module power_tb;

    seaboard_gmp_tb bench ();

    // The probe is written for each netlist by scripts/power_loads.py
    activity_probe probe (
        .clock (bench.proc_clk)
    );

    // End of the measured stretch
    // A run with dwells stops at its last drain beat, which every tile before it has passed
    // against the model. The bench's closing register checks and quiet stretch would
    // otherwise count as load.
    always @(posedge bench.proc_clk)
        if (bench.n_tiles > 0 && bench.tile_index == bench.n_tiles) begin
            $display("ACTIVITY test=%s: %0d tiles drained at %0.1f ns", bench.test_name, bench.n_tiles, $realtime);
            $finish;
        end

endmodule
