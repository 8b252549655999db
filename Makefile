# ============================================================================
# Makefile   Build, check and sign-off targets of Amsonia-SWC
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL        ?= port_group
BUILD_DIR    ?= build/$(LEVEL)
PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
DESIGN_port_group      := designs/port_group.json
DESIGN_switch_core     := design.json
BLACKBOXES_switch_core := port_group
CLOCKS_port_group      := clk
CLOCKS_switch_core     := clk axil_clk

DESIGN_FILE := $(DESIGN_$(LEVEL))
ifeq ($(DESIGN_FILE),)
  $(error LEVEL must be port_group or switch_core, not '$(LEVEL)')
endif

RTL_FILES        := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_FILE))
BLACKBOXES       := $(BLACKBOXES_$(LEVEL))
CLOCK_PORTS      := $(CLOCKS_$(LEVEL))
SDC_FUNC         := constraints/$(LEVEL).func.sdc
SDC_LAYOUT       := constraints/$(LEVEL).flow.sdc
CONSTRAINTS      := $(sort $(wildcard constraints/$(LEVEL).*.sdc)) grade/long_life.tcl
SYNTH_SDC        := $(SDC_FUNC) constraints/$(LEVEL).common.sdc grade/long_life.tcl
SYNTH_PARAMETERS ?=
EXTRA_LIBERTY    ?=

include tools/tools.mk

# A stage reruns when the content of its inputs changes. Its stamp holds their
# SHA-256 and is rewritten only when that differs, so make's dates follow the
# content.
stamp = @python3 scripts/stamp.py $@ $(1)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(BUILD_DIR)/synth.v $(BUILD_DIR)/cells.txt $(BUILD_DIR)/synth_timing.txt

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,--setting "level $(LEVEL)" --setting "parameters $(SYNTH_PARAMETERS)" \
	  --setting "blackboxes $(BLACKBOXES)" --setting "tool $(SYNTHESIS_VERSION)" \
	  $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(EXTRA_LIBERTY))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(synthesize)

$(BUILD_DIR)/cells.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$< scripts/cell_report.py)

$(BUILD_DIR)/cells.txt: $(BUILD_DIR)/cells.stamp
	python3 scripts/cell_report.py $(BUILD_DIR)/synth.v --top $(LEVEL) | tee $@

$(BUILD_DIR)/synth_timing.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,--setting "tool $(LAYOUT_VERSION)" $< $(SYNTH_SDC) scripts/synth_timing.tcl $(EXTRA_LIBERTY))

$(BUILD_DIR)/synth_timing.txt: $(BUILD_DIR)/synth_timing.stamp
	$(call synthesis_timing,$(BUILD_DIR)/synth.v)
	head -2 $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Layout reads SDC_LAYOUT, which leaves scan_en free, so that the shift paths
# are timed and repaired for hold along with the functional ones.
LAYOUT_INPUTS := flow/common.tcl flow/$(LEVEL)/setup.tcl $(CONSTRAINTS) views/mac_pin_order.csv

# $(call layout_rules,STAGE,PREVIOUS OUTPUT,FURTHER INPUTS)
define layout_rules
$(BUILD_DIR)/$(1).stamp: $(BUILD_DIR)/$(2) FORCE
	$$(call stamp,--setting "tool $(LAYOUT_VERSION)" --setting "sdc $(SDC_LAYOUT)" \
	  $(LAYOUT_INPUTS) flow/$(LEVEL)/$(1).tcl $(BUILD_DIR)/$(2) $(3))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call layout_stage,$(1))
endef

$(eval $(call layout_rules,floorplan,synth.v,$(wildcard flow/$(LEVEL)/pdn.tcl)))
$(eval $(call layout_rules,scan_swap,floorplan.odb))
$(eval $(call layout_rules,place_global,scan_swap.odb))
$(eval $(call layout_rules,scan_stitch,place_global.odb))
$(eval $(call layout_rules,place_detail,scan_stitch.odb))

# Netlist of the last global placement, with the scan chains stitched
$(BUILD_DIR)/placed.stamp: $(BUILD_DIR)/scan_stitch.odb FORCE
	$(call stamp,--setting "tool $(LAYOUT_VERSION)" $< scripts/write_netlist.tcl)

$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.stamp
	$(call layout_netlist,$(BUILD_DIR)/scan_stitch.odb)

.PHONY: floorplan place place-global
floorplan:    $(BUILD_DIR)/floorplan.odb
place-global: $(BUILD_DIR)/placed.v
place:        $(BUILD_DIR)/place_detail.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
EQUIVALENCE_INPUTS := $(RTL_FILES) tools/prove.sh scripts/strip_ports.py

$(BUILD_DIR)/equivalence_synth.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,--setting "tool $(PROOF_VERSION)" $< $(EQUIVALENCE_INPUTS))

$(BUILD_DIR)/equivalence_synth.txt: $(BUILD_DIR)/equivalence_synth.stamp
	$(call prove,$(BUILD_DIR)/synth.v,$(BUILD_DIR)/equivalence_synth,) | tee $@

# The stitched chains drive scan_out, which the RTL ties low, so scan_out is
# left out of both sides and scan_en is held low.
$(BUILD_DIR)/equivalence_placed.stamp: $(BUILD_DIR)/placed.v FORCE
	$(call stamp,--setting "tool $(PROOF_VERSION)" $< $(EQUIVALENCE_INPUTS))

$(BUILD_DIR)/equivalence_placed.txt: $(BUILD_DIR)/equivalence_placed.stamp
	$(call prove,$(BUILD_DIR)/placed.v,$(BUILD_DIR)/equivalence_placed,scan_out) | tee $@

.PHONY: equivalence-synth equivalence-placed check-layout early-synth early-placed
equivalence-synth:  $(BUILD_DIR)/equivalence_synth.txt
equivalence-placed: $(BUILD_DIR)/equivalence_placed.txt

check-layout: $(BUILD_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD_DIR)/scan_stitch.def

early-synth: $(BUILD_DIR)/synth.v
	signoff run signoff/$(LEVEL).toml --early $<

early-placed: $(BUILD_DIR)/scan_stitch.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/scan_stitch.def

.PHONY: eqcheck
eqcheck:
	$(MAKE) LEVEL=port_group equivalence-synth equivalence-placed
	$(MAKE) LEVEL=switch_core equivalence-synth

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
.PHONY: test ci signoff signoff-port_group signoff-switch_core
test:
	python3 -m pytest -q tests
	signoff run signoff/port_group.toml --only lock,design,bench
	signoff run signoff/switch_core.toml --only lock,design,bench
	$(MAKE) ci

ci:
	$(MAKE) LEVEL=port_group synth equivalence-placed check-layout early-placed
	$(MAKE) LEVEL=switch_core synth early-synth

# Each level is judged even where the other fails.
signoff:
	$(MAKE) -k signoff-port_group signoff-switch_core

signoff-port_group:
	$(MAKE) LEVEL=port_group synth place
	signoff run signoff/port_group.toml

signoff-switch_core:
	$(MAKE) LEVEL=port_group place
	$(MAKE) LEVEL=switch_core synth
	signoff run signoff/switch_core.toml
