# Bench builds and runs: make -f tools/sim.mk -j 3 sim-all
# A run is TEST.SEED. It passes when its log ends in BENCH PASS with no failure in it, and leaves a .pass stamp.
# The simulator runs on one thread, so that parallel runs share the cores.

SIM_DIR ?= build/bench
CLK_PERIOD_NS ?= 0.943
SIM_JOBS ?= 3

SOURCES := rtl/jsa_pkg.sv $(filter-out rtl/jsa_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
           $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/models/*.v))

TOP_RUNS := workload.1 random.1 edge.1 large.1 backpressure.1 registers.1 resets.1 resets.2 crossing.1 packet_reset.1
TILE_RUNS := workload.1 windows.2 pairs.1 read.1 reset.3

run_args = +test=$(basename $(1)) +seed=$(patsubst .%,%,$(suffix $(1))) +period_ns=$(CLK_PERIOD_NS)

# $(1) log, $(2) label
define check_run
grep -qx 'BENCH PASS' $(1) && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1) \
  && echo "PASS $(2) $$(cat $(1).time)" || (echo "FAIL $(2), see $(1)"; exit 1)
endef

.SECONDEXPANSION:
.PHONY: sim-all sim-verilator sim-poppy sim-clean
sim-all: sim-verilator sim-poppy

sim-verilator: $(TOP_RUNS:%=$(SIM_DIR)/verilator/jsa_tb/%.pass) $(TILE_RUNS:%=$(SIM_DIR)/verilator/jsa_tile_tb/%.pass)

sim-poppy: $(TOP_RUNS:%=$(SIM_DIR)/poppy/jsa_tb/%.pass) $(TILE_RUNS:%=$(SIM_DIR)/poppy/jsa_tile_tb/%.pass)

sim-clean:
	rm -rf $(SIM_DIR)/verilator $(SIM_DIR)/poppy

# VERILATOR
$(SIM_DIR)/verilator/%/sim: $(SOURCES) tb/%.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) --top-module $* \
	  -Mdir $(@D)/obj -o ../sim $(SOURCES) tb/$*.sv > $(@D)/build.log 2>&1

$(SIM_DIR)/verilator/jsa_tb/%.pass: $(SIM_DIR)/verilator/jsa_tb/sim tests/cases
	@/usr/bin/time -f '%e s' -o $(@:.pass=.log).time $< $(call run_args,$*) > $(@:.pass=.log) 2>&1 || true
	@$(call check_run,$(@:.pass=.log),verilator jsa_tb $*)
	@touch $@

$(SIM_DIR)/verilator/jsa_tile_tb/%.pass: $(SIM_DIR)/verilator/jsa_tile_tb/sim tests/cases
	@/usr/bin/time -f '%e s' -o $(@:.pass=.log).time $< $(call run_args,$*) > $(@:.pass=.log) 2>&1 || true
	@$(call check_run,$(@:.pass=.log),verilator jsa_tile_tb $*)
	@touch $@

# SIMULATOR
$(SIM_DIR)/poppy/%.f: $(SOURCES) tb/%.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(SOURCES) tb/$*.sv > $@

$(SIM_DIR)/poppy/%.pass: $(SIM_DIR)/poppy/$$(*D).f tests/cases
	@mkdir -p $(@D)
	@/usr/bin/time -f '%e s' -o $(@:.pass=.log).time poppy sim --threads 1 --build-threads 1 -f $< --top $(*D) --seed $(patsubst .%,%,$(suffix $*)) \
	  $(call run_args,$(*F)) > $(@:.pass=.log) 2>&1 || true
	@$(call check_run,$(@:.pass=.log),poppy $(*D) $(*F))
	@touch $@
