Glitch power of releases 1.3 and 1.4 at full load
==================================================

Every power figure so far comes from a zero-delay run of the routed netlist, sampled once in each
half period, so the glitches of the multipliers, the divider and the adders never reach the
analysis. Release 1.4 has to show its saving in a timed run as well. We therefore set up a
measurement that runs one fixed window of the full-load workload twice on each routed layout, once
with the slow corner's delays and once with zero delay, and counts every transition that the
simulator makes in both. ``make glitch-power`` measures releases 1.3 and 1.4 in one run, and ``make
signoff`` runs it with its planted cases. Release 1.3's figures came first, with release 2.0's
layout standing in as the second layout until release 1.4 existed.

How the figures are made
------------------------

The window is cycles 4,352 to 6,143 of the bench's ``workload`` run, 1,792 proc_clk cycles. It is
the same cycle range on every layout. The cycles follow from how the bench lays out the run. Dwells
arrive back to back, 2,048 samples each, and on release 1.3 their first samples are taken in cycles
105, 2,153 and 4,201. The read of a dwell starts as the next dwell's first sample is taken, and the
specification (section "Microarchitecture and latency") leaves 101 cycles from the read to the
first drain beat. So the FFTs, the divider, the scatter and the map banks all work on dwell 1 from
well before cycle 4,352 on. Tile 0 holds dwells 0 to 2 and drains only after dwell 2's read, which
is why dwell 3's first sample waits until cycle 6,821. The window therefore starts 151 cycles after dwell 2's first sample and ends 105 cycles
before its last.

The probe ``tests/power/glitch_window.sv`` checks this again in every run. It fails the run unless
the window starts at least 128 cycles after the first sample of a dwell other than the first, a
sample is taken in every window cycle, md_valid stays low, proc_rst_n stays high, no host transfer
takes place and no dwell begins. In time, the window runs from 10 ps before the rising edge of
cycle 4,352 to 10 ps before the edge after cycle 6,143 (37,840.635 to 53,423.867 ns). The timed run
counts for 3 ns more, so that the transitions that its last cycle launches are all counted. That
covers the hclk tree (under 2 ns) and the proc_clk paths that settle after the next edge (under 1
ns at the slow corner). Without that tail, 33 hclk tree nets lost their last edge, because an hclk
edge falls 0.57 ns before the window's end. The tail adds about 0.02% to the timed transitions.

Each layout goes through these steps:

1. The place-and-route tool extracts the parasitics with the kit's rules at the slow corner,
   scales the wire capacitance by 1.12 as the power-loads check does, and writes the SDF file from
   the slow Liberty of the cells and the SRAMs. The SDF holds the library delays without the 5%
   derates of the constraints (``rebuffer4002`` falls in 0.353 ns, the table value is 0.35 ns).
2. A zero-delay run finds the window's start in time and checks its steady state.
3. Three runs follow side by side. A zero-delay run and a timed run write the activity of every
   transition in the window. A second timed run goes on until tile 0 has drained, which the bench
   checks beat by beat against the model. Tile 0 holds the map updates of the window, so this shows
   that the timed netlist computes what the zero-delay one does. Both timed runs clock the block
   ahead of the bench by its port registers' latency (below).
4. The activity of every net must fit the layout's netlist, and no net may switch less often in the
   timed run than with zero delay.
5. The place-and-route tool reads the DEF, the same parasitics and each activity, with every cell
   pin taking its net's, and reports power as the power-loads check does, in total and by
   instance. The instances are given to units as in the record "Unit placement against the
   floorplan": by name, else through the named cells that their fanout or fanin reaches.

The timed runs are four-state runs of the netlist with the kit's cell models and the SRAM models
built as functional. The simulator applies the SRAMs' clock-to-output arcs from the SDF at the macro
pins (512 arcs), so read data arrive 6.3 to 6.7 ns after the macro clock, as in the Liberty. All
46,527 cells and 172,420 cell arcs of release 1.3's SDF are annotated. Of the 125,541 wire delays,
125,367 are applied. The other 174 end at the block's output ports and keep no delay. The simulator
applies 172 of them only under its option for port wires, which slowed a run with activity more
than sevenfold, so we leave it off. These wires are a few picoseconds long. Timing checks are off,
because the two-flop crossings break them by design.

Pulse handling is the simulator's default, and it is the same for every layout. Every cell arc and
every wire delay is inertial, so a pulse shorter than the delay is removed. We confirmed this on two
gates: a 50 ps pulse into a 100 ps XOR arc and a 150 ps pulse into a 200 ps wire were both removed,
and a pulse limit of 0 in the SDF file let the first one through. The SDF files set no such limit.
The activity counts each change between 0 and 1. A change through an unknown state is not counted,
and in the window no net of either run is unknown for part of the time. 917 nets, most of them the
tile drain's data registers and the md_data outputs, stay unknown all through it, because nothing
has been drained yet, and count no transition in either run.

Results
-------

.. code-block:: text

   1.3: build/eco13/6_final.v, proc_clk 8.695 ns
     WINDOW start at 37840635 ps, 151 cycles after dwell 2's first sample, period 8696 ps
     WINDOW PASS: cycles 4352 to 6143 in dwell 2, a sample in each, no drain beat and no host transfer
     WINDOW tile 0 drained in cycle 8861
     transitions: 24,834,694 with zero delay, 36,234,859 timed (+45.9%); nets unknown for part of the window: 0 with zero delay, 0 timed
     run           total mW  cells mW  macros mW  annotated
     zero-delay       80.85     49.65      31.21    100.0%
     timed            89.65     58.35      31.31    100.0%
     glitch share of cell power: 14.9% (8.70 of 58.35 mW)

.. list-table::
   :header-rows: 1

   * - Window of 1,792 cycles, slow corner
     - Zero delay
     - Timed
   * - Standard cells
     - 49.65 mW
     - 58.35 mW
   * - SRAMs
     - 31.21 mW
     - 31.31 mW
   * - Total
     - 80.85 mW
     - 89.65 mW
   * - Transitions
     - 24.83 million
     - 36.23 million

Glitches add 8.70 mW to the standard cells, 14.9% of their timed power. The window's zero-delay
figure is above the 40.16 mW of the whole workload run in the record "Power at three loads at the
slow corner", because that run also holds the set-up, the first dwell with the back end idle and the
drains. The SRAMs move by 0.1 mW, through glitches at their input pins.

By unit, largest timed power first. The glitch share is the timed power less the zero-delay power,
over the timed power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Zero delay (mW)
     - Timed (mW)
     - Glitch share
   * - clock tree
     - 15.848
     - 15.863
     - 0.1%
   * - scatter
     - 6.052
     - 8.994
     - 32.7%
   * - divider
     - 4.306
     - 5.233
     - 17.7%
   * - derotate
     - 3.074
     - 4.391
     - 30.0%
   * - fft_sigma
     - 2.532
     - 3.274
     - 22.7%
   * - monopulse
     - 2.073
     - 3.233
     - 35.9%
   * - fft_delta
     - 2.475
     - 3.177
     - 22.1%
   * - dwell_buffer
     - 1.650
     - 1.731
     - 4.7%
   * - map banks 0 to 3
     - 4.942
     - 5.322
     - 7.1%
   * - shared
     - 1.035
     - 1.052
     - 1.6%
   * - clutter_lock
     - 0.545
     - 0.727
     - 25.1%
   * - angle
     - 0.588
     - 0.714
     - 17.7%
   * - dwell banks 0 to 3
     - 2.349
     - 2.455
     - 4.3%
   * - intake
     - 0.641
     - 0.644
     - 0.4%
   * - nco
     - 0.627
     - 0.628
     - 0.1%
   * - cdc
     - 0.458
     - 0.458
     - 0.0%
   * - tile_drain
     - 0.397
     - 0.398
     - 0.0%
   * - regs, scan, resets and configuration sets
     - 0.053
     - 0.053
     - 0.0%

The arithmetic carries the glitches: the scatter's multipliers and adders, the derotation's complex
multiply, the monopulse products, the FFT butterflies and the divider. The clock tree, the drain,
the crossings and the registers have next to none.

The per-net check found four nets that switch less often in the timed run:

.. code-block:: text

   INFO 1.3: 4 nets switch less in the timed run, each in pulses of 1739 ps with zero delay, from a
   clock edge to the bench's input drive point: _05488_ (14 to 0), _06132_ (14 to 0), net3939 (14 to
   0), net4002 (14 to 0)
   PASS 1.3: no net switches less often in the timed run than with zero delay, but for the 4 above

Three of them belong to the intake's long-pulse check, and the fourth enables the clock gates of
the intake's capture register. Each meets a flop output and a bench input. With zero delay the flop
switches at the edge and the input 1.739 ns later, a fifth of a period, so the gate pulses once at
each of the window's seven pulse starts. In the timed run the flop's output arrives after the
input, and no pulse forms. The check therefore excuses a net only when every one of its zero-delay
pulses lasts exactly that drive offset. Every other net has to switch at least as often when
timed.

Run time and window length
--------------------------

``make glitch-power`` on release 1.3 alone took 4 min 31 s and 386 s of processor time, and no
process used more than 0.7 GB. The steps took 5 s for the delays, 2 s to find the window, 20 s for
the zero-delay run, 233 s for the timed run, 67 s for the timed run to tile 0's drain and 25 s for
the power analysis. The simulator keeps each run on one thread, so a layout uses at most three at a
time. Writing the activity slows a timed run several times over, from the start of the run and not
only inside the window. A run to cycle 3,000 took 20 s without it and 110 s with it, compiling
included.

The window length is set by the steady state and not by the run time. Most of the timed run is
spent reaching cycle 4,352, and 1,792 cycles are nearly all of the stretch in which the back end is
full and no tile ends. Two layouts in one run took 5 to 6.5 minutes, depending on the load of the
machine.

Release 2.0 beside release 1.3
------------------------------

Release 2.0's layout is timed for 7.692 ns and runs at that period here, so this comparison only
tries the method out. Its dwell 2 begins in cycle 4,214, and the window still passes its checks:

.. code-block:: text

   2.0: WINDOW start at 33471728 ps, 138 cycles after dwell 2's first sample, period 7691 ps
   2.0: transitions: 25,473,616 with zero delay, 35,856,553 timed (+40.8%); nets unknown for part of the window: 0 with zero delay, 0 timed
   2.0: glitch share of cell power: 13.4% (8.93 of 66.81 mW)
   PASS timed cell power of 1.3 below 2.0's: 58.35 against 66.81 mW, saving 8.46 mW (12.7%)
   PASS zero-delay cell power of 1.3 below 2.0's: 49.65 against 57.88 mW, saving 8.23 mW (14.2%)
   INFO timed SRAM power of 1.3: 31.31 against 35.38 mW
   GLITCH PASS

Planted cases
-------------

``make glitch-power-bad`` reuses the activity of the last run and must see each check fail for its
own reason. With release 2.0 and release 1.3 it took 1.5 to 2 minutes:

.. code-block:: text

   swapped: the check failed as expected:
   FAIL 2.0: the zero-delay activity lacks 4,288 of the netlist's 49,321 nets (such as ...) and names
   3,199 others (such as _01576_, _01582_, _01711_)
   reversed: the check failed as expected:
   FAIL timed cell power of 2.0 below 1.3's: 66.81 against 58.35 mW, saving -8.46 mW (-14.5%)
   FAIL zero-delay cell power of 2.0 below 1.3's: 57.88 against 49.65 mW, saving -8.23 mW (-16.6%)
   runs: the check failed as expected:
   FAIL 2.0: 21,225 nets switch less often in the timed run than with zero delay; see ...
   start: the check failed as expected:
   GLITCH FAIL: 2.0, window run: WINDOW FAIL in cycle 200: the window starts in the first dwell,
   while the back end is idle

With the two releases' activity swapped, the check fails because the activity of one netlist does
not fit the other, whose nets have other names. Release 1.4 is synthesized afresh, so the same will
hold there. The reversed order shows the comparison itself failing. We also gave a timed run release
2.0's SDF file on release 1.3's netlist once, outside the make targets. Only 17,651 of its 47,741 cells were found
with the right cell type, and the check of the annotation failed on that log, while it passes on
the log of the run above.

Clock lead of the timed runs
----------------------------

The first run of both releases (run ``glitch-1.4a``) stopped on release 1.4's drain run:

.. code-block:: text

   GLITCH FAIL: 1.4, drain run: BENCH FAIL test=workload at 77049.2 ns: tile 0: 139 beats differ
   from the model, first beat 45 expected 00008fc4000000000000000000000000 got 00007cbb000001370000000000000000

The timing checks found no violation in that run. The bench drives the south port 1.739 ns after
its own clock edge and samples at 6.956 ns, as if the block had no clock latency. The port budgets
of the delivered constraints count from the clock at the port registers instead, with an input
delay of at least 0 ns. Release 1.4's tree is deeper than release 1.3's, so its timing model asks
the inputs to hold for up to 2.40 ns after the clock pin (``pc_data[21]``), against 1.76 ns in
release 1.3 (``md_ready``). The inputs whose hold exceeded the drive point were taken a cycle early
and cleanly, which no timing check can see, and the samples lost their alignment.

Each timed run now clocks the block ahead of the bench by the latency of the registers that the
port budgets count from, so that the bench drives and samples as a chip that meets the budgets
does. The delay session reads that latency at the slow corner without derates, as in the SDF file,
and ``glitch_window.sv`` forces each clock pin to a copy of the bench's clock advanced by it. The
window opens and closes as much earlier, so it holds the same cycles of the block as the zero-delay
run, which needs no lead.

.. list-table::
   :header-rows: 1

   * - Release
     - proc_clk lead
     - hclk lead
   * - 1.3
     - 1.855 ns (``u_map_bank3.p4_sum[2]``)
     - 1.847 ns (``u_regs.ahb_hrdata[16]``)
   * - 1.4
     - 2.235 ns (``u_monopulse.cross_q[0]``)
     - 2.169 ns (``u_regs.committed_set[151]``)

Release 1.3's figures moved by less than 0.01 mW and 65 of its 36.2 million timed transitions. Of
the four nets excused above, only ``net4002`` still pulses with zero delay and not when timed.

Release 1.4 beside release 1.3
------------------------------

Run ``glitch-1.4``, ``make glitch-power`` on commit 495e66c with the two layouts of the release run
(the same files as run ``lp1``), passed in 428 s:

.. code-block:: text

   1.4: 6_final.v, proc_clk 8.695 ns
     WINDOW start at 37840635 ps, 151 cycles after dwell 2's first sample, period 8696 ps
     WINDOW PASS: cycles 4352 to 6143 in dwell 2, a sample in each, no drain beat and no host transfer
     WINDOW tile 0 drained in cycle 8861
     timed runs clock the block ahead of the bench by proc_clk 2.235 ns, hclk 2.169 ns
     transitions: 22,707,921 with zero delay, 33,180,315 timed (+46.1%); nets unknown for part of the window: 0 with zero delay, 0 timed
     run           total mW  cells mW  macros mW  annotated
     zero-delay       74.84     43.64      31.19    100.0%
     timed            83.07     51.83      31.24    100.0%
     glitch share of cell power: 15.8% (8.19 of 51.83 mW)

   INFO 1.3: 1 nets switch less in the timed run, each in pulses of 1739 ps with zero delay, from a clock edge to the bench's input drive point: net4002 (14 to 0)
   PASS 1.3: no net switches less often in the timed run than with zero delay, but for the 1 above
   PASS 1.4: no net switches less often in the timed run than with zero delay
   PASS timed cell power of 1.4 below 1.3's: 51.83 against 58.35 mW, saving 6.52 mW (11.2%)
   PASS zero-delay cell power of 1.4 below 1.3's: 43.64 against 49.65 mW, saving 6.00 mW (12.1%)
   INFO timed SRAM power of 1.4: 31.24 against 31.31 mW
   GLITCH PASS

.. list-table::
   :header-rows: 1

   * - Window of 1,792 cycles, slow corner
     - Release 1.3, timed
     - Release 1.4, timed
     - Saving
   * - Standard cells
     - 58.35 mW
     - 51.83 mW
     - 6.52 mW (11.2%)
   * - of which glitches
     - 8.70 mW
     - 8.19 mW
     - 0.51 mW
   * - SRAMs
     - 31.31 mW
     - 31.24 mW
     - 0.07 mW

The timed saving is larger than the zero-delay one (6.52 against 6.00 mW) but smaller in share
(11.2% against 12.1%), because release 1.4 changed the clock tree and left the arithmetic as it
was. Its clock tree drew 10.20 mW against 15.86 mW, and the units with the most glitch power moved by
less than 0.4 mW each: the scatter 8.66 against 8.99 mW, the divider 5.28 against 5.23, the
derotation 4.38 against 4.39. Synthesis at power weight 1 made the monopulse products a little
quieter (3.04 against 3.23 mW).

``make glitch-power-bad`` failed all four planted cases for their own reasons in 58 s: the swapped
activity files do not fit the other netlist (4,043 and 3,554 nets), the reversed order fails both
comparisons, exchanged timed and zero-delay runs leave 20,827 nets switching less when timed, and a
window in the first dwell is refused.

What was not checked
--------------------

- The SRAMs' own timing beyond their clock-to-output arcs, and their power, which rests on the kit's
  Liberty models. The SRAM figures are estimates.
- Transport pulse handling, which would count more glitches. Both releases use the inertial default.
- The typical corner, and the partial and idle loads, which have no glitch target.
- Sign-off's own power figure, which is at the typical corner over the whole run.
- Transitions of the hclk domain that come more than 3 ns after the window's end. The host bus is
  idle in the window, so only the hclk tree and the synchronizers switch there.
- The delays of the 174 wires into the output ports.
- The bench's own port timing. The clock lead puts the bench's drive and sample points where the
  port budgets allow, and no run drives the inputs at the budgets' limits.
