# Simulator commands of the power measurements (mk/power.mk). Each netlist run writes SAIF for the
# tile's scope. The simulator treats the cell models as cells and writes only the tile's own nets,
# not the cells' pins, so scripts/power_report.tcl gives each net's counts to the pins on it. Models
# without their cell markers and specify blocks do give every pin, but ran over ten times slower.

POWER_SIM_THREADS ?= 1

# $(call power_rtl_trace,FILE_LIST,LOG,PLUSARGS)
power_rtl_trace = poppy sim --threads 1 --build-threads $(POWER_SIM_THREADS) -f $(1) --top jsa_tb --top jsa_tile_trace \
  --seed 1 $(3) > $(2) 2>&1

# $(call power_netlist_run,FILE_LIST,TOP,LOG,SAIF,SCOPE,PLUSARGS)
power_netlist_run = poppy sim --threads 1 --build-threads $(POWER_SIM_THREADS) -nospecify -f $(1) --top $(2) --seed 1 \
  --activity $(4) --activity-scope $(5) $(6) > $(3) 2>&1
