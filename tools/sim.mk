# Simulator of the check benches: poppy compiles and runs in one call, in four states, and exits 1 on $error.
# checks.mk includes this file.

SIM_SEED ?= 1

# $(call sim_run,FILE_LIST,TOP,OPTIONS)
sim_run = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) $(3)
sim_parameter = -G$(1)=$(2)
sim_define = -D$(1)
sim_include = -I$(1)
sim_threads = --threads $(1)

# Registers of every instance of MODULE start from values that SEED draws, in two states:
# $(call sim_random_start,SEED,MODULE)
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Netlists run untimed, with the kit's cell models.
SIM_NETLIST_OPTIONS = -nospecify -DFUNCTIONAL
