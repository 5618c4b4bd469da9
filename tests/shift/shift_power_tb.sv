// Shift run that records the switching activity of every net of the netlist
`timescale 1ns / 1ps

module shift_power_tb;

    shift_tb bench ();

    // The probe is written for each netlist by tests/shift/shift_power.py. Its
    // clock runs only in the measured stretch, so the fill is not counted.
    activity_probe probe (
        .clock (bench.shift_clk & bench.measuring)
    );

endmodule
