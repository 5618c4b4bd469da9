# Simulator command of the project's own checks, included by tests/*/*.mk

# $(call SIMULATE,TOP,ARGUMENTS) compiles and runs TOP in four states and exits
# with 1 on $error or a failed assertion. Netlists add SIMULATE_NETLIST, which
# drops the cells' timing paths and checks so that they run with zero delay.
SIMULATE = poppy sim --threads 2 --build-threads 2 --seed 1 --top $(1) $(2)
SIMULATE_NETLIST = -nospecify
