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
