# poppy's options for the own sign-off checks (flow/checks.mk), beside
# SIM_CMD of tools.mk

# Top module, seed and a define of a run
sim_top = --top $(1)
sim_seed = --seed $(1)
sim_define = -D$(1)=$(2)

# A netlist runs with the kit's cell models, from X, with no delays or
# timing checks: their zero-limit checks would fire on every edge.
SIM_NETLIST_OPTIONS := -nospecify

# Registers of a module start at 0, as the RTL's workload trace has them
sim_zero_start = --two-state=0 --two-state-module $(1)
