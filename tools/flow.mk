THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOOL_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=tools/hooks

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,MACRO_LIBS,MACRO_LEFS)
synthesize = mkdir -p $(2) && $(TOOL_ENV) MACRO_LIBS="$(5)" MACRO_LEFS="$(6)" \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }; grep -E '^(cells|registers|area|worst slack)' $(2)/synth.summary

# $(call layout,SCRIPT,BUILD_DIR,LOG,MORE_ENV)
layout = mkdir -p $(2) && $(TOOL_ENV) $(4) BUILD_DIR=$(2) laypnr -exit $(1) > $(3) 2>&1 \
	|| { grep -E 'Error|ERROR' $(3) | tail -20; exit 1; }

# $(call equivalence,TOP,BUILD_DIR,NETLIST,SOURCES,RESET)
equivalence = $(TOOL_ENV) EQUIV_RESET="$(5)" tools/equiv.sh $(1) $(2) $(3) $(4)

TOOL_VERSIONS = gatesyn laypnr eqcheck poppy
tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version | head -1; done
.PHONY: tool-versions
