# Simulator command lines (Poppy) of the checks in scripts/checks.mk; $(1) is the bench's module.
# The runners add '-f FILES' with the sources, defines and plusargs.

SIM_THREADS ?= $(THREADS)

# Netlists with the kit's cell models, timing blocks off
sim_gate = poppy sim -nospecify --threads $(SIM_THREADS) --top $(1)

# RTL in four states, registers from X
sim_four_state = poppy sim --threads $(SIM_THREADS) --top $(1)
