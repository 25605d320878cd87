include tools/own_checks.mk

# INPUTS
# The sign-off command's outputs of both levels by default. Any of them can be pointed elsewhere
# on the command line, for example at the placed netlists while the routed ones do not exist.
OWN_DIR := build/own_checks
OWN_TILE_OUT ?= build/signoff/jsa_tile
OWN_TOP_OUT ?= build/signoff/jsa
OWN_TILE_NETLIST ?= $(OWN_TILE_OUT)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_OUT)/layout/final.v
OWN_TILE_DEF ?= $(OWN_TILE_OUT)/layout/final.def
OWN_TOP_DEF ?= $(OWN_TOP_OUT)/layout/final.def
OWN_TILE_SPEF_SS ?= $(OWN_TILE_OUT)/parasitics/SS.spef
OWN_TILE_SPEF_FF ?= $(OWN_TILE_OUT)/parasitics/FF.spef
OWN_TOP_SPEF_SS ?= $(OWN_TOP_OUT)/parasitics/SS.spef
OWN_TOP_SPEF_FF ?= $(OWN_TOP_OUT)/parasitics/FF.spef
OWN_TILE_CHAINS ?= build/jsa_tile/scan_chains.txt
OWN_TOP_CHAINS ?= build/jsa/scan_chains.txt
OWN_SLICE_SITES ?= build/jsa_tile/slice_sites.txt
OWN_SRAM_CLOCK_SITES ?= build/jsa/sram_clock_sites.txt
OWN_SRAM_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v
OWN_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

OWN_CHECKS := flat_timing clock_tree cell_share slices sram_clock scan_shift four_state

# $(1) log, $(2) the line that only a pass prints
define own_verdict
test -s $(1) && grep -q '$(2)' $(1) && ! grep -qE 'FAILED|FAIL:|FATAL|Error' $(1)
endef

# CELL MODELS
# A run-time copy of the kit's RVT models, renamed for LVT and SLVT. Flops get 20 ps from clock to
# output, so that a flop on a later branch of a zero-delay clock tree never samples its neighbour's
# new value in the same edge.
$(OWN_DIR)/cells/asap7_cells.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	    if [ $$vt = R ]; then cat $$file; else awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$file; fi \
	      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (Q/\1buf #(0.02) (Q/'; \
	  done; \
	done > $@.new
	@test "$$(grep -c '^module SDFHx1_ASAP7_75t_' $@.new)" -eq 3 || { echo "cell models: SDFHx1 not found in all three flavours"; exit 1; }
	@mv $@.new $@

# FLAT TIMING AND CLOCK TREE
# One session for each mode and corner, four at a time at most. Both checks read the same logs, so
# the sessions run again only when the content of an input changes. The inputs are hashed, never
# named as prerequisites, so that no make rule of the flow is started from here.
OWN_FLAT_RUNS := func_SS func_FF shift_SS shift_FF
OWN_FLAT_INPUTS := scripts/flat_read.tcl scripts/flat_timing.tcl constraints/jsa.sdc $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) \
  $(OWN_TILE_SPEF_SS) $(OWN_TILE_SPEF_FF) $(OWN_TOP_SPEF_SS) $(OWN_TOP_SPEF_FF)

$(OWN_DIR)/flat/inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(OWN_FLAT_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OWN_DIR)/flat/%.log: $(OWN_DIR)/flat/inputs
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(OWN_TILE_SPEF_$(word 2,$(subst _, ,$*))) FLAT_TOP_SPEF=$(OWN_TOP_SPEF_$(word 2,$(subst _, ,$*))) \
	  FLAT_REPORTS=$(@D) timeout 3600 sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $@ 2>&1; \
	  echo "exit $$?" >> $@

own-flat: $(OWN_FLAT_RUNS:%=$(OWN_DIR)/flat/%.log)
	@grep -hE '^(flat slack|clock |FLAT|CLOCK)' $^ | grep -v ': u_tile' || true

own-flat_timing: own-flat
	@for run in $(OWN_FLAT_RUNS); do \
	  log=$(OWN_DIR)/flat/$$run.log; \
	  grep -q 'FLAT TIMING PASSED' $$log && grep -qx 'exit [01]' $$log || { echo "flat timing $$run failed, see $$log"; exit 1; }; \
	done

own-clock_tree: own-flat
	@for run in $(OWN_FLAT_RUNS); do \
	  log=$(OWN_DIR)/flat/$$run.log; \
	  grep -q 'CLOCK TREE PASSED' $$log && grep -qx 'exit [01]' $$log || { echo "clock tree $$run failed, see $$log"; exit 1; }; \
	done

# Placement-estimated parasitics of each level, only to try the flat timing before extraction. The
# layouts are read as they stand and never rebuilt from here.
OWN_ESTIMATE = PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 1 scripts/flat_timing_spef.tcl

$(OWN_DIR)/estimated/jsa.spef: scripts/flat_timing_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(TOP_BUILD)/place.def SPEF_OUT=$@ SPEF_LEFS="$(TOP_LEFS)" SPEF_LIBS="$(TILE_VIEWS)/jsa_tile_SS.lib $(SRAM_LIBS)" \
	  $(OWN_ESTIMATE) > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }

$(OWN_DIR)/estimated/jsa_tile.spef: scripts/flat_timing_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(TILE_BUILD)/clock.def SPEF_OUT=$@ $(OWN_ESTIMATE) > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }

# CELL SHARE
own-cell_share:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/cell_share.py $(OWN_TILE_DEF) --level jsa_tile $(OWN_CELL_LEFS:%=--lef %) > $(OWN_DIR)/cell_share.log 2>&1; \
	  tile=$$?; python3 scripts/cell_share.py $(OWN_TOP_DEF) --level jsa $(OWN_CELL_LEFS:%=--lef %) >> $(OWN_DIR)/cell_share.log 2>&1; \
	  top=$$?; grep -E '^jsa' $(OWN_DIR)/cell_share.log; grep FAILED $(OWN_DIR)/cell_share.log; test $$tile -eq 0 -a $$top -eq 0

# SLICES
own-slices:
	@mkdir -p $(OWN_DIR)
	@$(CHECK_ENV) CHECK_DEF=$(OWN_TILE_DEF) CHECK_SITES=$(OWN_SLICE_SITES) openroad -exit -no_init -threads 1 \
	  scripts/check_slices.tcl > $(OWN_DIR)/slices.log 2>&1; status=$$?; \
	  grep -E '^(sliced|FAIL|SLICE)|ERROR' $(OWN_DIR)/slices.log | head -25; \
	  test $$status -eq 0 && grep -q 'SLICE CHECK PASSED' $(OWN_DIR)/slices.log

# SRAM CLOCK
# The ECO puts each SRAM's clock buffer at the driver of its leaf net, and legalization may move
# it up to 10 um from there.
own-sram_clock:
	@mkdir -p $(OWN_DIR)
	@$(CHECK_ENV) CHECK_DEF=$(OWN_TOP_DEF) CHECK_SITES=$(OWN_SRAM_CLOCK_SITES) CHECK_LEFS="$(TOP_LEFS)" \
	  CHECK_LIMIT=10 CHECK_NOUN="SRAM clock buffers" CHECK_TITLE="SRAM CLOCK" openroad -exit -no_init -threads 1 \
	  scripts/check_slices.tcl > $(OWN_DIR)/sram_clock.log 2>&1; status=$$?; \
	  grep -E '^(SRAM|FAIL)|ERROR' $(OWN_DIR)/sram_clock.log | head -25; \
	  test $$status -eq 0 && grep -q 'SRAM CLOCK CHECK PASSED' $(OWN_DIR)/sram_clock.log

# SCAN SHIFT
OWN_SCAN := $(OWN_DIR)/scan

$(OWN_SCAN)/tile_lengths.txt $(OWN_SCAN)/top_lengths.txt &: scripts/scan_shift_lengths.py FORCE
	@mkdir -p $(OWN_SCAN)
	@python3 scripts/scan_shift_lengths.py $(OWN_TILE_CHAINS) > $(OWN_SCAN)/tile_lengths.txt
	@python3 scripts/scan_shift_lengths.py $(OWN_TILE_CHAINS) --top $(OWN_TOP_CHAINS) > $(OWN_SCAN)/top_lengths.txt

# $(1) level, $(2) bench file, $(3) bench module, $(4) pass line, $(5) plusargs
define own_simulation
	@mkdir -p $(@D)
	@for file in $(OWN_TILE_NETLIST) $(if $(filter top,$(1)),$(OWN_TOP_NETLIST)); do \
	  test -f $$file || { echo "$$file not found" | tee $@; exit 1; }; \
	done
	@printf '%s\n' $(OWN_DIR)/cells/asap7_cells.v $(if $(filter top,$(1)),$(OWN_SRAM_MODELS)) $(OWN_TILE_NETLIST) \
	  $(if $(filter top,$(1)),$(OWN_TOP_NETLIST)) $(2) > $(@:.log=.f)
	@$(call simulate_netlist,$(@:.log=.f),$(3),$@,$(5)); echo "exit $$?" >> $@
	@grep -E '^chain|checked|PASS|FAIL|unknown' $@ | tail -22
	@$(call own_verdict,$@,$(4)) && grep -qx 'exit 0' $@
endef

$(OWN_SCAN)/tile.log: $(OWN_DIR)/cells/asap7_cells.v $(OWN_SCAN)/tile_lengths.txt tb/scan_shift_tb.sv FORCE
	$(call own_simulation,tile,tb/scan_shift_tb.sv,scan_shift_tile_tb,SCAN SHIFT PASS,+lengths=$(OWN_SCAN)/tile_lengths.txt)

$(OWN_SCAN)/top.log: $(OWN_DIR)/cells/asap7_cells.v $(OWN_SCAN)/top_lengths.txt tb/scan_shift_tb.sv FORCE
	$(call own_simulation,top,tb/scan_shift_tb.sv,scan_shift_top_tb,SCAN SHIFT PASS,+lengths=$(OWN_SCAN)/top_lengths.txt)

own-scan_shift: $(OWN_SCAN)/tile.log $(OWN_SCAN)/top.log

# FOUR STATE
OWN_FOUR := $(OWN_DIR)/four_state

$(OWN_FOUR)/tile.log: $(OWN_DIR)/cells/asap7_cells.v tb/four_state_tb.sv FORCE
	$(call own_simulation,tile,tb/four_state_tb.sv,four_state_tile_tb,FOUR STATE PASS,)

$(OWN_FOUR)/top.log: $(OWN_DIR)/cells/asap7_cells.v tb/four_state_tb.sv FORCE
	$(call own_simulation,top,tb/four_state_tb.sv,four_state_top_tb,FOUR STATE PASS,)

own-four_state: $(OWN_FOUR)/tile.log $(OWN_FOUR)/top.log

.PHONY: own-flat $(OWN_CHECKS:%=own-%)

# CLOCK TRACE
# Not a check: the latest flop's clock path, every tile pin and each trunk group of the routed top,
# with the tiles as their timing view, and the path's wires from the DEF and parasitics. The
# buffers that global route added are traced from the clock stage's DEF.
OWN_TRACE := $(OWN_DIR)/trace

# $(1) corner
define own_trace_corner
	@SIGNOFF_MODE=func FLAT_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TILE_LIB=$(TILE_VIEWS)/jsa_tile_$(1).lib \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF_$(1)) TRACE_GROUPS="$(TRACE_GROUPS)" \
	  FLAT_REPORTS=$(OWN_TRACE) TRACE_REPORTS=$(OWN_TRACE) sta -no_init -exit -threads 1 scripts/clock_trace.tcl \
	  > $(OWN_TRACE)/func_$(1).log 2>&1 || { tail -3 $(OWN_TRACE)/func_$(1).log; exit 1; }
endef

own-trace:
	@mkdir -p $(OWN_TRACE)
	$(call own_trace_corner,SS)
	$(call own_trace_corner,FF)
	@grep -h '^trace' $(OWN_TRACE)/func_SS.log $(OWN_TRACE)/func_FF.log | grep -v 'clk pin'
	@python3 scripts/clock_wires.py $(OWN_TRACE)/latest_top_func_SS.rpt $(OWN_TOP_DEF) $(OWN_TOP_SPEF_SS) > $(OWN_TRACE)/latest_top_wires.md
	@python3 scripts/clock_wires.py $(OWN_TRACE)/latest_pin_func_SS.rpt $(OWN_TOP_DEF) $(OWN_TOP_SPEF_SS) > $(OWN_TRACE)/latest_pin_wires.md

own-new-buffers:
	@mkdir -p $(OWN_TRACE)
	$(call layout,scripts/new_buffers.tcl,$(TOP_BUILD),$(OWN_TRACE)/new_buffers.log,BUFFERS_BEFORE=$(TOP_BUILD)/clock.def BUFFERS_AFTER=$(TOP_BUILD)/groute.odb)
	@grep -A12 '^new buffers' $(OWN_TRACE)/new_buffers.log

.PHONY: own-trace own-new-buffers

# REPAIR BUFFERS
# Not a check: the cells on each scan input's walk back to its chain predecessor, the other repair
# and clock buffers by class, and the top's own cells by class, kind of power and flavour. A cell
# belongs to the first stage whose DEF holds it, and to the ECO when only the final DEF does. Any
# stage DEF, netlist or power table can be given on the command line, and OWN_PADDING_POWER= leaves
# the power out.
OWN_PADDING := $(OWN_DIR)/padding
OWN_PADDING_BUILD ?= $(TOP_BUILD)
OWN_PADDING_DEF ?= $(OWN_PADDING_BUILD)/final.def
OWN_PADDING_SYNTH ?= $(OWN_PADDING_BUILD)/synth.v
OWN_PADDING_CHAINS ?= $(OWN_PADDING_BUILD)/scan_chains.txt
OWN_PADDING_STAGES ?= floorplan=$(OWN_PADDING_BUILD)/floorplan.def placement=$(OWN_PADDING_BUILD)/place.def \
  clock=$(OWN_PADDING_BUILD)/clock.def route=$(OWN_PADDING_BUILD)/routed.def
OWN_PADDING_POWER ?= $(OWN_TOP_OUT)/power/instances.tsv
OWN_PADDING_LEFS ?= $(TOP_LEFS)

own-padding:
	@mkdir -p $(OWN_PADDING)
	@for file in $(OWN_PADDING_DEF) $(OWN_PADDING_SYNTH) $(OWN_PADDING_CHAINS) $(OWN_PADDING_POWER) $(OWN_PADDING_LEFS) \
	    $(foreach stage,$(OWN_PADDING_STAGES),$(lastword $(subst =, ,$(stage)))); do \
	  test -f $$file || { echo "SCAN PADDING FAILED: $$file not found"; exit 1; }; \
	done
	@PLATFORM_DIR=$(PLATFORM_DIR) PADDING_DEF=$(OWN_PADDING_DEF) PADDING_LEFS="$(OWN_PADDING_LEFS)" \
	  PADDING_CHAINS=$(OWN_PADDING_CHAINS) PADDING_OUT=$(OWN_PADDING) openroad -exit -no_init -threads 2 \
	  scripts/scan_padding.tcl > $(OWN_PADDING)/walks.log 2>&1; status=$$?; \
	  grep -E '^(scan flops|undecided)|FAILED' $(OWN_PADDING)/walks.log; \
	  test $$status -eq 0 && grep -q 'SCAN PADDING WALKS DONE' $(OWN_PADDING)/walks.log \
	    || { echo "SCAN PADDING FAILED, see $(OWN_PADDING)/walks.log"; exit 1; }
	@python3 scripts/repair_classes.py $(OWN_PADDING) $(if $(OWN_PADDING_POWER),--power $(OWN_PADDING_POWER)) --synth $(OWN_PADDING_SYNTH) \
	  $(OWN_PADDING_STAGES:%=--stage %) > $(OWN_PADDING)/classes.txt; status=$$?; \
	  cat $(OWN_PADDING)/classes.txt; test $$status -eq 0

.PHONY: own-padding
