# ============================================================================
# tools.mk   Tool commands behind the build's stages
# ============================================================================

TOOL_THREADS := 8

# Versions enter the stage stamps, so a new tool reruns its stages.
SYNTHESIS_VERSION := $(shell gatesyn --version)
LAYOUT_VERSION    := $(shell laypnr --version)
PROOF_VERSION     := $(shell eqcheck --version)

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
define synthesize
	rm -rf $(BUILD_DIR)/stages $(BUILD_DIR)/hints
	env SYNTH_TOP=$(LEVEL) SYNTH_DIR=$(BUILD_DIR) SYNTH_SDC=$(SDC_FUNC) \
	    SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	    SYNTH_RESETS="$(RESET_PORTS)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_EXTRA_LIBERTY="$(EXTRA_LIBERTY)" \
	  gatesyn --run-record $(BUILD_DIR)/synth.run.json tools/synth.tcl \
	  > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|SEQ-011" $(BUILD_DIR)/synth.log > $(BUILD_DIR)/synth_notes.txt
endef

# ----------------------------------------------------------------------------
# Layout and timing (laypnr)
# ----------------------------------------------------------------------------
# Global route holds the clock trunk nets to the trunk layers with laypnr's
# set_net_routing, in a hook of its own. The ECO routes again, with the
# routing hook, the trunk nets that its routes took off those layers
# (report_net_routing and detailed_route -first_nets).
TRUNK_ROUTING_HOOK := tools/trunk_routing.tcl
TRUNK_REROUTE_HOOK := tools/trunk_reroute.tcl

# $(call layout_run,SCRIPT,LOG,FURTHER SETTINGS)
define layout_run
	env LAYOUT_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth.v SDC=$(SDC_LAYOUT) \
	    PARTITION_VIEWS=$(PARTITION_VIEWS) LEVEL=$(LEVEL) \
	    TRUNK_ROUTING_HOOK=$(CURDIR)/$(TRUNK_ROUTING_HOOK) \
	    TRUNK_REROUTE_HOOK=$(CURDIR)/$(TRUNK_REROUTE_HOOK) $(3) \
	  laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(2) \
	  $(1) > /dev/null || { tail -20 $(2); exit 1; }
endef

layout_stage = $(call layout_run,flow/$(LEVEL)/$(1).tcl,$(BUILD_DIR)/$(1).log)
layout_view  = $(call layout_run,flow/$(LEVEL)/views.tcl,$(BUILD_DIR)/views_$(1).log,CORNER=$(1))
layout_mode  = $(call layout_run,flow/check_mode.tcl,$(BUILD_DIR)/mode_$(3)_$(1).log,SDC=$(2) CHECK_STAGE=$(3))

define layout_netlist
	env NETLIST_DB=$(1) NETLIST_OUT=$@ \
	  laypnr -no_init -no_splash -exit -log $(@:.v=.log) scripts/write_netlist.tcl > /dev/null
endef

define synthesis_timing
	env TIMING_TOP=$(LEVEL) TIMING_NETLIST=$(1) TIMING_SDC=$(SDC_FUNC) TIMING_REPORT=$@ \
	    TIMING_EXTRA_LIBERTY="$(EXTRA_LIBERTY)" TIMING_BLACKBOXES="$(BLACKBOXES)" \
	  laypnr -no_init -no_splash -exit -log $(@:.txt=.log) scripts/synth_timing.tcl > /dev/null
endef

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
define prove
	env EQ_FILES="$(RTL_FILES)" EQ_BLACKBOXES="$(BLACKBOXES)" EQ_CLOCKS="$(CLOCK_PORTS)" \
	    EQ_REMOVE_PORTS="$(3)" \
	  tools/prove.sh $(LEVEL) $(1) $(2) $(BUILD_DIR)/hints
endef
