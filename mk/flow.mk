include tools/flow.mk

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, never for a date alone. Each
# stage's .inputs file lists the hashes of its inputs and is rewritten only when one differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

# GDS
# Each level's DEF is streamed with the platform's layer map, and the layouts of the cells and of
# the hardened tile take the place of their LEF views. The SRAMs have no layout of their own.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = python3 scripts/def2gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds))
CHECK_TOOL = openroad -exit -no_init -threads $(THREADS)

# TILE
TILE_BUILD := build/jsa_tile
TILE_RTL ?= rtl/jsa_pkg.sv rtl/jsa_clock_gate.sv rtl/jsa_mult.sv rtl/jsa_fold.sv $(sort $(wildcard rtl/jsa_tile*.sv))
TILE_SDC := constraints/jsa_tile.sdc
TILE_SETUP := flow/jsa_tile/setup.tcl flow/lib/setup.tcl tools/flow.mk
TILE_CORNERS := SS TT FF
MODES := func shift

# TILE SYNTHESIS
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(hash_inputs)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	$(call synthesize,jsa_tile,$(TILE_BUILD),$(TILE_SDC),$(TILE_RTL))

# TILE FLOORPLAN
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_SETUP) \
    flow/jsa_tile/floorplan.tcl flow/jsa_tile/slices.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def &: $(TILE_BUILD)/floorplan.inputs
	$(call layout,flow/jsa_tile/floorplan.tcl,$(TILE_BUILD),$(TILE_BUILD)/floorplan.log)

# TILE PLACEMENT
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/floorplan.def $(TILE_SDC) $(TILE_SETUP) \
    flow/jsa_tile/place.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def $(TILE_BUILD)/place.v &: $(TILE_BUILD)/place.inputs
	$(call layout,flow/jsa_tile/place.tcl,$(TILE_BUILD),$(TILE_BUILD)/place.log)

# TILE CLOCK TREE
# Hold is repaired at FF, so both corners are loaded from here on.
$(TILE_BUILD)/clock.inputs: $(TILE_BUILD)/place.def $(TILE_SDC) $(TILE_SETUP) \
    flow/jsa_tile/clock.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/checks.tcl tools/hooks/clock_tree.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/clock.odb $(TILE_BUILD)/clock.def $(TILE_BUILD)/clock.v &: $(TILE_BUILD)/clock.inputs
	$(call layout,flow/jsa_tile/clock.tcl,$(TILE_BUILD),$(TILE_BUILD)/clock.log,CORNERS="SS FF")

# TILE GLOBAL ROUTE
$(TILE_BUILD)/groute.inputs: $(TILE_BUILD)/clock.def $(TILE_SDC) $(TILE_SETUP) \
    flow/jsa_tile/groute.tcl flow/lib/report.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/groute.odb: $(TILE_BUILD)/groute.inputs
	$(call layout,flow/jsa_tile/groute.tcl,$(TILE_BUILD),$(TILE_BUILD)/groute.log,CORNERS="SS FF")

# TILE ROUTE
# Detailed route, repair on extracted wires, fill, and the final database, netlist and parasitics.
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/groute.odb $(TILE_SDC) $(TILE_SETUP) \
    flow/jsa_tile/route.tcl flow/lib/report.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef &: $(TILE_BUILD)/route.inputs
	$(call layout,flow/jsa_tile/route.tcl,$(TILE_BUILD),$(TILE_BUILD)/route.log,CORNERS="SS FF")

# TILE GDS
$(TILE_BUILD)/gds.inputs: $(TILE_BUILD)/final.def scripts/def2gds.py FORCE
	$(hash_inputs)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.inputs
	$(STREAM) $(TILE_BUILD)/final.def $@ > $(TILE_BUILD)/gds.log 2>&1 || { tail $(TILE_BUILD)/gds.log; exit 1; }

# TILE VIEWS
# A Liberty view for each corner, each written in a session of its own, and the abstract, all
# from the routed tile.
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef $(TILE_SDC) $(TILE_SETUP) flow/jsa_tile/views.tcl FORCE
	$(hash_inputs)

$(TILE_BUILD)/views/jsa_tile_%.lib: $(TILE_BUILD)/views.inputs
	$(call layout,flow/jsa_tile/views.tcl,$(TILE_BUILD),$(TILE_BUILD)/views_$*.log,CORNERS=$*)

$(TILE_BUILD)/views/jsa_tile.lef $(TILE_BUILD)/views/jsa_tile_clock.txt: $(TILE_BUILD)/views/jsa_tile_SS.lib

$(TILE_BUILD)/views/jsa_tile_%.sdc: $(TILE_BUILD)/views.inputs flow/lib/mode_sdc.tcl
	$(call layout,flow/lib/mode_sdc.tcl,$(TILE_BUILD),$(TILE_BUILD)/sdc_$*.log,LEVEL_SETUP=flow/jsa_tile/setup.tcl SIGNOFF_MODE=$*)

# TILE CHECKS
jsa_tile-check: $(TILE_BUILD)/place.def
	$(CHECK_ENV) CHECK_LEVEL=jsa_tile CHECK_DEF=$(TILE_BUILD)/place.def $(CHECK_TOOL) scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(TILE_BUILD)/place.def CHECK_SITES=$(TILE_BUILD)/slice_sites.txt \
	  $(CHECK_TOOL) scripts/check_slices.tcl

jsa_tile-equiv: $(TILE_BUILD)/place.v
	$(call equivalence,jsa_tile,$(TILE_BUILD),$(TILE_BUILD)/place.v,$(TILE_RTL),rst_n: 0)

jsa_tile-early: $(TILE_BUILD)/place.def
	signoff run signoff/jsa_tile.toml --early $(TILE_BUILD)/place.def

jsa_tile-picture: $(TILE_BUILD)/final.def
	$(CHECK_ENV) PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE_PNG=$(TILE_BUILD)/final.png PICTURE_RESOLUTION=0.12 \
	  QT_QPA_PLATFORM=offscreen $(CHECK_TOOL) scripts/picture.tcl

# TILE TARGETS
jsa_tile-synth: $(TILE_BUILD)/synth.v
jsa_tile-floorplan: $(TILE_BUILD)/floorplan.odb
jsa_tile-place: $(TILE_BUILD)/place.odb
jsa_tile-clock: $(TILE_BUILD)/clock.odb
jsa_tile-groute: $(TILE_BUILD)/groute.odb
jsa_tile-route: $(TILE_BUILD)/final.odb
jsa_tile-gds: $(TILE_BUILD)/final.gds
jsa_tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/jsa_tile_$(corner).lib) $(TILE_BUILD)/views/jsa_tile.lef \
  $(TILE_BUILD)/views/jsa_tile_clock.txt \
  $(foreach mode,$(MODES),$(TILE_BUILD)/views/jsa_tile_$(mode).sdc)

.PHONY: jsa_tile-synth jsa_tile-floorplan jsa_tile-place jsa_tile-clock jsa_tile-groute jsa_tile-route jsa_tile-gds jsa_tile-views
.PHONY: jsa_tile-check jsa_tile-equiv jsa_tile-early jsa_tile-picture

# TOP
# The tiles enter the top as macros, by the abstract and timing views of the placed tile.
TOP_BUILD := build/jsa
TOP_RTL ?= rtl/jsa_pkg.sv $(filter-out rtl/jsa_pkg.sv $(wildcard rtl/jsa_tile*.sv),$(sort $(wildcard rtl/jsa*.sv)))
TOP_SDC := constraints/jsa.sdc
TOP_SETUP := flow/jsa/setup.tcl flow/lib/setup.tcl tools/flow.mk
TILE_VIEWS := $(TILE_BUILD)/views
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/jsa_tile_$(corner).lib)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_LEFS := $(TILE_VIEWS)/jsa_tile.lef $(SRAM_LEFS)

# TOP SYNTHESIS
$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk \
    $(TILE_VIEWS)/jsa_tile_SS.lib $(TILE_VIEWS)/jsa_tile.lef FORCE
	$(hash_inputs)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(call synthesize,jsa,$(TOP_BUILD),$(TOP_SDC),$(TOP_RTL),$(TILE_VIEWS)/jsa_tile_SS.lib $(SRAM_LIBS),$(TOP_LEFS))

# TOP FLOORPLAN
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    $(TILE_VIEWS)/jsa_tile.lef flow/jsa/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def &: $(TOP_BUILD)/floorplan.inputs
	$(call layout,flow/jsa/floorplan.tcl,$(TOP_BUILD),$(TOP_BUILD)/floorplan.log,TILE_VIEWS=$(TILE_VIEWS))

# TOP PLACEMENT
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.def $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    flow/jsa/place.tcl flow/jsa/regroup.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/checks.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v &: $(TOP_BUILD)/place.inputs
	$(call layout,flow/jsa/place.tcl,$(TOP_BUILD),$(TOP_BUILD)/place.log,TILE_VIEWS=$(TILE_VIEWS))

# TOP CLOCK TREE
$(TOP_BUILD)/clock.inputs: $(TOP_BUILD)/place.def $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) $(TILE_VIEWS)/jsa_tile_clock.txt \
    flow/jsa/clock.tcl flow/jsa/regroup.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/checks.tcl \
    tools/hooks/clock_tree.tcl tools/hooks/clock_trunk.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/clock.odb $(TOP_BUILD)/clock.def $(TOP_BUILD)/clock.v &: $(TOP_BUILD)/clock.inputs
	$(call layout,flow/jsa/clock.tcl,$(TOP_BUILD),$(TOP_BUILD)/clock.log,TILE_VIEWS=$(TILE_VIEWS) CORNERS="SS FF")

# TOP GLOBAL ROUTE
$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/clock.def $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    flow/jsa/groute.tcl flow/jsa/regroup.tcl flow/lib/report.tcl flow/lib/checks.tcl tools/hooks/repair.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.inputs
	$(call layout,flow/jsa/groute.tcl,$(TOP_BUILD),$(TOP_BUILD)/groute.log,TILE_VIEWS=$(TILE_VIEWS) CORNERS="SS FF")

# TOP ROUTE
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/groute.odb $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    flow/jsa/route.tcl flow/lib/report.tcl flow/lib/checks.tcl tools/hooks/repair.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def &: $(TOP_BUILD)/route.inputs
	$(call layout,flow/jsa/route.tcl,$(TOP_BUILD),$(TOP_BUILD)/route.log,TILE_VIEWS=$(TILE_VIEWS) CORNERS="SS FF")

# TOP ECO
# Scripted changes on the routed top, then fill and the final database, netlist and parasitics.
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/routed.def $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    flow/jsa/eco.tcl flow/jsa/regroup.tcl flow/lib/report.tcl flow/lib/checks.tcl tools/hooks/repair.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
    $(TOP_BUILD)/sram_clock_sites.txt &: $(TOP_BUILD)/eco.inputs
	$(call layout,flow/jsa/eco.tcl,$(TOP_BUILD),$(TOP_BUILD)/eco.log,TILE_VIEWS=$(TILE_VIEWS) CORNERS="SS FF")

# TOP GDS
# The tiles' own GDS goes in as a block; the SRAMs stay empty cells.
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds $(TILE_VIEWS)/jsa_tile.lef scripts/def2gds.py FORCE
	$(hash_inputs)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(STREAM) $(foreach lef,$(TOP_LEFS),--lef $(lef)) --gds $(TILE_BUILD)/final.gds --allow-empty 'fakeram.*' \
	  $(TOP_BUILD)/final.def $@ > $(TOP_BUILD)/gds.log 2>&1 || { tail $(TOP_BUILD)/gds.log; exit 1; }

# TOP VIEWS
$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef $(TOP_SDC) $(TOP_SETUP) $(TILE_LIBS) \
    flow/jsa/views.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/views/jsa_%.lib: $(TOP_BUILD)/views.inputs
	$(call layout,flow/jsa/views.tcl,$(TOP_BUILD),$(TOP_BUILD)/views_$*.log,TILE_VIEWS=$(TILE_VIEWS) CORNERS=$*)

$(TOP_BUILD)/views/jsa.lef: $(TOP_BUILD)/views/jsa_SS.lib

$(TOP_BUILD)/views/jsa_%.sdc: $(TOP_BUILD)/views.inputs flow/lib/mode_sdc.tcl
	$(call layout,flow/lib/mode_sdc.tcl,$(TOP_BUILD),$(TOP_BUILD)/sdc_$*.log,TILE_VIEWS=$(TILE_VIEWS) LEVEL_SETUP=flow/jsa/setup.tcl SIGNOFF_MODE=$*)

# TOP BUMPS
# The IR analysis feeds each rail at bumps on the M9 straps, one every 50 um, which the script
# reads from the routed DEF into the sign-off configuration.
signoff/jsa.power.toml: $(TOP_BUILD)/final.def scripts/bumps.py
	python3 scripts/bumps.py $(TOP_BUILD)/final.def $@

# TOP CHECKS
jsa-check: $(TOP_BUILD)/place.def
	$(CHECK_ENV) CHECK_LEVEL=jsa CHECK_DEF=$(TOP_BUILD)/place.def CHECK_LEFS="$(TOP_LEFS)" \
	  $(CHECK_TOOL) scripts/check_floorplan.tcl

# The sign-off command reads the tile's views at every corner.
jsa-early: $(TOP_BUILD)/place.def $(TILE_LIBS) $(TILE_BUILD)/final.gds
	signoff run signoff/jsa.toml --early $(TOP_BUILD)/place.def

# The GUI draws the clock trunk's highlight. The small picture is for the README.
jsa-picture: $(TOP_BUILD)/final.def
	$(CHECK_ENV) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_LEFS="$(TOP_LEFS)" PICTURE_NETS=Clock \
	  PICTURE_HIGHLIGHT="clk clk_trunk_*" PICTURE_PNG=$(TOP_BUILD)/final.png PICTURE_RESOLUTION=0.2 \
	  PICTURE_SMALL_PNG=$(TOP_BUILD)/final_small.png PICTURE_SMALL_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(CHECK_TOOL) -gui scripts/picture.tcl

# TOP TARGETS
jsa-synth: $(TOP_BUILD)/synth.v
jsa-floorplan: $(TOP_BUILD)/floorplan.odb
jsa-place: $(TOP_BUILD)/place.odb
jsa-clock: $(TOP_BUILD)/clock.odb
jsa-groute: $(TOP_BUILD)/groute.odb
jsa-route: $(TOP_BUILD)/routed.odb
jsa-eco: $(TOP_BUILD)/final.odb
jsa-gds: $(TOP_BUILD)/final.gds
jsa-bumps: signoff/jsa.power.toml
jsa-views: $(foreach corner,$(TILE_CORNERS),$(TOP_BUILD)/views/jsa_$(corner).lib) $(TOP_BUILD)/views/jsa.lef \
  $(foreach mode,$(MODES),$(TOP_BUILD)/views/jsa_$(mode).sdc)

.PHONY: jsa-synth jsa-floorplan jsa-place jsa-clock jsa-groute jsa-route jsa-eco jsa-gds jsa-bumps jsa-views jsa-check jsa-early jsa-picture

# CONTINUOUS INTEGRATION
# The tile through placement with its checks and proof, and both levels' constraints by the
# sign-off command's early run.
flow-ci: jsa_tile-check jsa_tile-equiv jsa_tile-early jsa-check jsa-early

.PHONY: flow-ci

# HAND-OFF
# Each level's views in one folder: GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and the
# SDC of each mode with its budgets resolved.
HANDOFF := build/handoff

handoff: jsa_tile-gds jsa_tile-views jsa-gds jsa-views
	@mkdir -p $(HANDOFF)/jsa_tile $(HANDOFF)/jsa
	cp $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_VIEWS)/* $(HANDOFF)/jsa_tile/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/views/* $(HANDOFF)/jsa/
	@ls $(HANDOFF)/*

.PHONY: handoff
