# ---------------------------------------------------------------
# power.mk  power breakdown of both levels and its bad inputs
# ---------------------------------------------------------------

POWER_BUILD     := $(BUILD)/power
POWER_TILE_RUN  ?= $(SIGNOFF_DIR)/bcjr_tile$(GRADE_SUFFIX)
POWER_TOP_RUN   ?= $(SIGNOFF_DIR)/bcjr_top$(GRADE_SUFFIX)
POWER_CASES     := tests/cases/power
POWER_SCRIPT    := checks/power/breakdown.py

# ===============================================================
# Breakdown of a sign-off run
# ===============================================================

# Each level's table is held to the power_mw of the run's own report less
# its macro_power_mw, because the table counts the hardened tiles at zero.
power_expect = import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
    print(figures["power_mw"] - figures["macro_power_mw"])

# $(call power_level,LEVEL,RUN_DIR,NAME)
power_level = expect=$$(python3 -c '$(power_expect)' $(2)/report.json) \
        || { echo "no power_mw or macro_power_mw in $(2)/report.json"; exit 1; }; \
    { python3 $(POWER_SCRIPT) --level $(1) --expect-mw $$expect --def $(2)/layout/final.def \
          $(2)/power/instances.tsv > $(POWER_BUILD)/$(3).txt; \
      status=$$?; cat $(POWER_BUILD)/$(3).txt; exit $$status; }

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_BUILD)
	@$(call power_level,tile,$(POWER_TILE_RUN),bcjr_tile)
	@$(call power_level,top,$(POWER_TOP_RUN),bcjr_top)

# ===============================================================
# Bad inputs
# ===============================================================

# Every bad case must fail with its own message, and the good case must pass.
# $(call power_bad,CASE,EXTRA_ARGS,MESSAGE)
power_bad = if python3 $(POWER_SCRIPT) --level tile $(2) $(POWER_CASES)/$(1) > $(POWER_BUILD)/test.out 2> $(POWER_BUILD)/test.err; then \
        echo "FAIL  $(1) $(2) was accepted"; exit 1; \
    elif grep -q "$(3)" $(POWER_BUILD)/test.err; then \
        echo "PASS  $(1) $(2) rejected: $$(cat $(POWER_BUILD)/test.err)"; \
    else \
        echo "FAIL  $(1) $(2) rejected for another reason: $$(cat $(POWER_BUILD)/test.err)"; exit 1; \
    fi

.PHONY: power-breakdown-test
power-breakdown-test:
	@mkdir -p $(POWER_BUILD)
	@$(call power_bad,absent.tsv,,cannot read)
	@$(call power_bad,empty.tsv,,is empty)
	@$(call power_bad,header_only.tsv,,has a header and no instances)
	@$(call power_bad,missing_column.tsv,,has no column leakage_w)
	@$(call power_bad,short_line.tsv,,line 5: cannot parse)
	@$(call power_bad,non_numeric.tsv,,switching_w is not a number)
	@$(call power_bad,parts_mismatch.tsv,,switching and leakage add to)
	@$(call power_bad,good.tsv,--expect-mw 6.4,off the expected)
	@python3 $(POWER_SCRIPT) --level tile --expect-mw 6.288 $(POWER_CASES)/good.tsv > $(POWER_BUILD)/good.txt \
	    || { echo "FAIL  good.tsv was rejected"; exit 1; }
	@echo "PASS  good.tsv accepted: $$(tail -1 $(POWER_BUILD)/good.txt)"

# ===============================================================
# Enabled and disabled engine
# ===============================================================

# Both runs count u_tile[0] on the engines test, one in its 11-engine window
# and one while every engine is disabled.
POWER_ENGINE_RUNS := $(BUILD)/power_r23

.PHONY: power-disabled
power-disabled:
	@mkdir -p $(POWER_BUILD) $(POWER_ENGINE_RUNS)
	$(call signoff_run,signoff/bcjr_tile_enabled.toml) --only power -j 2 --out $(POWER_ENGINE_RUNS)/enabled
	$(call signoff_run,signoff/bcjr_tile_disabled.toml) --only power -j 2 --out $(POWER_ENGINE_RUNS)/disabled
	@$(call power_level,tile,$(POWER_ENGINE_RUNS)/enabled,bcjr_tile_enabled)
	@$(call power_level,tile,$(POWER_ENGINE_RUNS)/disabled,bcjr_tile_disabled)
