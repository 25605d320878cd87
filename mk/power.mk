include tools/power.mk

# INPUTS
# The tile's sign-off outputs by default. Another layout is judged by pointing these at its files,
# best with a POWER_DIR of its own.
POWER_DIR ?= build/power
POWER_TILE_OUT ?= build/signoff/jsa_tile
POWER_TILE_NETLIST ?= $(POWER_TILE_OUT)/layout/final.v
POWER_TILE_DEF ?= $(POWER_TILE_OUT)/layout/final.def
POWER_TILE_SPEF ?= $(POWER_TILE_OUT)/parasitics/TT.spef
POWER_PERIOD_NS ?= 0.943

POWER_TILES := $(foreach row,0 1 2 3,$(foreach column,0 1 2 3,r$(row)_c$(column)))
POWER_RTL := rtl/jsa_pkg.sv $(filter-out rtl/jsa_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/models/*.v))
POWER_WORKLOAD := +test=workload +seed=1 +period_ns=$(POWER_PERIOD_NS)

# LAYOUT STAMP
# The runs below start again only when the content of the layout changes.
$(POWER_DIR)/layout.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_TILE_NETLIST) $(POWER_TILE_DEF) $(POWER_TILE_SPEF) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# TRACE
# The top's workload at RTL, with every tile's pins written each cycle. The busiest tile has the
# most operations, then the most of its own (broadcasts and those selecting it), then the most
# operand bit changes.
POWER_TRACE := $(POWER_DIR)/trace

$(POWER_TRACE)/trace.log: $(POWER_RTL) tb/jsa_tb.sv power/tile_trace.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_RTL) tb/jsa_tb.sv power/tile_trace.sv > $(@D)/files.f
	@$(call power_rtl_trace,$(@D)/files.f,$@.new,$(POWER_WORKLOAD) +trace_dir=$(@D)); echo "exit $$?" >> $@.new
	@grep -qx 'BENCH PASS' $@.new && grep -qx 'exit 0' $@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@

$(POWER_TRACE)/busiest.txt: $(POWER_TRACE)/trace.log
	@grep '^TRACE tile' $< | sort -k7,7nr -k9,9nr -k11,11nr | awk 'NR == 1 {print $$3}' > $@

power-trace: $(POWER_TRACE)/busiest.txt
	@grep '^TRACE tile' $(POWER_TRACE)/trace.log
	@echo "busiest tile: $$(cat $<)"

# GATE-LEVEL ACTIVITY
# $(1) top, $(2) log, $(3) activity file, $(4) plusargs
define power_activity
	@mkdir -p $(@D)
	@printf '%s\n' $(OWN_DIR)/cells/asap7_cells.v $(POWER_TILE_NETLIST) rtl/jsa_pkg.sv $(filter %.sv,$^) > $(@D)/files.f
	@$(call power_netlist_run,$(@D)/files.f,$(1),$(2),$(3),$(1).dut,$(4)); echo "exit $$?" >> $(2)
endef

$(POWER_DIR)/bench/activity.saif: $(POWER_DIR)/layout.inputs $(OWN_DIR)/cells/asap7_cells.v tb/jsa_tile_tb.sv
	$(call power_activity,jsa_tile_tb,$(@D)/bench.log,$@.new,$(POWER_WORKLOAD))
	@grep -qx 'BENCH PASS' $(@D)/bench.log && grep -qx 'exit 0' $(@D)/bench.log || { tail -5 $(@D)/bench.log; exit 1; }
	@mv $@.new $@

$(POWER_DIR)/block/%/activity.saif: $(POWER_DIR)/layout.inputs $(OWN_DIR)/cells/asap7_cells.v $(POWER_TRACE)/trace.log \
  power/tile_replay_tb.sv
	$(call power_activity,jsa_tile_replay_tb,$(@D)/replay.log,$@.new,+trace=$(POWER_TRACE)/tile_$*.trace +period_ns=$(POWER_PERIOD_NS))
	@grep '^REPLAY' $(@D)/replay.log
	@grep -qx 'REPLAY PASS' $(@D)/replay.log && grep -qx 'exit 0' $(@D)/replay.log || exit 1
	@mv $@.new $@

# The replay must notice a changed trace: one operand of the first selected OP_VALUE is altered.
$(POWER_DIR)/corrupt/replay.log: $(POWER_DIR)/layout.inputs $(OWN_DIR)/cells/asap7_cells.v $(POWER_TRACE)/busiest.txt \
  power/tile_replay_tb.sv
	@mkdir -p $(@D)
	@awk '!done && $$6 == "3" && $$9 == "1" { $$10 = substr($$10, 1, length($$10) - 1) (substr($$10, length($$10)) == "0" ? "1" : "0"); \
	  done = 1; print "corrupted cycle " $$1 > "/dev/stderr" } { print }' $(POWER_TRACE)/tile_$$(cat $(POWER_TRACE)/busiest.txt).trace \
	  > $(@D)/tile.trace
	$(call power_activity,jsa_tile_replay_tb,$@.new,$(@D)/activity.saif,+trace=$(@D)/tile.trace +period_ns=$(POWER_PERIOD_NS))
	@grep '^REPLAY' $@.new
	@! grep -qx 'exit 0' $@.new && grep -q 'REPLAY FAIL' $@.new || { echo "the replay passed a corrupted trace"; exit 1; }
	@mv $@.new $@

power-replay-check: $(POWER_DIR)/corrupt/replay.log

# POWER
# $(1) scope of the activity
define power_report
	@PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(POWER_TILE_DEF) POWER_SPEF=$(POWER_TILE_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=$(1) POWER_TABLE=$@.new POWER_FLOP_TABLE=$(@D)/flops.tsv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_report.tcl > $(@D)/power.log 2>&1 \
	  || { grep -v STA-1212 $(@D)/power.log | tail -5; exit 1; }
	@grep -E '^(activity|power total|flops with)' $(@D)/power.log
	@mv $@.new $@
endef

$(POWER_DIR)/bench/instances.tsv: $(POWER_DIR)/bench/activity.saif scripts/power_report.tcl $(TILE_SDC)
	$(call power_report,jsa_tile_tb/dut)

$(POWER_DIR)/block/%/instances.tsv: $(POWER_DIR)/block/%/activity.saif scripts/power_report.tcl $(TILE_SDC)
	$(call power_report,jsa_tile_replay_tb/dut)

# The activity and breakdown stay for later reading, though make takes them for intermediates.
.PRECIOUS: $(POWER_DIR)/bench/activity.saif $(POWER_DIR)/block/%/activity.saif $(POWER_DIR)/%/classes.md

# BREAKDOWN
POWER_CLASSES = python3 scripts/power_classes.py --netlist $(POWER_TILE_NETLIST)
power_run = --run $(1) $(POWER_DIR)/$(2)/instances.tsv $(POWER_DIR)/$(2)/flops.tsv $(POWER_DIR)/$(2)/activity.saif

$(POWER_DIR)/%/classes.md: $(POWER_DIR)/%/instances.tsv scripts/power_classes.py
	@$(POWER_CLASSES) $(call power_run,$(subst /,_,$*),$*) > $@.new && mv $@.new $@

# TARGETS
# power-tile-block measures the busiest tile, and power-tile-block-rR_cC any other. power-tile-all
# measures all sixteen and the bench, best with -j 4, at about two minutes of simulation and six
# of power analysis for each.
power-tile-bench: $(POWER_DIR)/bench/classes.md
	@cat $<

power-tile-block-%: $(POWER_DIR)/block/%/classes.md
	@cat $<

power-tile-block: $(POWER_TRACE)/busiest.txt
	@$(MAKE) --no-print-directory power-tile-block-$$(cat $<)

power-tile-all: $(POWER_TILES:%=$(POWER_DIR)/block/%/instances.tsv) $(POWER_DIR)/bench/instances.tsv
	@$(POWER_CLASSES) $(call power_run,bench,bench) $(foreach tile,$(POWER_TILES),$(call power_run,$(tile),block/$(tile))) \
	  > $(POWER_DIR)/all.md
	@cat $(POWER_DIR)/all.md

.PHONY: power-trace power-replay-check power-tile-bench power-tile-block power-tile-all
