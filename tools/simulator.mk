# Simulator command of the project's own checks, included by tests/*/*.mk

# $(call SIMULATE,TOP,ARGUMENTS) compiles and runs TOP in four states and exits
# with 1 on $error or a failed assertion. Netlists add SIMULATE_NETLIST, which
# drops the cells' timing paths and checks so that they run with zero delay.
SIMULATE = poppy sim --threads 2 --build-threads 2 --seed 1 --top $(1) $(2)
SIMULATE_NETLIST = -nospecify

# $(SIMULATE_MODEL) compiles a testbench and netlist into a two-state model,
# taking Verilator's options, for runs too long for the four-state simulator.
# The caller adds the top, the build folder (-Mdir) and the sources.
SIMULATE_MODEL = poppy verilate --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# Timed runs of a routed netlist, for glitch power (make glitch-power). The
# caller fills in the fields in braces. SIMULATE_ACTIVITY writes the activity
# of every transition in the instance {scope} from {from_ps} on. SIMULATE_TIMED
# takes the maximum values of an SDF file there, with the simulator's default
# pulse handling: every cell arc and wire delay is inertial, so a pulse shorter
# than it is removed. Timing checks are off, because the two-flop crossings
# break them by design. The wires from the output buffers to the ports keep no
# delay, because with -sdf_port_wires a run with --activity took over 15
# minutes for 3,000 cycles, against 2 minutes without.
SIMULATE_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {from_ps}
SIMULATE_TIMED = -notimingchecks -sdf max:{scope}={sdf}
# Line that a timed run's log must hold: every cell, arc and macro of the SDF
# file found and annotated, and no wire left unresolved
SIMULATE_TIMED_ANNOTATED = ^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\);.* parse errors 0;.* macro shells: ([0-9]+)/\3 matched
