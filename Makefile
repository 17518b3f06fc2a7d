# ---------------------------------------------------------------
# Makefile  synthesis, layout, views and sign-off of both levels
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS     ?= 4
SLVT_CAP_PCT    ?= 28
TILE_VIEW_STAGE ?= 12_final
EQUIV_STAGE     ?= 12_final
EQUIV_BUDGET_S  ?= 3600

# The tile is a black box in the top's synthesis unless its slow view is named.
TILE_LIB        ?=

# The functional core period in ps: 705 for release 1.2 and its ECO at
# 1.418 GHz, 666 for speed grade 1500 (make g1500). The constraints, the flow
# and the own checks read it from the environment, and every step's signature
# holds it.
CORE_PERIOD_PS  ?= 705
export CORE_PERIOD_PS

# Sign-off writes its runs under build/signoff whatever BUILD is. A grade's
# runs carry its suffix (bcjr_tile_g1500), and its own checks read those.
SIGNOFF_DIR     := $(CURDIR)/build/signoff
GRADE_SUFFIX    ?=

# The sign-off runs in full. Sign-off's copies of the project keep only
# each run's report, so a make that sign-off starts in a copy takes the
# real folder from the make that started sign-off.
SIGNOFF_RUNS    ?= $(SIGNOFF_DIR)
export SIGNOFF_RUNS

BUILD      := $(CURDIR)/build
REAL_BUILD := $(or $(realpath $(BUILD)),$(BUILD))
STAGES     := 2_floorplan 3_pdn 4_scan_swap 5_gpl 6_scan_stitch 7_dpl 8_cts 9_grt 10_drt 11_eco 12_final
CORNERS    := SS TT FF

SHELL := /bin/sh

# Sign-off sets the mode itself; the flow runs without it.
unexport SIGNOFF_MODE

include tools/tools.mk

# Settings that every step's signature holds beside its own
STEP_SET := $(TOOL_VERSIONS) core period $(CORE_PERIOD_PS) ps
include checks/sims.mk
include checks/timing.mk
include checks/views.mk
include checks/ir.mk
include checks/power.mk
include checks/compare.mk
include checks/cycle.mk

# ===============================================================
# Libraries
# ===============================================================

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS     := LVT SLVT RVT

# $(call corner_libs,CORNER): the cells of every threshold at one corner, LVT first
corner_libs = $(strip $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

LIB_FILES_SS := $(call corner_libs,SS)
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ===============================================================
# Levels
# ===============================================================

# The top's sources are rtl/ for release 1.2, or a copy with the patches of
# eco/ applied (TOP_SOURCE) for the tops built from them, which take release
# 1.2's pins from its pin plan (PIN_PLAN) and are laid out around a tile
# that the calling make has built (TILE_PREREQ empty).
TOP_SOURCE      ?=
PIN_PLAN        ?=
TILE_PREREQ     ?= views-tile
ROUTING_LAYER_ADJUSTMENT ?=
top_prefix      := $(if $(TOP_SOURCE),$(TOP_SOURCE)/)

design.tile     := bcjr_tile
design.top      := bcjr_top
sdc.tile        := constraints/bcjr_tile.sdc
sdc.top         := constraints/bcjr_top.sdc
rtl.tile        := $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
rtl.top         := $(sort $(wildcard $(top_prefix)rtl/top/*.sv)) $(sort $(wildcard $(top_prefix)rtl/common/*.sv)) \
                   $(sort $(wildcard $(top_prefix)rtl/tile/*.sv))
boxes.tile      :=
boxes.top       := bcjr_tile
clocks.tile     := core_clk
clocks.top      := core_clk apb_clk
view_stage.tile := $(TILE_VIEW_STAGE)
view_stage.top  := $(lastword $(STAGES))

# The equivalence check's guard against pulses works on one clock only.
control.tile    := on
control.top     := off

# The top is laid out around the tile's views.
TILE_VIEWS      := $(BUILD)/tile/views
tile_views.tile :=
tile_views.top  := $(TILE_VIEWS)/bcjr_tile.lef $(TILE_VIEWS)/bcjr_tile.gds \
                   $(foreach corner,$(CORNERS),$(TILE_VIEWS)/bcjr_tile_$(corner).lib)
tile_lefs.top   := $(TILE_VIEWS)/bcjr_tile.lef
tile_gds.top    := $(TILE_VIEWS)/bcjr_tile.gds
tile_env.top    := TILE_LEF=$(TILE_VIEWS)/bcjr_tile.lef TILE_LIB=$(TILE_VIEWS)/bcjr_tile_SS.lib

# ===============================================================
# Content signatures
# ===============================================================

# A step runs only when the sha256 sums of its inputs, with its settings,
# differ from those stored beside its output at its last success. Dates play
# no part, so a checkout or a copy that leaves contents alone redoes nothing.
# The output goes before a run, so a failed step leaves none behind.
# $(call guarded,OUTPUT,INPUTS,SETTINGS,COMMAND)
define guarded
	@mkdir -p $(dir $(1)); \
	new=$(1).sig.$$$$; \
	{ sha256sum $(2) && echo '$(strip $(3))' | sha256sum; } > $$new || { rm -f $$new; exit 1; }; \
	if [ -e $(1) ] && cmp -s $$new $(1).sig; then \
	    rm -f $$new; echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    echo "$(notdir $(1)): running"; rm -f $(1).sig $(1); \
	    if $(4) && test -e $(1); then mv $$new $(1).sig; else rm -f $$new; exit 1; fi; \
	fi
endef

# A step NAME is described by NAME.out, NAME.in, NAME.set and NAME.cmd.
# $(call step_rule,NAME,PREREQUISITES)
define step_rule
.PHONY: $(1)
$(1): $(2)
	$$(call guarded,$$($(1).out),$$($(1).in),$$($(1).set),$$($(1).cmd))
endef

# ===============================================================
# Synthesis
# ===============================================================

# The top is synthesized at release 1.2's period in every grade, and the
# layout's repair works to the grade's period. Release 1.2's floorplan
# assigns the pins from its netlist, and the tops built from patched
# sources take those pins from its pin plan, so every top keeps release
# 1.2's abstract.
synth_period.tile := $(CORE_PERIOD_PS)
synth_period.top  := 705

# $(call synth_step,LEVEL,TILE_LIB)
define synth_step
synth-$(1).out = $(BUILD)/$(1)/1_synth.v
synth-$(1).in  = $(rtl.$(1)) tools/synth.tcl $(sdc.$(1)) /opt/signoff/sdc.tcl $(2)
synth-$(1).set = $(STEP_SET) $(LIB_FILES_SS) $(SLVT_CAP_PCT) synthesis period $(synth_period.$(1)) ps
synth-$(1).env = BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(sdc.$(1)) LIB_FILES="$(LIB_FILES_SS)" TILE_LIB="$(2)" \
                 NUM_THREADS=$(NUM_THREADS) SLVT_CAP_PCT=$(SLVT_CAP_PCT) CORE_PERIOD_PS=$(synth_period.$(1))
synth-$(1).cmd = $(if $(and $(filter top,$(1)),$(TOP_SOURCE)), \
                   $(call synthesize_copy,$(TOP_SOURCE),$(1),$(BUILD)/$(1)/1_synth.log,$$(synth-$(1).env) SDC_FILE=$(CURDIR)/$(sdc.$(1))), \
                   $(call synthesize,$(1),$(BUILD)/$(1)/1_synth.log,$$(synth-$(1).env))) && \
                 $(call synth_reference,$(design.$(1)),$(rtl.$(1)),$(boxes.$(1)),$(BUILD)/$(1)/reference.v,$(BUILD)/$(1)/reference.log)
$(call step_rule,synth-$(1),)
	@cat $(BUILD)/$(1)/synth_summary.txt
endef

$(eval $(call synth_step,tile,))
$(eval $(call synth_step,top,$(TILE_LIB)))

# ===============================================================
# Layout stages
# ===============================================================

# Each stage script flow/LEVEL/STAGE.tcl reads the stage before it from
# BUILD_DIR, writes STAGE.odb there (and a DEF where a later step needs one)
# and takes its settings from this environment.
# $(call stage_env,LEVEL,STAGE)
stage_env = LEVEL=$(1) DESIGN=$(design.$(1)) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
            SDC_FILE=$(CURDIR)/$(sdc.$(1)) NUM_THREADS=$(NUM_THREADS) $(tile_env.$(1)) $(layout_hook_env.$(1)) \
            $(if $(and $(filter top,$(1)),$(PIN_PLAN)),PIN_PLAN=$(PIN_PLAN)) \
            $(if $(and $(filter top,$(1)),$(ROUTING_LAYER_ADJUSTMENT)),ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT))

# Scripts that the stages source: flow/common and the level's own files
# other than the stage scripts
flow_helpers = $(sort $(wildcard flow/common/*.tcl) \
                   $(filter-out $(STAGES:%=flow/$(1)/%.tcl),$(wildcard flow/$(1)/*.tcl)))

# $(call stage_step,LEVEL,STAGE,PREVIOUS)
define stage_step
$(1)-$(2).input := $(BUILD)/$(1)/$(if $(filter 1_synth,$(3)),1_synth.v,$(3).odb)
$(1)-$(2).out    = $(BUILD)/$(1)/$(2).odb
$(1)-$(2).in     = flow/$(1)/$(2).tcl $(call flow_helpers,$(1)) $(sdc.$(1)) /opt/signoff/sdc.tcl \
                   $$($(1)-$(2).input) $(tile_views.$(1)) $(layout_hooks.$(1)) $(if $(filter top,$(1)),$(PIN_PLAN))
$(1)-$(2).set    = $(STEP_SET) $$(call stage_env,$(1),$(2))
$(1)-$(2).cmd    = $(call layout_step,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log,$$(call stage_env,$(1),$(2)))
$(call step_rule,$(1)-$(2),$(if $(filter 1_synth,$(3)),synth-$(1) $(4),$(1)-$(3)))
endef

# Stage pairs such as 3_pdn:2_floorplan, each with the stage before it
stage_pairs := $(join $(STAGES),$(addprefix :,1_synth $(STAGES)))

$(foreach pair,$(filter-out :%,$(stage_pairs)), \
    $(eval $(call stage_step,tile,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))),)) \
    $(eval $(call stage_step,top,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))),$(TILE_PREREQ))))

.PHONY: tile top
tile: tile-$(lastword $(STAGES))
top: top-$(lastword $(STAGES))

# ===============================================================
# Hand-off views
# ===============================================================

# LEF, netlist and SPEF come from one session on the chosen stage. Each
# corner's Liberty is written in a session of its own, from the SDC without
# input drivers: with several corners loaded every view gets the slow one, and
# a driver on the clock port would be counted into every arc. The GDS and the
# SPEF have their write dates cleared, so that the same layout gives the same
# bytes and the hand-off manifest below holds for a rebuild.

# $(call view_env,LEVEL)
view_env = LEVEL=$(1) DESIGN=$(design.$(1)) VIEW_DB=$(BUILD)/$(1)/$(view_stage.$(1)).odb VIEW_DIR=$(BUILD)/$(1)/views \
           BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(CURDIR)/$(sdc.$(1)) NUM_THREADS=$(NUM_THREADS) \
           $(tile_env.$(1))

# $(call view_steps,LEVEL)
define view_steps
views-$(1)-abstract.out = $(BUILD)/$(1)/views/$(design.$(1)).lef
views-$(1)-abstract.in  = $(call flow_helpers,$(1)) $(sdc.$(1)) $(BUILD)/$(1)/$(view_stage.$(1)).odb \
                          $(BUILD)/$(1)/$(view_stage.$(1)).def $(tile_views.$(1)) flow/common/clear_dates.py
views-$(1)-abstract.set = $(STEP_SET)
views-$(1)-abstract.cmd = $(call layout_step,flow/common/write_views.tcl,$(BUILD)/$(1)/views/write_views.log,$(call view_env,$(1))) && \
                          { DESIGN=$(design.$(1)) VIEW_DIR=$(BUILD)/$(1)/views VIEW_DEF=$(BUILD)/$(1)/$(view_stage.$(1)).def \
                            BLOCK_LEFS="$(tile_lefs.$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
                            openroad -exit -no_init -no_splash -threads $(NUM_THREADS) flow/common/extract_views.tcl \
                            > $(BUILD)/$(1)/views/extract_views.log 2>&1 || { tail -5 $(BUILD)/$(1)/views/extract_views.log; false; }; } && \
                          python3 flow/common/clear_dates.py $(BUILD)/$(1)/views/$(design.$(1)).spef
$(call step_rule,views-$(1)-abstract,$(1)-$(view_stage.$(1)))

$(foreach corner,$(CORNERS),$(call liberty_step,$(1),$(corner))$(newline))

views-$(1)-gds.out = $(BUILD)/$(1)/views/$(design.$(1)).gds
views-$(1)-gds.in  = $(BUILD)/$(1)/$(view_stage.$(1)).def $(CELL_LEFS) $(CELL_GDS) $(tile_lefs.$(1)) $(tile_gds.$(1)) \
                     flow/common/clear_dates.py
views-$(1)-gds.set = $(STEP_SET)
views-$(1)-gds.cmd = $(call klayout_tech,$(CELL_LEFS) $(tile_lefs.$(1)),$(BUILD)/$(1),$(BUILD)/$(1)/views/klayout.lyt) && \
                     $(call gds_merge,$(design.$(1)),$(BUILD)/$(1)/$(view_stage.$(1)).def,$(CELL_GDS) $(tile_gds.$(1)),$$(views-$(1)-gds.out),$(BUILD)/$(1)/views/klayout.lyt,$(BUILD)/$(1)/views/gds_merge.log) && \
                     python3 flow/common/clear_dates.py $$(views-$(1)-gds.out)
$(call step_rule,views-$(1)-gds,$(1)-$(view_stage.$(1)))

.PHONY: views-$(1)
views-$(1): views-$(1)-abstract $(foreach corner,$(CORNERS),views-$(1)-lib-$(corner)) views-$(1)-gds
	python3 flow/common/fixed_period_sdc.py $(sdc.$(1)) $(CORE_PERIOD_PS) $(BUILD)/$(1)/views/$(design.$(1)).sdc
endef

# The model's arcs are moved until no port has more slack in the view than
# in the layout itself, and the result is timed again to show it. 0.5 ps
# are held back for rounding.
VIEW_GUARD_PS := 0.5

# The top's reset inputs are timed by a max-delay exception to their
# synchronizers' first stage, which the model leaves out, so the view has no
# arc for them and the constraints alone time them.
unmodelled.tile :=
unmodelled.top  := core_rst_n apb_rst_n
unmodelled.eco  := $(unmodelled.top)
# $(call view_bound,LEVEL,CORNER)
view_bound = { cd $(BUILD)/$(1)/views && \
    $(call bound_env,$(1),$(2)) NETLIST=$(design.$(1)).v SPEF=$(design.$(1)).spef PORTS=$(design.$(1))_$(2).layout.ports \
      sta -no_init -no_splash -exit $(CURDIR)/flow/common/layout_ports.tcl > bound_$(2).log 2>&1 && \
    $(call bound_env,$(1),$(2)) VIEW_LIB=$(design.$(1))_$(2).model.lib PORTS=$(design.$(1))_$(2).model.ports \
      sta -no_init -no_splash -exit $(CURDIR)/flow/common/view_ports.tcl >> bound_$(2).log 2>&1 && \
    python3 $(CURDIR)/flow/common/bound_liberty.py --layout $(design.$(1))_$(2).layout.ports \
      --view $(design.$(1))_$(2).model.ports --model $(design.$(1))_$(2).model.lib --out $(design.$(1))_$(2).lib --guard $(VIEW_GUARD_PS) \
      $(foreach port,$(unmodelled.$(1)),--unmodelled $(port)) \
      >> bound_$(2).log 2>&1 && \
    $(call bound_env,$(1),$(2)) VIEW_LIB=$(design.$(1))_$(2).lib PORTS=$(design.$(1))_$(2).ports \
      sta -no_init -no_splash -exit $(CURDIR)/flow/common/view_ports.tcl >> bound_$(2).log 2>&1 && \
    python3 $(CURDIR)/flow/common/bound_liberty.py --check --guard 0 --layout $(design.$(1))_$(2).layout.ports \
      --view $(design.$(1))_$(2).ports $(foreach port,$(unmodelled.$(1)),--unmodelled $(port)) >> bound_$(2).log 2>&1; } || { tail -5 $(BUILD)/$(1)/views/bound_$(2).log; false; }

# $(call bound_env,LEVEL,CORNER)
bound_env = DESIGN=$(design.$(1)) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(CURDIR)/$(sdc.$(1)) \
            WORK_DIR=$(BUILD)/$(1)/views/bound $(tile_env.$(1))

# $(call liberty_step,LEVEL,CORNER)
define liberty_step
views-$(1)-lib-$(2).out = $(BUILD)/$(1)/views/$(design.$(1))_$(2).lib
views-$(1)-lib-$(2).in  = $(call flow_helpers,$(1)) flow/common/bound_liberty.py $(sdc.$(1)) /opt/signoff/sdc.tcl $(BUILD)/$(1)/$(view_stage.$(1)).odb \
                          $(BUILD)/$(1)/views/$(design.$(1)).spef $(tile_views.$(1))
views-$(1)-lib-$(2).set = $(STEP_SET) $(call corner_libs,$(2)) $(VIEW_GUARD_PS)
views-$(1)-lib-$(2).cmd = $(call layout_step,flow/common/write_liberty.tcl,$(BUILD)/$(1)/views/write_liberty_$(2).log, \
                              $(call view_env,$(1)) CORNER=$(2) SDC_NO_DRIVERS=1) && \
                          $(call view_bound,$(1),$(2))
$(call step_rule,views-$(1)-lib-$(2),views-$(1)-abstract)
endef

define newline


endef

$(eval $(call view_steps,tile))
$(eval $(call view_steps,top))

.PHONY: views
views: views-tile views-top

# ===============================================================
# Equivalence of the last netlist with the RTL
# ===============================================================

# The netlist of EQUIV_STAGE is written from its database. EQUIV_STAGE=1_synth
# proves the synthesized netlist, before any layout exists.

# $(call layout_netlist_step,LEVEL)
define layout_netlist_step
equiv-$(1)-netlist.out = $(BUILD)/$(1)/$(EQUIV_STAGE)_netlist.v
equiv-$(1)-netlist.in  = $(BUILD)/$(1)/$(EQUIV_STAGE).odb
equiv-$(1)-netlist.set = $(STEP_SET)
equiv-$(1)-netlist.cmd = $(call layout_netlist,$(BUILD)/$(1)/$(EQUIV_STAGE).odb,$(BUILD)/$(1)/$(EQUIV_STAGE)_netlist.v,$(BUILD)/$(1)/$(EQUIV_STAGE)_netlist.v.log)
$(call step_rule,equiv-$(1)-netlist,$(1)-$(EQUIV_STAGE))
endef

equiv_netlist = $(BUILD)/$(1)/$(if $(filter 1_synth,$(EQUIV_STAGE)),1_synth.v,$(EQUIV_STAGE)_netlist.v)

# $(call equiv_steps,LEVEL)
define equiv_steps
$(if $(filter 1_synth,$(EQUIV_STAGE)),equiv-$(1)-netlist: synth-$(1),$(call layout_netlist_step,$(1)))

equiv-$(1).dir = $(or $(realpath $(BUILD)/$(1)),$(REAL_BUILD)/$(1))/equiv
equiv-$(1).out = $(BUILD)/$(1)/equiv.pass
equiv-$(1).in  = $(call equiv_netlist,$(1)) $(BUILD)/$(1)/reference.v $(BUILD)/$(1)/1_synth.v \
                 $(EQUIVALENCE_FILES)
equiv-$(1).set = $(STEP_SET) $(EQUIV_BUDGET_S) $(LIB_FILES_SS)
equiv-$(1).cmd = rm -rf $$(equiv-$(1).dir) && mkdir -p $$(equiv-$(1).dir)/in && \
                 cp $(BUILD)/$(1)/reference.v $(BUILD)/$(1)/reference.v.boxes $$(equiv-$(1).dir)/in/ && \
                 cp -r $(BUILD)/$(1)/synth_stages $$(equiv-$(1).dir)/in/stages && \
                 $(call equivalence_netlist,$(design.$(1)),$(call equiv_netlist,$(1)),$$(equiv-$(1).dir)/in/netlist.v) && \
                 $(call equivalence_job,$$(equiv-$(1).dir),$(design.$(1)),$(clocks.$(1)),$(control.$(1))) && \
                 $(call equivalence,$$(equiv-$(1).dir),equiv.log) && \
                 touch $$(equiv-$(1).out)
$(call step_rule,equiv-$(1),equiv-$(1)-netlist synth-$(1))
endef

.PHONY: equiv-tile-netlist equiv-top-netlist
$(eval $(call equiv_steps,tile))
$(eval $(call equiv_steps,top))

.PHONY: equiv
equiv: equiv-tile equiv-top

# ===============================================================
# Sign-off, tests and cleaning
# ===============================================================

.PHONY: signoff test clean

# One sign-off run at a time: each takes most of the machine's memory.
SIGNOFF_ARGS ?= -j 6

signoff: views equiv eco g1500 handoff
	$(call signoff_run,signoff/bcjr_tile.toml) $(SIGNOFF_ARGS)
	$(call signoff_run,signoff/bcjr_top.toml) $(SIGNOFF_ARGS)
	$(call signoff_run,signoff/bcjr_top_eco.toml) $(SIGNOFF_ARGS)
	$(call signoff_run,signoff/bcjr_tile_g1500.toml) $(SIGNOFF_ARGS)
	$(call signoff_run,signoff/bcjr_top_g1500.toml) $(SIGNOFF_ARGS)
	$(MAKE) test-checks
	$(MAKE) -k timing-checks block-drop views-trial
	$(MAKE) eco-checks
	$(MAKE) g1500-checks
	$(MAKE) power-checks

# Power at every corner, then the busiest-cycle search and drop of both
# grades side by side
.PHONY: power-checks
power-checks:
	$(MAKE) -j 2 corner-power
	$(MAKE) -j 2 cycle-checks g1500-cycle-checks

# The release bars of each configuration on the build of the last whole
# run, each in a folder of its own. SIGNOFF_RUNS is exported, so that the
# block drop's faults read that run's folders.
RELEASE_OUT     := $(BUILD)/release
RELEASE_CONFIGS := bcjr_tile bcjr_top bcjr_top_eco bcjr_tile_g1500 bcjr_top_g1500

.PHONY: release $(RELEASE_CONFIGS:%=release-%)
release: $(RELEASE_CONFIGS:%=release-%)

$(RELEASE_CONFIGS:%=release-%): release-%:
	$(call signoff_run,signoff/$*.toml) --release -j 4 --out $(RELEASE_OUT)/$*

# The test command of CI: model, function, the flow at full size as far as it
# goes, early sign-off on each placed layout, the own checks, equivalence.
CI_OUT      := $(BUILD)/ci
LAST_STAGES := 7_dpl 8_cts 9_grt 10_drt 11_eco 12_final

test: test-model test-function test-flow test-early test-checks test-equiv test-g1500

.PHONY: test-model test-function test-flow test-early test-checks test-equiv
test-model:
	python3 model/check_model.py
	python3 tests/cases/gen_golden.py --check

test-function:
	signoff run signoff/bcjr_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/top_function
	signoff run signoff/bcjr_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/tile_function
	$(MAKE) eco-source
	signoff run signoff/bcjr_top_eco.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/eco_function

# A stage that fails stops the flow there; the gate then judges the last
# stage reached, and fails the test. The grade's flow runs beside release
# 1.2's, each on half the threads, with its log shown after both end.
FLOW_THREADS := $(shell echo $$(( ($(NUM_THREADS) + 1) / 2 )))

test-flow:
	mkdir -p $(CI_OUT)
	$(MAKE) g1500-prep eco-source
	{ $(g1500_make) tile top NUM_THREADS=$(FLOW_THREADS) > $(CI_OUT)/flow_g1500.log 2>&1 || true; } & \
	$(MAKE) tile top NUM_THREADS=$(FLOW_THREADS) || true; wait
	@echo "speed grade 1500 flow, $(CI_OUT)/flow_g1500.log:"; tail -n 20 $(CI_OUT)/flow_g1500.log
	python3 checks/flow_gate.py --level tile --stages $(LAST_STAGES)
	python3 checks/flow_gate.py --level top --stages $(LAST_STAGES)
	$(MAKE) eco-top || true
	python3 checks/flow_gate.py --level top --build build/eco_levels --stages $(LAST_STAGES)

test-early:
	signoff run signoff/bcjr_tile.toml --early $(BUILD)/tile/7_dpl.def --out $(CI_OUT)/tile_early
	signoff run signoff/bcjr_top.toml --early $(BUILD)/top/7_dpl.def --out $(CI_OUT)/top_early
	signoff run signoff/bcjr_top_eco.toml --early $(BUILD)/eco/7_dpl.def --out $(CI_OUT)/eco_early

test-checks: scan-shift four-state floorplan-tile floorplan-top flat-utilization vt-mix

.PHONY: floorplan-tile floorplan-top flat-utilization vt-mix
floorplan-tile:
	LEVEL=tile DEF=$(BUILD)/tile/7_dpl.def openroad -exit -no_init -no_splash checks/check_floorplan.tcl
	LEVEL=tile DEF=$(BUILD)/tile/final.def openroad -exit -no_init -no_splash checks/check_floorplan.tcl

floorplan-top:
	LEVEL=top DEF=$(BUILD)/top/7_dpl.def TILE_DEF=$(BUILD)/tile/final.def TILE_LEF=$(TILE_VIEWS)/bcjr_tile.lef \
	    openroad -exit -no_init -no_splash checks/check_floorplan.tcl

FLAT_TOP_DEF ?= $(BUILD)/top/7_dpl.def

flat-utilization:
	TOP_DEF=$(FLAT_TOP_DEF) TILE_DEF=$(BUILD)/tile/final.def TILE_LEF=$(TILE_VIEWS)/bcjr_tile.lef MIN_PCT=68 \
	    openroad -exit -no_init -no_splash checks/flat_utilization.tcl

# The SLVT share of the routed levels. VT_TOP_DEF names the top at 1.418
# GHz for make eco-checks.
VT_TOP_DEF ?= $(BUILD)/top/final.def

vt-mix:
	python3 checks/vt_mix.py tile=$(BUILD)/tile/final.def top=$(VT_TOP_DEF)

test-equiv: equiv eco

# Speed grade 1500: the gate on its flow, early sign-off on each placed
# level and the equivalence of its last netlists with the RTL
test-g1500:
	python3 checks/flow_gate.py --level tile --build build/g1500 --stages $(LAST_STAGES)
	python3 checks/flow_gate.py --level top --build build/g1500 --stages $(LAST_STAGES)
	signoff run signoff/bcjr_tile_g1500.toml --early $(G1500_BUILD)/tile/7_dpl.def --out $(CI_OUT)/tile_g1500_early
	signoff run signoff/bcjr_top_g1500.toml --early $(G1500_BUILD)/top/7_dpl.def --out $(CI_OUT)/top_g1500_early
	$(g1500_make) equiv

# The pictures of the top and the tile, from the last stage that wrote a DEF
picture:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/top STAGE=$(PICTURE_STAGE) TILE_LEF=$(TILE_VIEWS)/bcjr_tile.lef \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/top/save_image.tcl
	convert $(BUILD)/top/$(PICTURE_STAGE).png -resize 900x doc/images/bcjr_top$(GRADE_SUFFIX).png
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/tile STAGE=$(PICTURE_STAGE) \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/common/save_image.tcl
	convert $(BUILD)/tile/$(PICTURE_STAGE).png -resize 600x doc/images/bcjr_tile$(GRADE_SUFFIX).png

PICTURE_STAGE ?= final

# The top's bump feed points for sign-off, from the outline in the settings
.PHONY: bumps
bumps:
	{ printf '%s\n' '# ---------------------------------------------------------------' \
	      '# generated by flow/top/bump_sources.tcl (make bumps); do not edit' \
	      '# ---------------------------------------------------------------' '' '[power]'; \
	  tclsh flow/top/bump_sources.tcl; } > signoff/bcjr_top.bumps.toml

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(ECO_BUILD) $(ECO_LEVELS) $(CI_OUT) $(BUILD)/g1500

# ===============================================================
# Tops built from patched sources
# ===============================================================

# Release 1.2 stays as built above. A change to it is a patch in eco/,
# applied to a copy of its sources. The top at 1.418 GHz takes every patch
# (the INFO metal revision field and the reset crossings) and is laid out
# again in build/eco, around release 1.2's tile and with release 1.2's pins,
# by the same stages in a make of its own, whose level folders are links
# into build. The pin plan is written from release 1.2's floorplan, where
# the pins are placed and never move again.
ECO_BUILD     := $(BUILD)/eco
ECO_LEVELS    := $(BUILD)/eco_levels
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
PIN_PLAN_FILE := $(BUILD)/top/pin_plan.tcl

pin-plan.out = $(PIN_PLAN_FILE)
pin-plan.in  = flow/top/write_pin_plan.tcl $(BUILD)/top/2_floorplan.odb
pin-plan.set = $(STEP_SET)
pin-plan.cmd = $(call layout_step,flow/top/write_pin_plan.tcl,$(BUILD)/top/pin_plan.log,BUILD_DIR=$(BUILD)/top PIN_PLAN_OUT=$(PIN_PLAN_FILE))
$(eval $(call step_rule,pin-plan,top-2_floorplan))

eco-source.out = $(ECO_BUILD)/source.patched
eco-source.in  = $(rtl.top) tb/bcjr_tb.sv tb/bcjr_tb_pkg.sv $(ECO_PATCHES)
eco-source.set =
eco-source.cmd = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
                 for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
                 touch $(ECO_BUILD)/source.patched
$(eval $(call step_rule,eco-source,))

eco_make = $(MAKE) BUILD=$(ECO_LEVELS) TOP_SOURCE=$(ECO_SOURCE) PIN_PLAN=$(PIN_PLAN_FILE) \
           ROUTING_LAYER_ADJUSTMENT=0.10 TILE_PREREQ=

.PHONY: eco eco-levels eco-top
eco-levels:
	mkdir -p $(ECO_BUILD) $(ECO_LEVELS)
	ln -sfn ../eco $(ECO_LEVELS)/top
	ln -sfn ../tile $(ECO_LEVELS)/tile

# The layout alone, for the flow test
eco-top: eco-source pin-plan views-tile eco-levels
	$(eco_make) top

eco: eco-source pin-plan views-tile eco-levels
	$(eco_make) views-top equiv-top

# The picture of the top at 1.418 GHz, as make picture draws release 1.2's
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) STAGE=$(PICTURE_STAGE) TILE_LEF=$(TILE_VIEWS)/bcjr_tile.lef \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -no_splash flow/top/save_image.tcl
	convert $(ECO_BUILD)/$(PICTURE_STAGE).png -resize 900x doc/images/bcjr_top_release_1_6.png

# Sign-off of the top at 1.418 GHz and the own checks that apply to it, on
# its sign-off run
ECO_SIGNOFF := $(SIGNOFF_DIR)/bcjr_top_eco

.PHONY: eco-signoff eco-checks
eco-signoff: eco
	$(call signoff_run,signoff/bcjr_top_eco.toml) $(SIGNOFF_ARGS)
	$(MAKE) eco-checks

eco-checks:
	$(MAKE) flat-utilization FLAT_TOP_DEF=$(ECO_BUILD)/final.def
	$(MAKE) vt-mix VT_TOP_DEF=$(ECO_BUILD)/final.def
	$(MAKE) -k timing-checks block-drop TIMING_BUILD=$(BUILD)/checks/eco_timing DROP_BUILD=$(BUILD)/checks/eco_block_drop \
	    TIMING_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	    TIMING_TOP_SPEF='$$(ECO_SIGNOFF)/parasitics/$$(1).spef' DROP_TOP_RUN=$(ECO_SIGNOFF) \
	    LOOP_TABLE=$(BUILD)/checks/eco_timing/loop_slack.rst
	$(MAKE) port-budgets BUDGET_VIEWS=$(ECO_BUILD)/views TRIAL_BUILD=$(BUILD)/checks/eco_views
	$(MAKE) views-trial-eco
	$(MAKE) scan-shift-top four-state-top SIM_TOP_NETLIST=$(ECO_BUILD)/final.v SIM_BUILD=$(BUILD)/checks/eco_sims
	$(MAKE) crossing-benches CROSSING_SOURCE=$(ECO_SOURCE) SIM_BUILD=$(BUILD)/checks/eco_sims

# ===============================================================
# Speed grade 1500
# ===============================================================

# The grade is release 1.2's tile RTL and bench, and its top RTL with the
# reset crossings' patch, built again at a functional core period of 666 ps
# (1.5 GHz), by the same steps into build/g1500, where the grade's tile and
# top lie in tile/ and top/. Its top takes release 1.2's pins from the same
# pin plan as the top at 1.418 GHz. The sub-make's own checks take the
# grade's period from CORE_PERIOD_PS and its sign-off runs by the suffix.
# make g1500 builds the grade alone for working runs.
G1500_BUILD   := $(CURDIR)/build/g1500
G1500_SOURCE  := $(G1500_BUILD)/source
G1500_PATCHES := eco/reset_crossing_rtl.patch
g1500_make     = $(MAKE) g1500-prep && \
                 $(MAKE) BUILD=$(G1500_BUILD) CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 TOP_SOURCE=$(G1500_SOURCE) PIN_PLAN=$(PIN_PLAN_FILE)

g1500-source.out = $(G1500_BUILD)/source.patched
g1500-source.in  = $(rtl.top) $(G1500_PATCHES)
g1500-source.set =
g1500-source.cmd = rm -rf $(G1500_SOURCE) && mkdir -p $(G1500_SOURCE) && cp -r rtl $(G1500_SOURCE)/ && \
                   for patch in $(G1500_PATCHES); do patch -s -p1 -d $(G1500_SOURCE) < $$patch || exit 1; done && \
                   touch $(G1500_BUILD)/source.patched
$(eval $(call step_rule,g1500-source,))

.PHONY: g1500 g1500-prep g1500-offset-bench g1500-signoff g1500-checks g1500-picture g1500-power-breakdown
g1500-prep: g1500-source pin-plan

g1500: g1500-offset-bench
	$(g1500_make) views equiv

# The bench with a sixteenth reset offset, for the grade's configurations
# (tests/benches/offset_bench.py says why)
g1500-offset-bench:
	mkdir -p $(G1500_BUILD)/bench
	python3 tests/benches/offset_bench.py tb/bcjr_tb.sv $(G1500_BUILD)/bench/bcjr_offset_tb.sv

g1500-signoff: g1500
	$(call signoff_run,signoff/bcjr_tile_g1500.toml) $(SIGNOFF_ARGS)
	$(call signoff_run,signoff/bcjr_top_g1500.toml) $(SIGNOFF_ARGS)
	$(MAKE) g1500-checks

g1500-picture:
	$(g1500_make) picture

g1500-power-breakdown:
	$(g1500_make) power-breakdown

g1500-checks:
	$(g1500_make) test-checks
	$(g1500_make) -k timing-checks block-drop views-trial port-budgets tile-load
	$(g1500_make) crossing-benches CROSSING_SOURCE=$(G1500_SOURCE)
	$(MAKE) g1500-boundary

# ===============================================================
# Hand-off package
# ===============================================================

# A release's hand-off holds each level's abstract, timing views at SS, TT
# and FF, and constraints, copied from the views that make built, and a
# manifest with the sha256 of those and of each routed netlist, GDS and
# SPEF, which are too large to commit. make handoff writes the packages
# under build/handoff, and make handoff-update copies them into handoff/,
# which is committed. Sign-off's rebuilt check holds the committed files to
# the views of every whole run.
HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_DIR   := handoff
HANDOFF_FILES  = $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).sdc

# $(call handoff_release,RELEASE,TITLE,TILE_VIEWS,TILE_TARGET,TOP_VIEWS,TOP_TARGET)
handoff_release = rm -rf $(HANDOFF_BUILD)/$(1) && mkdir -p $(HANDOFF_BUILD)/$(1)/bcjr_tile $(HANDOFF_BUILD)/$(1)/bcjr_top && \
    for name in $(call HANDOFF_FILES,bcjr_tile); do cp $(3)/$$name $(HANDOFF_BUILD)/$(1)/bcjr_tile/ || exit 1; done && \
    for name in $(call HANDOFF_FILES,bcjr_top); do cp $(5)/$$name $(HANDOFF_BUILD)/$(1)/bcjr_top/ || exit 1; done && \
    python3 flow/common/handoff_manifest.py --release "$(2)" --committed $(HANDOFF_DIR)/$(1) \
        --level bcjr_tile $(3) "$(4)" --level bcjr_top $(5) "$(6)" --output $(HANDOFF_BUILD)/$(1)/manifest.sha256

.PHONY: handoff handoff-update
handoff: views-tile eco
	$(g1500_make) views
	$(call handoff_release,release_1_6,release 1.6 at 1.418 GHz (release 1.2's tile under the top with the reset crossings' patch),$(TILE_VIEWS),make views-tile,$(ECO_BUILD)/views,make eco)
	$(call handoff_release,g1500,speed grade 1500,$(G1500_BUILD)/tile/views,make g1500,$(G1500_BUILD)/top/views,make g1500)

handoff-update: handoff
	rm -rf $(HANDOFF_DIR)/release_1_3 $(HANDOFF_DIR)/release_1_6 $(HANDOFF_DIR)/g1500
	mkdir -p $(HANDOFF_DIR)
	cp -r $(HANDOFF_BUILD)/release_1_6 $(HANDOFF_BUILD)/g1500 $(HANDOFF_DIR)/
