# ---------------------------------------------------------------
# timing.mk  flat timing, loop slack and level skew runs
# ---------------------------------------------------------------

TIMING_BUILD    := $(BUILD)/checks/timing
TIMING_THREADS  ?= 4
TIMING_SDC      ?= constraints/bcjr_top.sdc
TIMING_TILE_SDC ?= constraints/bcjr_tile.sdc
LOOP_TABLE      ?= $(TIMING_BUILD)/loop_slack.rst
LOOP_RUN        ?=

# ===============================================================
# Inputs
# ===============================================================

# A level that sign-off has run whole is read from that run's netlist and
# parasitics, and any other from its own flow. A grade's runs carry its
# suffix.
# $(call timing_level,NAME,SIGNOFF_FILE,FLOW_FILE)
timing_level = $(if $(wildcard $(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/layout/final.v),$(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/$(2),$(3))

TIMING_TOP_NETLIST  ?= $(call timing_level,bcjr_top,layout/final.v,$(BUILD)/top/final.v)
TIMING_TILE_NETLIST ?= $(call timing_level,bcjr_tile,layout/final.v,$(BUILD)/tile/final.v)

# $(call timing_top_spef,CORNER) and $(call timing_tile_spef,CORNER)
timing_top_spef  = $(or $(TIMING_TOP_SPEF),$(call timing_level,bcjr_top,parasitics/$(1).spef,$(BUILD)/top/final.spef))
timing_tile_spef = $(or $(TIMING_TILE_SPEF),$(call timing_level,bcjr_tile,parasitics/$(1).spef,$(BUILD)/tile/final.spef))

# ===============================================================
# Runs
# ===============================================================

# One session for each mode and corner. The log is shown once the session
# ends, and the session's status is the target's.
# $(call timing_run,SCRIPT,MODE,CORNER,NAME)
timing_run = mkdir -p $(TIMING_BUILD) && \
    { MODE=$(2) CORNER=$(3) CORE_PERIOD_PS=$(CORE_PERIOD_PS) NUM_THREADS=$(TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
      TOP_NETLIST=$(TIMING_TOP_NETLIST) TILE_NETLIST=$(TIMING_TILE_NETLIST) \
      TOP_SPEF=$(call timing_top_spef,$(3)) TILE_SPEF=$(call timing_tile_spef,$(3)) \
      SDC_FILE=$(TIMING_SDC) TILE_SDC=$(TIMING_TILE_SDC) REPORT_DIR=$(TIMING_BUILD)/$(4) LOOP_TABLE=$(LOOP_TABLE) LOOP_RUN=$(LOOP_RUN) \
      sta -no_init -no_splash -exit $(1) > $(TIMING_BUILD)/$(4).log 2>&1; \
      status=$$?; cat $(TIMING_BUILD)/$(4).log; exit $$status; }

# $(call flat_timing_rule,MODE,CORNER)
define flat_timing_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	@echo "flat timing, $(1) mode at $(2)"
	@$$(call timing_run,checks/flat_timing.tcl,$(1),$(2),flat_$(1)_$(2))
endef

# $(call level_skew_rule,CORNER)
define level_skew_rule
.PHONY: level-skew-$(1)
level-skew-$(1):
	@echo "level skew at $(1)"
	@$$(call timing_run,checks/level_skew.tcl,func,$(1),skew_$(1))
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_timing_rule,$(mode),$(corner)))))
$(foreach corner,SS FF,$(eval $(call level_skew_rule,$(corner))))

.PHONY: flat-timing loop-slack level-skew timing-checks

flat-timing: flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF

loop-slack:
	@echo "loop slack at SS, table in $(LOOP_TABLE)"
	@$(call timing_run,checks/loop_slack.tcl,func,SS,loop_slack)

level-skew: level-skew-SS level-skew-FF

timing-checks: flat-timing loop-slack level-skew

# ===============================================================
# Tile output load
# ===============================================================

# The worst net that a tile output drives in the top, from the top's
# parasitics as above, against the output load of the tile's configuration
# of this grade (its functional port budget's load_ff).
TILE_LOAD_CONFIG ?= signoff/bcjr_tile$(GRADE_SUFFIX).toml
TILE_LOAD_LIB    ?= $(BUILD)/tile/views/bcjr_tile_SS.lib
tile_load_ff      = $(shell python3 -c 'import sys, tomllib; ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]; print(*[p["load_ff"] for p in ports if p["name"] == "*" and "func" in p["modes"]])' $(TILE_LOAD_CONFIG))

.PHONY: tile-load
tile-load:
	@echo "tile output load against $(TILE_LOAD_CONFIG)"
	@mkdir -p $(TIMING_BUILD)
	@LOAD_FF='$(tile_load_ff)' PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	  TOP_SPEF=$(call timing_top_spef,SS) TILE_LIB=$(TILE_LOAD_LIB) \
	  sta -no_init -no_splash -exit checks/tile_load.tcl > $(TIMING_BUILD)/tile_load.log 2>&1; \
	  status=$$?; cat $(TIMING_BUILD)/tile_load.log; exit $$status

# ===============================================================
# Timing on links to a run
# ===============================================================

# Sign-off's copies of the project hold only each run's report, so a check
# that reads a top's sign-off netlist and parasitics there reads links to
# the run under SIGNOFF_RUNS. A file already in place is kept, so that a
# fault planted in it stays.
TIMING_LINKS      ?= $(BUILD)/checks/timing_inputs
TIMING_LINK_NAME  ?= bcjr_top$(GRADE_SUFFIX)
timing_link_files := layout/final.v $(foreach corner,SS FF,parasitics/$(corner).spef)

.PHONY: timing-links
timing-links:
	@for file in $(timing_link_files); do \
	    test -r $(SIGNOFF_RUNS)/$(TIMING_LINK_NAME)/$$file || { echo "cannot read $(SIGNOFF_RUNS)/$(TIMING_LINK_NAME)/$$file"; exit 1; }; \
	    mkdir -p $(TIMING_LINKS)/$(TIMING_LINK_NAME)/$$(dirname $$file) && \
	    { test -e $(TIMING_LINKS)/$(TIMING_LINK_NAME)/$$file || \
	      ln -s $(SIGNOFF_RUNS)/$(TIMING_LINK_NAME)/$$file $(TIMING_LINKS)/$(TIMING_LINK_NAME)/$$file; } || exit 1; \
	done
