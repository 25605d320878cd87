# Gate-level runs of the own checks (mk/own_checks.mk). The netlists run from X with the cells'
# timing checks and path delays off, so only the models' own delays order the events.

# $(call simulate_netlist,FILE_LIST,TOP,LOG,PLUSARGS)
simulate_netlist = poppy sim --threads 1 --build-threads 1 -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1
