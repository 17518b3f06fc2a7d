# ---------------------------------------------------------------
# views.mk  trials of the hand-off views as a new user reads them
# ---------------------------------------------------------------

TRIAL_BUILD := $(BUILD)/checks/views
PYTHON_EXE  ?= python3

# ===============================================================
# Inputs
# ===============================================================

# The netlist of a level's whole sign-off run, or else its flow's own
# $(call trial_signoff_netlist,LEVEL,RUN)
trial_signoff_netlist = $(firstword $(wildcard $(SIGNOFF_DIR)/$(2)/layout/final.v) $(BUILD)/$(1)/final.v)

VIEWS_TILE_SIGNOFF_NETLIST ?= $(call trial_signoff_netlist,tile,bcjr_tile$(GRADE_SUFFIX))
VIEWS_TOP_SIGNOFF_NETLIST  ?= $(call trial_signoff_netlist,top,bcjr_top$(GRADE_SUFFIX))
VIEWS_ECO_SIGNOFF_NETLIST  ?= $(call trial_signoff_netlist,eco,bcjr_top_eco)

trial_design.tile  := bcjr_tile
trial_design.top   := bcjr_top
trial_design.eco   := bcjr_top
trial_level.tile   := tile
trial_level.top    := top
trial_level.eco    := top
trial_work.tile    := $(TRIAL_BUILD)
trial_work.top     := $(TRIAL_BUILD)
trial_work.eco     := $(TRIAL_BUILD)/eco
trial_signoff.tile  = $(VIEWS_TILE_SIGNOFF_NETLIST)
trial_signoff.top   = $(VIEWS_TOP_SIGNOFF_NETLIST)
trial_signoff.eco   = $(VIEWS_ECO_SIGNOFF_NETLIST)
trial_lefs.tile    :=
trial_lefs.top     := $(BUILD)/tile/views/bcjr_tile.lef
trial_lefs.eco     := $(trial_lefs.top)
trial_bumps.top    := signoff/bcjr_top.bumps.toml
trial_bumps.eco    := $(trial_bumps.top)

# The whole sign-off run of each level, whose netlist and parasitics the
# timing views are held against. A grade's runs carry its suffix. The ECO
# top is the top's design under a sign-off configuration of its own.
trial_run.tile     := $(SIGNOFF_DIR)/bcjr_tile$(GRADE_SUFFIX)
trial_run.top      := $(SIGNOFF_DIR)/bcjr_top$(GRADE_SUFFIX)
trial_run.eco      := $(SIGNOFF_DIR)/bcjr_top_eco

# ===============================================================
# Runs
# ===============================================================

# One session for each trial. The log is shown once the session ends,
# and the session's status is the target's.
# $(call trial_run,NAME,COMMAND)
trial_run = mkdir -p $(TRIAL_BUILD) && \
    { $(2) > $(TRIAL_BUILD)/$(1).log 2>&1; status=$$?; cat $(TRIAL_BUILD)/$(1).log; exit $$status; }

# $(call trial_rules,LEVEL)
define trial_rules
.PHONY: views-trial-$(1)-lef views-trial-$(1)-netlist views-trial-$(1)-gds views-trial-$(1)-sdc

views-trial-$(1)-lef:
	@echo "abstract of $(1), $(BUILD)/$(1)/views/$(trial_design.$(1)).lef"
	@$$(call trial_run,$(1)_lef,LEVEL=$(trial_level.$(1)) LEF=$(BUILD)/$(1)/views/$(trial_design.$(1)).lef \
	    BUMPS=$(trial_bumps.$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init -no_splash checks/views/lef_trial.tcl)

views-trial-$(1)-netlist:
	@echo "netlist of $(1), $(BUILD)/$(1)/views/$(trial_design.$(1)).v against $$(trial_signoff.$(1))"
	@$$(call trial_run,$(1)_netlist,DESIGN=$(trial_design.$(1)) BLOCK_LEFS="$(trial_lefs.$(1))" \
	    VIEW_NETLIST=$(BUILD)/$(1)/views/$(trial_design.$(1)).v SIGNOFF_NETLIST=$$(trial_signoff.$(1)) \
	    WORK_DIR=$(TRIAL_BUILD)/$(1)_netlist PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_init -no_splash checks/views/netlist_trial.tcl)

views-trial-$(1)-gds:
	@echo "layout of $(1), $(BUILD)/$(1)/views/$(trial_design.$(1)).gds against $(BUILD)/$(1)/final.gds"
	@$$(call trial_run,$(1)_gds,$(PYTHON_EXE) checks/views/gds_trial.py --design $(trial_design.$(1)) \
	    --gds $(BUILD)/$(1)/views/$(trial_design.$(1)).gds --lef $(BUILD)/$(1)/views/$(trial_design.$(1)).lef \
	    --reference $(BUILD)/$(1)/final.gds)

views-trial-$(1)-sdc:
	@echo "constraints of $(1), $$(trial_sdc_dir.$(1))/$(trial_design.$(1)).sdc at $(CORE_PERIOD_PS) ps"
	@$$(call trial_run,$(1)_sdc,LEVEL=$(trial_level.$(1)) SDC=$$(trial_sdc_dir.$(1))/$(trial_design.$(1)).sdc \
	    NETLIST=$(BUILD)/$(1)/views/$(trial_design.$(1)).v $$(trial_tile_env.$(1)) CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -no_splash -exit checks/views/sdc_trial.tcl)
endef

# $(call trial_liberty_rule,LEVEL,CORNER)
define trial_liberty_rule
.PHONY: views-trial-$(1)-lib-$(2)
views-trial-$(1)-lib-$(2):
	@echo "timing view of $(1) at $(2), $(BUILD)/$(1)/views/$(trial_design.$(1))_$(2).lib"
	@mkdir -p $(trial_work.$(1))
	@$$(call trial_run,$(1)_lib_$(2),LEVEL=$(trial_level.$(1)) CORNER=$(2) LIB=$(BUILD)/$(1)/views/$(trial_design.$(1))_$(2).lib \
	    CORE_PERIOD_PS=$(CORE_PERIOD_PS) WORK_DIR=$(trial_work.$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -no_splash -exit checks/views/liberty_trial.tcl)
endef

# The view against the signed-off layout: its netlist and parasitics from
# the level's whole sign-off run, timed with the level's constraints and
# derates, and the view in its wrapper without them. A port with more slack
# in the view than in the layout by more than VIEWS_BOUND_PS fails.
VIEWS_BOUND_PS ?= 2
VIEWS_TILE_LIB_DIR ?= $(BUILD)/tile/views
VIEWS_TOP_LIB_DIR  ?= $(BUILD)/top/views
VIEWS_ECO_LIB_DIR  ?= $(BUILD)/eco/views
trial_lib_dir.tile  = $(VIEWS_TILE_LIB_DIR)
trial_lib_dir.top   = $(VIEWS_TOP_LIB_DIR)
trial_lib_dir.eco   = $(VIEWS_ECO_LIB_DIR)
trial_tile_env.tile :=
trial_tile_env.top   = TILE_LIB=$(BUILD)/tile/views/bcjr_tile_SS.lib
trial_tile_env.eco   = $(trial_tile_env.top)

# The hand-off constraints, read as a user reads them, without CORE_PERIOD_PS
VIEWS_TILE_SDC_DIR ?= $(BUILD)/tile/views
VIEWS_TOP_SDC_DIR  ?= $(BUILD)/top/views
VIEWS_ECO_SDC_DIR  ?= $(BUILD)/eco/views
trial_sdc_dir.tile  = $(VIEWS_TILE_SDC_DIR)
trial_sdc_dir.top   = $(VIEWS_TOP_SDC_DIR)
trial_sdc_dir.eco   = $(VIEWS_ECO_SDC_DIR)

# $(call trial_bound_rule,LEVEL,CORNER)
define trial_bound_rule
.PHONY: views-trial-$(1)-bound-$(2)
views-trial-$(1)-bound-$(2):
	@echo "timing view of $(1) at $(2), $$(trial_lib_dir.$(1)), against $(trial_run.$(1))"
	@$$(call trial_run,$(1)_bound_$(2),{ rm -f $(TRIAL_BUILD)/$(1)_bound_$(2).*.ports && \
	    { DESIGN=$(trial_design.$(1)) CORNER=$(2) CORE_PERIOD_PS=$(CORE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      SDC_FILE=constraints/$(trial_design.$(1)).sdc NETLIST=$(trial_run.$(1))/layout/final.v \
	      SPEF=$(trial_run.$(1))/parasitics/$(2).spef \
	      PORTS=$(TRIAL_BUILD)/$(1)_bound_$(2).layout.ports $$(trial_tile_env.$(1)) \
	      sta -no_init -no_splash -exit flow/common/layout_ports.tcl > $(TRIAL_BUILD)/$(1)_bound_$(2).layout.log 2>&1 || \
	      { tail -3 $(TRIAL_BUILD)/$(1)_bound_$(2).layout.log; false; }; } && \
	    { DESIGN=$(trial_design.$(1)) CORNER=$(2) CORE_PERIOD_PS=$(CORE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      SDC_FILE=constraints/$(trial_design.$(1)).sdc VIEW_LIB=$$(trial_lib_dir.$(1))/$(trial_design.$(1))_$(2).lib WORK_DIR=$(TRIAL_BUILD)/$(1)_bound \
	      PORTS=$(TRIAL_BUILD)/$(1)_bound_$(2).view.ports \
	      sta -no_init -no_splash -exit flow/common/view_ports.tcl > $(TRIAL_BUILD)/$(1)_bound_$(2).view.log 2>&1 || \
	      { tail -3 $(TRIAL_BUILD)/$(1)_bound_$(2).view.log; false; }; } && \
	    python3 flow/common/bound_liberty.py --check --guard $(VIEWS_BOUND_PS) $$(foreach port,$$(unmodelled.$(1)),--unmodelled $$(port)) \
	      --layout $(TRIAL_BUILD)/$(1)_bound_$(2).layout.ports --view $(TRIAL_BUILD)/$(1)_bound_$(2).view.ports; })
endef

$(foreach level,tile top eco,$(eval $(call trial_rules,$(level))) \
    $(foreach corner,$(CORNERS),$(eval $(call trial_liberty_rule,$(level),$(corner)))) \
    $(foreach corner,SS FF,$(eval $(call trial_bound_rule,$(level),$(corner)))))

# Every trial runs, and the target fails when one of them failed.
trials = $(foreach level,$(1),views-trial-$(level)-lef \
              $(foreach corner,$(CORNERS),views-trial-$(level)-lib-$(corner)) \
              $(foreach corner,SS FF,views-trial-$(level)-bound-$(corner)) \
              views-trial-$(level)-netlist views-trial-$(level)-gds views-trial-$(level)-sdc)
TRIALS := $(call trials,tile top)

.PHONY: views-trial views-trial-eco
views-trial:
	@$(MAKE) --no-print-directory -k $(TRIALS)

# The views of the top at 1.418 GHz: the same trials, and their boundary
# against the release 1.2 top's views as for the grade's top (abstract byte
# for byte and pin by pin, every timing view's pins, directions and buses,
# and the netlist's ports). The top is laid out again, so each pin's
# capacitance is its own layout's and is left out.
views-trial-eco:
	@$(MAKE) --no-print-directory -k $(call trials,eco) views-boundary-eco

.PHONY: views-boundary-eco
views-boundary-eco:
	@echo "boundary of the top at 1.418 GHz, $(BUILD)/eco/views against $(BUILD)/top/views"
	@$(call trial_run,eco_boundary,python3 checks/views/boundary_compare.py \
	    --before $(BUILD)/top/views --after $(BUILD)/eco/views --design bcjr_top --no-capacitance --lef-pins \
	    $(foreach corner,$(CORNERS),--corner $(corner)))

# The grade's top against release 1.2's: the abstract byte for byte and
# pin by pin, every timing view's bus types and pin directions, and the
# netlist's ports. Capacitance is left out, because each layout sets its
# own. Run from the release's make, not the grade's.
RELEASE_TOP_VIEWS ?= $(CURDIR)/build/top/views
GRADE_TOP_VIEWS   ?= $(CURDIR)/build/g1500/top/views

.PHONY: g1500-boundary
g1500-boundary:
	@echo "boundary of the grade's top, $(GRADE_TOP_VIEWS) against $(RELEASE_TOP_VIEWS)"
	@$(call trial_run,g1500_boundary,python3 checks/views/boundary_compare.py \
	    --before $(RELEASE_TOP_VIEWS) --after $(GRADE_TOP_VIEWS) --design bcjr_top --no-capacitance --lef-pins \
	    $(foreach corner,$(CORNERS),--corner $(corner)))

# Worst slack of each port of the top's views at SS and FF, counted from
# the register nearest the mean clock arrival, for the integration notes
BUDGET_VIEWS ?= $(BUILD)/top/views

.PHONY: port-budgets
port-budgets:
	@mkdir -p $(TRIAL_BUILD)
	@for corner in SS FF; do \
	    DESIGN=bcjr_top CORNER=$$corner CORE_PERIOD_PS=$(CORE_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      SDC_FILE=$(CURDIR)/constraints/bcjr_top.sdc \
	      TILE_LIB=$(BUILD)/tile/views/bcjr_tile_SS.lib NETLIST=$(BUDGET_VIEWS)/bcjr_top.v \
	      SPEF=$(BUDGET_VIEWS)/bcjr_top.spef PORTS=$(TRIAL_BUILD)/budgets_$$corner.ports \
	      sta -no_init -no_splash -exit checks/views/port_budgets.tcl > $(TRIAL_BUILD)/budgets_$$corner.log 2>&1 \
	      || { tail -5 $(TRIAL_BUILD)/budgets_$$corner.log; exit 1; }; \
	    tail -1 $(TRIAL_BUILD)/budgets_$$corner.log; \
	done
