# ============================================================================
# Makefile   Build, check and sign-off targets of Amsonia-SWC
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL        ?= port_group
BUILD_ROOT   ?= build
BUILD_DIR    ?= $(BUILD_ROOT)/$(LEVEL)
PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
export PROJECT_ROOT FLOW_HOME PDK_ROOT

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
DESIGN_port_group      := designs/port_group.json
DESIGN_switch_core     := design.json
BLACKBOXES_switch_core := port_group
CLOCKS_port_group      := clk
CLOCKS_switch_core     := clk axil_clk
RESETS_port_group      := rst_n frame_rst_n
RESETS_switch_core     := rst_n axil_rst_n

DESIGN_FILE := $(DESIGN_$(LEVEL))
ifeq ($(DESIGN_FILE),)
  $(error LEVEL must be port_group or switch_core, not '$(LEVEL)')
endif

RTL_FILES        := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_FILE))
BLACKBOXES       := $(BLACKBOXES_$(LEVEL))
CLOCK_PORTS      := $(CLOCKS_$(LEVEL))
RESET_PORTS      := $(RESETS_$(LEVEL))
SDC_FUNC         := constraints/$(LEVEL).func.sdc
SDC_LAYOUT       := constraints/$(LEVEL).flow.sdc
CONSTRAINTS      := $(sort $(wildcard constraints/$(LEVEL).*.sdc)) grade/long_life.tcl
SYNTH_SDC        := $(SDC_FUNC) constraints/$(LEVEL).common.sdc grade/long_life.tcl
SYNTH_PARAMETERS ?=
EXTRA_LIBERTY    ?=

# The partition's abstract and timing views, which the top's layout reads
PARTITION_VIEWS  := $(CURDIR)/$(BUILD_ROOT)/port_group/views
PARTITION_LEF    := $(PARTITION_VIEWS)/port_group.lef
PARTITION_SLOW   := $(PARTITION_VIEWS)/port_group_ss.lib
PARTITION_FAST   := $(PARTITION_VIEWS)/port_group_ff.lib
PARTITION_TYPICAL := $(PARTITION_VIEWS)/port_group_tt.lib
PARTITION_INSERTION := $(PARTITION_VIEWS)/port_group_insertion.tcl \
                       $(PARTITION_VIEWS)/port_group_insertion_fast.tcl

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
	  --setting "blackboxes $(BLACKBOXES)" --setting "resets $(RESET_PORTS)" \
	  --setting "tool $(SYNTHESIS_VERSION)" \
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

# Every stage of the top reads the partition's abstract, timing views and
# clock insertion, so each stage's stamp holds them: a change of the
# partition's timing alone, which leaves the floorplan as it was, still
# redoes the top's placement, tree, routes and ECO.
ifeq ($(LEVEL),switch_core)
  PARTITION_INPUTS := $(PARTITION_LEF) $(PARTITION_SLOW) $(PARTITION_FAST) $(PARTITION_TYPICAL) \
                      $(PARTITION_INSERTION)
endif

# $(call layout_rules,STAGE,PREVIOUS OUTPUT,FURTHER INPUTS)
define layout_rules
$(BUILD_DIR)/$(1).stamp: $(BUILD_DIR)/$(2) $(3) $(PARTITION_INPUTS) FORCE
	$$(call stamp,--setting "tool $(LAYOUT_VERSION)" --setting "sdc $(SDC_LAYOUT)" \
	  $(LAYOUT_INPUTS) flow/$(LEVEL)/$(1).tcl $(BUILD_DIR)/$(2) $(3) $(PARTITION_INPUTS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call layout_stage,$(1))
endef

$(eval $(call layout_rules,floorplan,synth.v,$(wildcard flow/$(LEVEL)/pdn.tcl)))
$(eval $(call layout_rules,scan_swap,floorplan.odb))
$(eval $(call layout_rules,place_global,scan_swap.odb))
$(eval $(call layout_rules,scan_stitch,place_global.odb))
$(eval $(call layout_rules,place_detail,scan_stitch.odb))
$(eval $(call layout_rules,cts,place_detail.odb))
# Global route sources the trunk routing hook.
$(eval $(call layout_rules,route_global,cts.odb,$(TRUNK_ROUTING_HOOK)))
$(eval $(call layout_rules,route_detail,route_global.odb))
# The ECO sources the trunk routing hook in its rounds and the trunk reroute
# hook after them.
$(eval $(call layout_rules,eco,route_detail.odb,$(TRUNK_ROUTING_HOOK) $(TRUNK_REROUTE_HOOK)))

# The ECO stage, which repairs what the extracted layout still misses, also
# writes final.odb and final.def.
$(BUILD_DIR)/final.def: $(BUILD_DIR)/eco.odb
	@test -s $@ || { echo "$@ is missing after the ECO stage"; exit 1; }

# GDS of the routed layout, with every cell's own layout as an instance.
# The SRAMs have only an abstract, so they stay empty cells.
GDS_LEFS  := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
GDS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds \
  SL_220121a.gds)
ifeq ($(LEVEL),switch_core)
  GDS_LEFS  += $(PARTITION_LEF)
  GDS_CELLS += $(BUILD_ROOT)/port_group/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_ROOT)/port_group/final.gds
endif

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $< --top $(LEVEL) --allow-empty 'fakeram_256x(64|128)' \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) -o $@

# Partition views of the routed layout, one corner a session. The top's
# layout takes them from the partition's own build.
ifeq ($(LEVEL),port_group)
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,--setting "tool $(LAYOUT_VERSION)" --setting "sdc $(SDC_LAYOUT)" \
	  $(LAYOUT_INPUTS) flow/$(LEVEL)/views.tcl $<)

$(BUILD_DIR)/views/port_group.lef: $(BUILD_DIR)/views.stamp
	$(call layout_view,slow)
	$(call layout_view,fast)
	$(call layout_view,typical)
	@test -s $@ && ls $(BUILD_DIR)/views/port_group_{ss,ff,tt}.lib \
	  $(BUILD_DIR)/views/port_group_insertion{,_fast}.tcl > /dev/null
else
$(PARTITION_LEF) $(PARTITION_SLOW) $(PARTITION_FAST) $(PARTITION_TYPICAL) $(PARTITION_INSERTION): FORCE
	$(MAKE) LEVEL=port_group BUILD_DIR=$(BUILD_ROOT)/port_group views

$(BUILD_ROOT)/port_group/final.gds: FORCE
	$(MAKE) LEVEL=port_group BUILD_DIR=$(BUILD_ROOT)/port_group gds
endif

# Netlist of the last global placement, with the scan chains stitched
$(BUILD_DIR)/placed.stamp: $(BUILD_DIR)/scan_stitch.odb FORCE
	$(call stamp,--setting "tool $(LAYOUT_VERSION)" $< scripts/write_netlist.tcl)

$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.stamp
	$(call layout_netlist,$(BUILD_DIR)/scan_stitch.odb)

.PHONY: floorplan place place-global cts views route-global route gds
floorplan:    $(BUILD_DIR)/floorplan.odb
place-global: $(BUILD_DIR)/placed.v
place:        $(BUILD_DIR)/place_detail.odb
cts:          $(BUILD_DIR)/cts.odb
views:        $(BUILD_DIR)/views/port_group.lef
route-global: $(BUILD_DIR)/route_global.odb
route:        $(BUILD_DIR)/final.def
gds:          $(BUILD_DIR)/final.gds

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Sign-off feeds the top's grid at the bump points that its floorplan stage
# writes. The copy in signoff/ is renewed here after a change of the bump
# plan or of the top's grid.
POWER_HEADER = "\# ============================================================================" \
  "\# switch_core.power.toml   Bump feed points of the top's supply grid" \
  "\# ============================================================================" \
  "\# Generated by flow/switch_core/pdn.tcl (build/switch_core/power_sources.toml);" \
  "\# copied here by make power-sources." ""

.PHONY: power-sources
power-sources:
	$(MAKE) LEVEL=switch_core floorplan
	{ printf '%s\n' $(POWER_HEADER) '[power]'; \
	  grep '^sources\.' $(BUILD_ROOT)/switch_core/power_sources.toml; } > signoff/switch_core.power.toml
	@echo "power-sources: signoff/switch_core.power.toml renewed"

# ----------------------------------------------------------------------------
# MAC pin order
# ----------------------------------------------------------------------------
.PHONY: pin-order
pin-order:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/mac_pin_order.py -o $(BUILD_ROOT)/mac_pin_order.csv
	@cmp -s $(BUILD_ROOT)/mac_pin_order.csv views/mac_pin_order.csv || \
	  { echo "pin-order: views/mac_pin_order.csv differs from its generator's output"; \
	    diff views/mac_pin_order.csv $(BUILD_ROOT)/mac_pin_order.csv | head -20; exit 1; }
	@echo "pin-order: views/mac_pin_order.csv matches its generator"

# The view against the routed top: every MAC pin on the south edge on M5, in
# the view's order from west to east, and the view in the order of the
# integration notes.
PIN_ORDER_DEF ?= $(BUILD_ROOT)/switch_core/final.def

.PHONY: check-pin-order check-pin-order-bad
check-pin-order:
	python3 scripts/check_pin_order.py --view views/mac_pin_order.csv --def $(PIN_ORDER_DEF)

# The check must find a receive and a transmit pin that trade places in a
# copy of the routed top.
check-pin-order-bad:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/swap_def_pins.py --def $(PIN_ORDER_DEF) --pins 'mac_rx_tdata[7]' 'mac_tx_tdata[0]' \
	  -o $(BUILD_ROOT)/pin_order_bad.def
	python3 scripts/check_pin_order.py --view views/mac_pin_order.csv --def $(BUILD_ROOT)/pin_order_bad.def \
	  > $(BUILD_ROOT)/pin_order_bad.txt 2>&1 || true
	rm -f $(BUILD_ROOT)/pin_order_bad.def
	@grep -q '^check_pin_order: miss: mac_tx_tdata\[0\] at x .* is not east of mac_rx_tdata\[7\]' \
	  $(BUILD_ROOT)/pin_order_bad.txt || \
	  { cat $(BUILD_ROOT)/pin_order_bad.txt; echo "check-pin-order-bad: the swapped pair was not caught"; exit 1; }
	@echo "check-pin-order-bad: $$(tail -1 $(BUILD_ROOT)/pin_order_bad.txt) in the swapped copy, as expected"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Views of a routed level for chip integration, gathered in HANDOFF_DIR.
# handoff builds the level up to its GDS first. handoff-only takes the
# routed database and GDS as they stand in HANDOFF_SOURCE, and stops if
# either is missing. The sessions work on copies in a folder of their own,
# so the source is only read.
HANDOFF_DIR     ?= $(BUILD_ROOT)/handoff/$(LEVEL)
HANDOFF_SOURCE  ?= $(BUILD_DIR)
HANDOFF_WORK    ?= $(HANDOFF_DIR).work
HANDOFF_FILES   := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v \
                   $(foreach corner,ss tt ff,$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
                   $(foreach mode,func shift common,sdc/constraints/$(LEVEL).$(mode).sdc) \
                   sdc/grade/long_life.tcl mac_pin_order.csv

# The abstract and timing views carry this line in place of any leading
# comment, and are kept in views/ as they are built here.
HANDOFF_HEADER   = Generated from the routed $(LEVEL) by flow/$(LEVEL)/views.tcl \
                   (make handoff-all); copied to views/ by make handoff-views
HANDOFF_VIEWS    = $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib

# $(call handoff_session,SCRIPT,CORNER)
handoff_session = $(call layout_run,$(1),$(HANDOFF_WORK)/$(basename $(notdir $(1)))_$(2).log,\
  LAYOUT_DIR=$(HANDOFF_WORK) CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR))

.PHONY: handoff handoff-only handoff-all handoff-views
handoff-all:
	$(MAKE) LEVEL=port_group handoff
	$(MAKE) LEVEL=switch_core handoff

# Both levels' sets, then their abstracts and timing views into views/
handoff-views: handoff-all
	@for level in port_group switch_core; do \
	  mkdir -p views/$$level; \
	  for file in $(call HANDOFF_VIEWS,$${level}); do \
	    cp $(BUILD_ROOT)/handoff/$$level/$$file views/$$level/$$file; \
	    echo "handoff-views: views/$$level/$$file"; \
	  done; \
	done

handoff: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.gds
	$(MAKE) HANDOFF_SOURCE=$(BUILD_DIR) handoff-only

handoff-only:
	@for file in eco.odb final.gds; do \
	  test -s $(HANDOFF_SOURCE)/$$file || \
	    { echo "handoff: $(HANDOFF_SOURCE)/$$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/sdc/constraints $(HANDOFF_DIR)/sdc/grade $(HANDOFF_WORK)

# The routed database and its GDS are copied first, so that a rebuild of the
# source during the run cannot mix two layouts. A GDS older than the database
# was streamed from an earlier layout.
	cp -p $(HANDOFF_SOURCE)/eco.odb $(HANDOFF_WORK)
	cp -p $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	@test $(HANDOFF_DIR)/$(LEVEL).gds -nt $(HANDOFF_WORK)/eco.odb || \
	  { echo "handoff: $(HANDOFF_SOURCE)/final.gds is older than eco.odb"; exit 1; }

# Views, netlist and parasitics, one corner a session
	$(call handoff_session,flow/$(LEVEL)/views.tcl,slow)
	$(call handoff_session,flow/$(LEVEL)/views.tcl,typical)
	$(call handoff_session,flow/$(LEVEL)/views.tcl,fast)
	$(call handoff_session,flow/handoff.tcl,slow)
	$(call handoff_session,flow/handoff.tcl,typical)
	$(call handoff_session,flow/handoff.tcl,fast)

# Gathering
	cp $(addprefix $(HANDOFF_WORK)/views/,$(LEVEL).lef $(LEVEL).v $(LEVEL)_{ss,tt,ff}.lib \
	  $(LEVEL)_{ss,tt,ff}.spef) $(HANDOFF_DIR)
	python3 scripts/view_header.py --header "$(HANDOFF_HEADER)" \
	  $(addprefix $(HANDOFF_DIR)/,$(LEVEL).lef $(LEVEL)_{ss,tt,ff}.lib)
	cp constraints/$(LEVEL).{func,shift,common}.sdc $(HANDOFF_DIR)/sdc/constraints
	cp grade/long_life.tcl $(HANDOFF_DIR)/sdc/grade
	cp views/mac_pin_order.csv $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $(HANDOFF_DIR)/$$file is missing or empty"; exit 1; }; \
	done

# Delivered files read back, one corner a session
	$(call handoff_session,flow/check_handoff.tcl,slow)
	$(call handoff_session,flow/check_handoff.tcl,typical)
	$(call handoff_session,flow/check_handoff.tcl,fast)
	@grep -h "^handoff:" $(HANDOFF_WORK)/check_handoff_{slow,typical,fast}.log

# The manifest is written last, so a folder without one is incomplete.
	@cd $(HANDOFF_DIR) && { \
	  echo "# $(LEVEL) hand-off views, repository $(shell git describe --always --dirty)"; \
	  for file in $(HANDOFF_FILES); do \
	    printf "%-40s %12d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; } > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# The read-back must find a timing view whose latest clock tree path lies
# 40 ps beyond every register, in a copy of the partition's set. A crash or
# a missing input is not such a finding.
HANDOFF_BAD_DIR := $(BUILD_ROOT)/handoff_bad/port_group
HANDOFF_BAD_LOG := $(HANDOFF_BAD_DIR).work/check_handoff_slow.log

.PHONY: check-handoff-bad
check-handoff-bad:
	@test -s $(BUILD_ROOT)/handoff/port_group/MANIFEST || \
	  { echo "check-handoff-bad: no hand-off set of port_group in $(BUILD_ROOT)/handoff"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR) $(HANDOFF_BAD_DIR).work
	mkdir -p $(HANDOFF_BAD_DIR).work
	cp -rs $(abspath $(BUILD_ROOT)/handoff/port_group)/. $(HANDOFF_BAD_DIR)
	rm $(HANDOFF_BAD_DIR)/port_group_ss.lib
	python3 scripts/shift_liberty_arc.py --lib $(BUILD_ROOT)/handoff/port_group/port_group_ss.lib \
	  --pin clk --kind max_clock_tree_path --add 40 -o $(HANDOFF_BAD_DIR)/port_group_ss.lib
	( $(call layout_run,flow/check_handoff.tcl,$(HANDOFF_BAD_LOG),LEVEL=port_group \
	  LAYOUT_DIR=$(HANDOFF_BAD_DIR).work CORNER=slow HANDOFF_DIR=$(HANDOFF_BAD_DIR)) ) > /dev/null 2>&1 || true
	@grep -q "tree paths .* of core_clk lie outside its arrivals" $(HANDOFF_BAD_LOG) || \
	  { tail -20 $(HANDOFF_BAD_LOG); echo "check-handoff-bad: the moved tree path was not caught"; exit 1; }
	@echo "check-handoff-bad: $$(grep -o 'tree paths .* lie outside its arrivals.*' $(HANDOFF_BAD_LOG) | head -1), as expected"

# Setup and hold of every input of both levels' views at each corner,
# against the timer on the delivered netlist and parasitics. Each session
# runs even where an earlier one fails.
# $(call view_ports_run,LEVEL,CORNER,HANDOFF FOLDER)
view_ports_run = ( $(call layout_run,flow/check_view_ports.tcl,$(3).work/view_ports_$(2).log,\
  LEVEL=$(1) LAYOUT_DIR=$(3).work CORNER=$(2) HANDOFF_DIR=$(3)) ) > /dev/null 2>&1

.PHONY: check-view-ports check-view-ports-bad
check-view-ports:
	@status=0; \
	$(foreach level,port_group switch_core,$(foreach corner,slow typical fast,\
	  $(call view_ports_run,$(level),$(corner),$(BUILD_ROOT)/handoff/$(level)) || status=1;)) \
	grep -h "^handoff:" $(foreach level,port_group switch_core,\
	  $(BUILD_ROOT)/handoff/$(level).work/view_ports_{slow,typical,fast}.log) || status=1; \
	exit $$status

# The comparison must find an input whose setup arc is moved 10 ps and an
# output whose earliest clock-to-output arc is moved 10 ps, in a copy of the
# partition's set.
VIEW_PORTS_BAD_DIR := $(BUILD_ROOT)/handoff_bad/port_group_ports

check-view-ports-bad:
	@test -s $(BUILD_ROOT)/handoff/port_group/MANIFEST || \
	  { echo "check-view-ports-bad: no hand-off set of port_group in $(BUILD_ROOT)/handoff"; exit 1; }
	rm -rf $(VIEW_PORTS_BAD_DIR) $(VIEW_PORTS_BAD_DIR).work
	mkdir -p $(VIEW_PORTS_BAD_DIR).work
	cp -rs $(abspath $(BUILD_ROOT)/handoff/port_group)/. $(VIEW_PORTS_BAD_DIR)
	rm $(VIEW_PORTS_BAD_DIR)/port_group_ss.lib
	python3 scripts/shift_liberty_arc.py --lib $(BUILD_ROOT)/handoff/port_group/port_group_ss.lib \
	  --pin cfg_run --kind setup_rising --add 10 -o $(VIEW_PORTS_BAD_DIR)/port_group_ss.moved.lib
	python3 scripts/shift_liberty_arc.py --lib $(VIEW_PORTS_BAD_DIR)/port_group_ss.moved.lib \
	  --pin 'pol_req_valid[0]' --kind rising_edge --add -10 -o $(VIEW_PORTS_BAD_DIR)/port_group_ss.lib
	$(call view_ports_run,port_group,slow,$(VIEW_PORTS_BAD_DIR)) || true
	@for pattern in "cfg_run setup_rising: view" "pol_req_valid\[0\] earliest clock to output: view"; do \
	  grep -q "^handoff: miss: $$pattern" $(VIEW_PORTS_BAD_DIR).work/view_ports_slow.log || \
	    { tail -20 $(VIEW_PORTS_BAD_DIR).work/view_ports_slow.log; \
	      echo "check-view-ports-bad: the moved arc '$$pattern' was not caught"; exit 1; }; \
	done
	@grep -h -E '^handoff: miss: (cfg_run|pol_req_valid)' $(VIEW_PORTS_BAD_DIR).work/view_ports_slow.log | \
	  sed 's/^/check-view-ports-bad: /; s/$$/, as expected/'

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Each level's placed or routed layout, drawn from its DEF and reduced to a
# small PNG. The viewer leaves out cells narrower than a few pixels, so the
# wide top is drawn at a larger width before the reduction.
PICTURE_LIMIT              := 300000
PICTURE_WIDTH_port_group   := 1600
PICTURE_WIDTH_switch_core  := 4800

.PHONY: picture picture-level
PICTURE_STAGE         ?= placed
PICTURE_SOURCE_placed := place_detail.def
PICTURE_SOURCE_routed := final.def

picture:
	$(MAKE) LEVEL=port_group picture-level
	$(MAKE) LEVEL=switch_core picture-level
	$(MAKE) LEVEL=port_group PICTURE_STAGE=routed picture-level
	$(MAKE) LEVEL=switch_core PICTURE_STAGE=routed picture-level

picture-level: $(BUILD_DIR)/$(PICTURE_SOURCE_$(PICTURE_STAGE))
	@command -v convert > /dev/null || \
	  { echo "picture: ImageMagick (convert) is needed to shrink the picture; install it first"; exit 1; }
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< \
	    IMAGE_PNG=$(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE)_full.png IMAGE_WIDTH=$(PICTURE_WIDTH_$(LEVEL)) \
	    IMAGE_LEFS="$(if $(filter switch_core,$(LEVEL)),$(PARTITION_LEF))" \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_DIR)/picture.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	convert $(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE)_full.png -resize 800x -colors 64 \
	  $(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE).png
	@size=$$(stat -c %s $(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE).png); \
	  echo "picture: $(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE).png, $$size bytes"; \
	  test $$size -lt $(PICTURE_LIMIT) || { echo "picture: larger than $(PICTURE_LIMIT) bytes"; exit 1; }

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

.PHONY: equivalence-synth equivalence-placed check-layout check-layout-bad check-modes
.PHONY: early-synth early-placed
equivalence-synth:  $(BUILD_DIR)/equivalence_synth.txt
equivalence-placed: $(BUILD_DIR)/equivalence_placed.txt

CHECK_LEFS := $(if $(filter switch_core,$(LEVEL)),--lef $(PARTITION_LEF))

check-layout: $(BUILD_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD_DIR)/scan_stitch.def \
	  --netlist $(BUILD_DIR)/synth.v $(CHECK_LEFS)

# The check must find misses in the deliberately bad floorplan. A crash or a
# missing input is not such a finding.
check-layout-bad:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/check_floorplan.py --level port_group \
	  --def tests/cases/check_floorplan_bad.def > $(BUILD_ROOT)/check_floorplan_bad.txt 2>&1 || true
	@grep -Eq "^check_floorplan: [1-9][0-9]* misses$$" $(BUILD_ROOT)/check_floorplan_bad.txt || \
	  { cat $(BUILD_ROOT)/check_floorplan_bad.txt; echo "check-layout-bad: the bad floorplan was not caught"; exit 1; }
	@echo "check-layout-bad: $$(tail -1 $(BUILD_ROOT)/check_floorplan_bad.txt) in the bad floorplan, as expected"

# Each mode's SDC that the flow reads must constrain every endpoint, and the
# slack under each is reported. The check runs on the stitched placement
# unless MODE_STAGE names another stage.
MODE_STAGE ?= scan_stitch

check-modes: $(BUILD_DIR)/$(MODE_STAGE).odb
	$(call layout_mode,func,$(SDC_FUNC),$(MODE_STAGE))
	$(call layout_mode,flow,$(SDC_LAYOUT),$(MODE_STAGE))

early-synth: $(BUILD_DIR)/synth.v
	signoff run signoff/$(LEVEL).toml --early $<

early-placed: $(BUILD_DIR)/scan_stitch.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/scan_stitch.def

# Shift through every chain of the stitched netlist. The top's chains run
# through the partition's own stitched netlist.
.PHONY: scan-shift reset-x reset-x-gates clock-trunk
scan-shift: $(BUILD_DIR)/placed.v
	$(if $(filter switch_core,$(LEVEL)),$(MAKE) LEVEL=port_group place-global)
	python3 scripts/scan_shift_check.py --level $(LEVEL) --build $(BUILD_ROOT)

# Four-state power-up reset of the RTL, then of both levels' netlists
reset-x:
	python3 scripts/reset_x_check.py --level port_group --work $(BUILD_ROOT)/reset_x/port_group
	python3 scripts/reset_x_check.py --level switch_core --work $(BUILD_ROOT)/reset_x/switch_core

reset-x-gates:
	$(MAKE) LEVEL=port_group synth
	$(MAKE) LEVEL=switch_core synth
	python3 scripts/reset_x_check.py --level port_group --netlist $(BUILD_ROOT)/port_group/synth.v \
	  --work $(BUILD_ROOT)/reset_x/port_group_gates
	python3 scripts/reset_x_check.py --level switch_core --netlist $(BUILD_ROOT)/switch_core/synth.v \
	  --netlist $(BUILD_ROOT)/port_group/synth.v --work $(BUILD_ROOT)/reset_x/switch_core_gates

# Clock trunks of the routed layout on the grade's trunk layers
TRUNK_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef) \
  $(if $(filter switch_core,$(LEVEL)),$(PARTITION_LEF))

clock-trunk: $(BUILD_DIR)/final.def
	openroad -python -no_init -no_splash -exit scripts/clock_trunk_report.py --level $(LEVEL) \
	  --def $< $(addprefix --lef ,$(TRUNK_LEFS)) | tee $(BUILD_DIR)/clock_trunk.txt

# The bad input is the partition's layout with one net below a clock gate
# moved off the trunk layers.
.PHONY: clock-trunk-bad
clock-trunk-bad: $(BUILD_ROOT)/port_group/final.def
	python3 scripts/lower_clock_net.py $< -o $(BUILD_ROOT)/clock_trunk_bad.def
	openroad -python -no_init -no_splash -exit scripts/clock_trunk_report.py --level port_group \
	  --def $(BUILD_ROOT)/clock_trunk_bad.def $(addprefix --lef ,$(TRUNK_LEFS)) \
	  > $(BUILD_ROOT)/clock_trunk_bad.txt 2>&1 || true
	rm -f $(BUILD_ROOT)/clock_trunk_bad.def
	@grep -Eq "^clock_trunk_report: [1-9][0-9]* misses$$" $(BUILD_ROOT)/clock_trunk_bad.txt || \
	  { tail -20 $(BUILD_ROOT)/clock_trunk_bad.txt; echo "clock-trunk-bad: the lowered net was not caught"; exit 1; }
	@echo "clock-trunk-bad: $$(tail -1 $(BUILD_ROOT)/clock_trunk_bad.txt) in the lowered copy, as expected"

# SLVT share of the routed layout's cells, taps, fillers and decaps left out.
# The bad input is the same layout with every LVT and RVT cell made SLVT.
.PHONY: slvt-share slvt-share-bad
slvt-share: $(BUILD_DIR)/final.def
	python3 scripts/cell_report.py --layout $< --top $(LEVEL) | tee $(BUILD_DIR)/slvt_share.txt

slvt-share-bad: $(BUILD_ROOT)/port_group/final.def
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $< > $(BUILD_ROOT)/slvt_share_bad.def
	python3 scripts/cell_report.py --layout $(BUILD_ROOT)/slvt_share_bad.def --top port_group \
	  > $(BUILD_ROOT)/slvt_share_bad.txt 2>&1 || true
	rm -f $(BUILD_ROOT)/slvt_share_bad.def
	@grep -Eq "^SLVT share .*over the 28% limit" $(BUILD_ROOT)/slvt_share_bad.txt || \
	  { cat $(BUILD_ROOT)/slvt_share_bad.txt; echo "slvt-share-bad: the all-SLVT copy was not caught"; exit 1; }
	@echo "slvt-share-bad: $$(tail -1 $(BUILD_ROOT)/slvt_share_bad.txt) in the all-SLVT copy, as expected"

# ----------------------------------------------------------------------------
# Checks of the routed layouts
# ----------------------------------------------------------------------------
# They read the routed layouts, the partition's views and sign-off's
# extraction as they stand, and fail where any is missing.
LAYOUT_ROOT  ?= $(BUILD_ROOT)
SIGNOFF_ROOT ?= $(BUILD_ROOT)/signoff
CHECK_JOBS   ?= 3
KIT_LEFS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
ROUTED_INPUTS = --top-def $(1)/switch_core/final.def --block-def $(2)/port_group/final.def \
  --top-parasitics $(SIGNOFF_ROOT)/switch_core/parasitics \
  --block-parasitics $(SIGNOFF_ROOT)/port_group/parasitics --views $(LAYOUT_ROOT)/port_group/views
ROUTED_LAYOUT = $(call ROUTED_INPUTS,$(LAYOUT_ROOT),$(LAYOUT_ROOT))
WEAK_BUFFER   = openroad -python -no_init -no_splash -exit tests/cases/weak_clock_buffer.py

.PHONY: check-layout-final flat-timing clock-balance clock-balance-bad clock-transition clock-transition-bad
check-layout-final:
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(LAYOUT_ROOT)/$(LEVEL)/final.def \
	  --netlist $(LAYOUT_ROOT)/$(LEVEL)/synth.v \
	  $(if $(filter switch_core,$(LEVEL)),--lef $(LAYOUT_ROOT)/port_group/views/port_group.lef, \
	    --info-def $(LAYOUT_ROOT)/$(LEVEL)/scan_stitch.def)

flat-timing:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/flat_timing.py --top-signoff $(SIGNOFF_ROOT)/switch_core \
	  --block-signoff $(SIGNOFF_ROOT)/port_group --out $(BUILD_ROOT)/flat_timing | tee $(BUILD_ROOT)/flat_timing.txt

clock-balance:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/clock_balance.py $(ROUTED_LAYOUT) --jobs $(CHECK_JOBS) --out $(BUILD_ROOT)/clock_balance \
	  | tee $(BUILD_ROOT)/clock_balance.txt

clock-transition:
	mkdir -p $(BUILD_ROOT)
	python3 scripts/clock_transition.py $(ROUTED_LAYOUT) --jobs $(CHECK_JOBS) --out $(BUILD_ROOT)/clock_transition \
	  | tee $(BUILD_ROOT)/clock_transition.txt

# The checks must find the miss in a layout whose clock buffer was made
# weak. A crash or a missing input is not such a finding.
clock-balance-bad:
	mkdir -p $(BUILD_ROOT)/clock_balance_bad/layout/switch_core
	$(WEAK_BUFFER) --def $(LAYOUT_ROOT)/switch_core/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --lef $(LAYOUT_ROOT)/port_group/views/port_group.lef --driver-of u_port_group2/clk \
	  -o $(BUILD_ROOT)/clock_balance_bad/layout/switch_core/final.def > $(BUILD_ROOT)/clock_balance_bad/weak.log
	python3 scripts/clock_balance.py \
	  $(call ROUTED_INPUTS,$(BUILD_ROOT)/clock_balance_bad/layout,$(LAYOUT_ROOT)) --corners SS \
	  --jobs $(CHECK_JOBS) --out $(BUILD_ROOT)/clock_balance_bad > $(BUILD_ROOT)/clock_balance_bad.txt 2>&1 || true
	@grep -Eq "^clock_balance: corner=SS .* result=FAIL$$" $(BUILD_ROOT)/clock_balance_bad.txt || \
	  { cat $(BUILD_ROOT)/clock_balance_bad.txt; echo "clock-balance-bad: the weak clock buffer was not caught"; \
	    exit 1; }
	@grep -h "^weak_clock_buffer:" $(BUILD_ROOT)/clock_balance_bad/weak.log
	@echo "clock-balance-bad: $$(grep "^clock_balance: corner=SS" $(BUILD_ROOT)/clock_balance_bad.txt), as expected"

clock-transition-bad:
	mkdir -p $(BUILD_ROOT)/clock_transition_bad/layout/port_group
	$(WEAK_BUFFER) --def $(LAYOUT_ROOT)/port_group/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  -o $(BUILD_ROOT)/clock_transition_bad/layout/port_group/final.def \
	  > $(BUILD_ROOT)/clock_transition_bad/weak.log
	python3 scripts/clock_transition.py \
	  $(call ROUTED_INPUTS,$(LAYOUT_ROOT),$(BUILD_ROOT)/clock_transition_bad/layout) --levels port_group \
	  --corners SS --out $(BUILD_ROOT)/clock_transition_bad > $(BUILD_ROOT)/clock_transition_bad.txt 2>&1 || true
	@grep -Eq "^clock_transition: level=port_group corner=SS .* result=FAIL$$" \
	  $(BUILD_ROOT)/clock_transition_bad.txt || \
	  { cat $(BUILD_ROOT)/clock_transition_bad.txt; \
	    echo "clock-transition-bad: the weak clock buffer was not caught"; exit 1; }
	@grep -h "^weak_clock_buffer:" $(BUILD_ROOT)/clock_transition_bad/weak.log
	@echo "clock-transition-bad: $$(grep "^clock_transition: level=port_group" \
	  $(BUILD_ROOT)/clock_transition_bad.txt), as expected"

.PHONY: equivalence
equivalence:
	$(MAKE) LEVEL=port_group equivalence-synth equivalence-placed
	$(MAKE) LEVEL=switch_core equivalence-synth

# ----------------------------------------------------------------------------
# One bench test by hand
# ----------------------------------------------------------------------------
# For a run that the sign-off list leaves out, such as TEST=wrap, which takes
# over 2^21 cycles.
TEST ?= wrap

.PHONY: bench-run
bench-run:
	tools/bench.sh $(TEST) $(BUILD_ROOT)/bench_run

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
.PHONY: test test-port_group test-switch_core ci signoff signoff-port_group signoff-switch_core own-checks
# The top's mutants take most of the time, so the partition's runs and the
# layout checks go beside them.
test:
	python3 -m pytest -q tests
	$(MAKE) -j 3 --output-sync=line test-switch_core test-port_group ci

test-switch_core:
	signoff run signoff/switch_core.toml --only lock,design,bench,mutants,coverage

test-port_group:
	signoff run signoff/port_group.toml --only lock,design,bench,mutants,coverage
	$(MAKE) pin-order

ci:
	$(MAKE) -j 1 LEVEL=port_group synth equivalence-placed check-modes check-layout check-layout-bad \
	  early-placed
	$(MAKE) -j 1 LEVEL=switch_core synth early-synth
	$(MAKE) -j 1 reset-x

# Both levels are built to GDS first. Each level is then judged even where
# the other fails, and the project's own checks follow.
signoff:
	$(MAKE) LEVEL=port_group synth gds views
	$(MAKE) LEVEL=switch_core synth gds
	$(MAKE) handoff-all
	$(MAKE) -k signoff-port_group signoff-switch_core own-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a release run.
SIGNOFF_FLAGS ?=

signoff-port_group:
	signoff run signoff/port_group.toml $(SIGNOFF_FLAGS)

signoff-switch_core:
	signoff run signoff/switch_core.toml $(SIGNOFF_FLAGS)

# Every check runs even where an earlier one fails, and the target fails
# if any did. The hand-off checks read the sets that make signoff builds
# before the sign-off runs.
own-checks:
	@status=0; \
	$(MAKE) -k LEVEL=port_group scan-shift clock-trunk check-layout-final slvt-share || status=1; \
	$(MAKE) -k LEVEL=switch_core scan-shift clock-trunk check-layout-final slvt-share || status=1; \
	$(MAKE) clock-trunk-bad slvt-share-bad || status=1; \
	$(MAKE) -k check-pin-order check-pin-order-bad check-handoff-bad check-view-ports \
	  check-view-ports-bad || status=1; \
	$(MAKE) reset-x-gates || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-balance clock-balance-bad || status=1; \
	$(MAKE) clock-transition clock-transition-bad || status=1; \
	exit $$status
