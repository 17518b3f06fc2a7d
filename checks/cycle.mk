# ---------------------------------------------------------------
# cycle.mk  power at every corner and drop at the busiest cycle
# ---------------------------------------------------------------

# Every run lies under build/power_runs, whatever BUILD is, so that a
# grade's sub-make writes beside release 1.3's and never into a build.
POWER_RUNS     := $(CURDIR)/build/power_runs
CYCLE_JOBS     ?= 2
CYCLE_SCRIPTS  := checks/power_cycle
POWER_CORNERS  := SS TT FF

# ===============================================================
# Power at every corner
# ===============================================================

# Release 1.3 is release 1.2's tile under the ECO top. Each level runs
# sign-off's power check alone, at one corner a run.
CORNER_CONFIGS := bcjr_tile bcjr_top_eco bcjr_tile_g1500 bcjr_top_g1500
CORNER_RUNS    := $(foreach config,$(CORNER_CONFIGS),$(foreach corner,$(POWER_CORNERS),corner-run-$(config)-$(corner)))

.PHONY: corner-power $(CORNER_RUNS)
$(CORNER_RUNS): corner-run-%:
	$(call signoff_run,signoff/$(patsubst %-$(lastword $(subst -, ,$*)),%,$*)_corner.toml) \
	    -D corner=$(lastword $(subst -, ,$*)) --only power -j $(CYCLE_JOBS) --out $(POWER_RUNS)/corners/$*

corner-power: $(CORNER_RUNS)
	python3 $(CYCLE_SCRIPTS)/corner_table.py --runs $(POWER_RUNS)/corners --tiles 12 \
	    --table $(POWER_RUNS)/corners/corner_power.rst

# ===============================================================
# Workload on the final netlists
# ===============================================================

# A grade's sub-make (make g1500-...) sets GRADE_SUFFIX. Release 1.3 is
# the tile under the ECO top.
CYCLE_GRADE       := $(if $(GRADE_SUFFIX),$(GRADE_SUFFIX:_%=%),release13)
CYCLE_TILE_CONFIG := bcjr_tile$(GRADE_SUFFIX)
CYCLE_TOP_CONFIG  := $(if $(GRADE_SUFFIX),bcjr_top$(GRADE_SUFFIX),bcjr_top_eco)
CYCLE_DIR         := $(POWER_RUNS)/cycles/$(CYCLE_GRADE)
CYCLE_PERIOD_NS   := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')

# Both levels' sign-off netlists, all twelve tiles as gates, on the workload
# that sign-off's power check runs
.PHONY: cycle-sim
cycle-sim: $(SIM_BUILD)/cells/cells.f
	@rm -rf $(CYCLE_DIR)/sim && mkdir -p $(CYCLE_DIR)/sim
	@{ cat $<; echo $(SIGNOFF_DIR)/$(CYCLE_TILE_CONFIG)/layout/final.v; \
	   echo $(SIGNOFF_DIR)/$(CYCLE_TOP_CONFIG)/layout/final.v; \
	   echo $(CURDIR)/tb/bcjr_tb_pkg.sv; echo $(CURDIR)/tb/bcjr_tb.sv; } > $(CYCLE_DIR)/sim/files.f
	@cd $(CYCLE_DIR)/sim && { $(call vcd_sim,files.f,bcjr_tb,1,workload.vcd) +test=workload \
	    +period_ns=$(CYCLE_PERIOD_NS) > sim.log 2>&1; status=$$?; tail -n 4 sim.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' sim.log; }

# ===============================================================
# Busiest-cycle search
# ===============================================================

# Each instance's power in the average sign-off run is shared over the
# toggles of its pins in the VCD, and the toggles are summed cycle by cycle.
# The bins open 1 ps before each rising core_clk edge, because the cell
# models delay flop outputs by 10 ps, so that an edge and all it launches
# fall in one cycle. Sign-off's window for that cycle runs from the falling
# edge before it to the one after it (cycle_power.py says why).
CYCLE_SEARCH = python3 $(CYCLE_SCRIPTS)/cycle_power.py --out $(CYCLE_DIR) \
    --tile-run $(SIGNOFF_DIR)/$(CYCLE_TILE_CONFIG) --top-run $(SIGNOFF_DIR)/$(CYCLE_TOP_CONFIG) \
    --period-ps $(CORE_PERIOD_PS) --offset-ps 1
VCD_CYCLES   = $(CYCLE_DIR)/bin/vcd_cycles $(1) $(CYCLE_DIR)/sim/workload.vcd $(2) $(CORE_PERIOD_PS) 1 $(3)

.PHONY: cycle-search
cycle-search:
	@mkdir -p $(CYCLE_DIR)/bin
	cc -O2 -std=gnu11 -Wall -o $(CYCLE_DIR)/bin/vcd_cycles $(CYCLE_SCRIPTS)/vcd_cycles.c
	$(CYCLE_SEARCH) map --vcd $(CYCLE_DIR)/sim/workload.vcd --cells $(SIM_BUILD)/cells/cells.f
	$(call VCD_CYCLES,toggles,$(CYCLE_DIR)/toggle_map.txt,$(CYCLE_DIR)/toggles.txt)
	$(CYCLE_SEARCH) weights
	$(call VCD_CYCLES,cycles,$(CYCLE_DIR)/cycle_map.txt,$(CYCLE_DIR)/cycles.txt)
	$(CYCLE_SEARCH) report

# The cycle of highest power in u_tile[0]'s cells within 10 um of the
# worst drop of its average run, on the worse rail. That drop is local, and
# this cycle can drop more there than the level's busiest cycle.
.PHONY: cycle-local
cycle-local:
	$(CYCLE_SEARCH) local
	$(call VCD_CYCLES,cycles,$(CYCLE_DIR)/local/local_map.txt,$(CYCLE_DIR)/local/cycles.txt)
	$(CYCLE_SEARCH) local-pick

# ===============================================================
# Candidate cycles in sign-off
# ===============================================================

# Sign-off's power check over each candidate's one-cycle window, two runs
# at a time, then the highest of each level. A run whose report stands
# beside a copy of the same configuration is kept.
CYCLE_PARALLEL ?= 2

.PHONY: cycle-confirm
cycle-confirm:
	$(CYCLE_SEARCH) confirm --tile-config signoff/$(CYCLE_TILE_CONFIG).toml --top-config signoff/$(CYCLE_TOP_CONFIG).toml
	xargs -P $(CYCLE_PARALLEL) -L 1 sh -c 'if cmp -s $$0 $$1.toml && test -f $$1/report.json; then exit 0; fi; \
	    rm -f $$1.toml; $(call signoff_run,$$0) --only power -j $(CYCLE_JOBS) --out $$1 > $$1.log 2>&1 && cp $$0 $$1.toml' \
	    < $(CYCLE_DIR)/confirm/runs.txt
	$(CYCLE_SEARCH) pick

# The committed one-cycle configurations of the grade. The top's draws
# every tile at the highest tile's busiest cycle. The tile's local cycle
# gets a configuration of its own.
.PHONY: busiest-configs
busiest-configs:
	$(CYCLE_SEARCH) configs --tile-config signoff/$(CYCLE_TILE_CONFIG).toml --top-config signoff/$(CYCLE_TOP_CONFIG).toml

# ===============================================================
# Drop at the busiest cycle
# ===============================================================

# Sign-off's power and drop of each level on its busiest cycle, the block
# drop at every tile cell on those two runs, then the check on all figures.
# A failed run still leaves its report for the check to judge.
BUSIEST_DIR        = $(CYCLE_DIR)/drop
BUSIEST_CHECK_ARGS ?=
BUSIEST_INPUTS     = --busiest $(CYCLE_DIR)/busiest.json --tile-run $(BUSIEST_DIR)/tile --top-run $(BUSIEST_DIR)/top \
    --block-log $(BUSIEST_DIR)/block/block_drop.log --local $(CYCLE_DIR)/local/local.json \
    --local-tile-run $(BUSIEST_DIR)/local_tile --local-block-log $(BUSIEST_DIR)/local_block/block_drop.log

.PHONY: busiest-drop
busiest-drop:
	@mkdir -p $(BUSIEST_DIR)
	-$(call signoff_run,signoff/$(CYCLE_TILE_CONFIG)_busiest.toml) --only power,ir -j $(CYCLE_JOBS) --out $(BUSIEST_DIR)/tile
	-$(call signoff_run,signoff/$(CYCLE_TOP_CONFIG)_busiest.toml) --only power,ir -j $(CYCLE_JOBS) --out $(BUSIEST_DIR)/top
	-$(MAKE) block-drop DROP_TILE_RUN=$(BUSIEST_DIR)/tile DROP_TOP_RUN=$(BUSIEST_DIR)/top DROP_BUILD=$(BUSIEST_DIR)/block \
	    > $(BUSIEST_DIR)/block_drop.log 2>&1
	-$(call signoff_run,signoff/$(CYCLE_TILE_CONFIG)_local.toml) --only power,ir -j $(CYCLE_JOBS) --out $(BUSIEST_DIR)/local_tile
	-$(MAKE) block-drop DROP_TILE_RUN=$(BUSIEST_DIR)/local_tile DROP_TOP_RUN=$(BUSIEST_DIR)/top \
	    DROP_BUILD=$(BUSIEST_DIR)/local_block > $(BUSIEST_DIR)/local_block_drop.log 2>&1
	@$(MAKE) --no-print-directory busiest-check

.PHONY: busiest-check
busiest-check:
	@python3 $(CYCLE_SCRIPTS)/busiest_check.py --grade $(CYCLE_GRADE) $(BUSIEST_INPUTS) $(BUSIEST_CHECK_ARGS)

# ===============================================================
# Bad inputs
# ===============================================================

# Each bad case must fail with its own message: a limit below the figure,
# a cut report, a missing block log, a top that draws the tiles at the
# workload's average and a tile run one cycle off the chosen one.
BUSIEST_CASES = $(CYCLE_DIR)/drop/bad

# $(call busiest_bad,NAME,ARGUMENTS,MESSAGE)
busiest_bad = if python3 $(CYCLE_SCRIPTS)/busiest_check.py --grade $(CYCLE_GRADE) $(2) > $(BUSIEST_CASES)/$(1).out 2>&1; then \
        echo "FAIL  $(1) was accepted"; exit 1; \
    elif grep -q "$(3)" $(BUSIEST_CASES)/$(1).out; then \
        echo "PASS  $(1) rejected: $$(grep -m1 "$(3)" $(BUSIEST_CASES)/$(1).out)"; \
    else \
        echo "FAIL  $(1) rejected for another reason:"; cat $(BUSIEST_CASES)/$(1).out; exit 1; \
    fi


.PHONY: busiest-drop-test
busiest-drop-test:
	@rm -rf $(BUSIEST_CASES) && mkdir -p $(BUSIEST_CASES)/cut $(BUSIEST_CASES)/average
	@head -c 2000 $(BUSIEST_DIR)/tile/report.json > $(BUSIEST_CASES)/cut/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["checks"]["power"]["figures"]["macro_power_mw"]["value"] = float(sys.argv[2]) * 12; \
	    json.dump(report, open(sys.argv[3], "w"))' \
	    $(BUSIEST_DIR)/top/report.json \
	    $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_DIR)/$(CYCLE_TILE_CONFIG)/report.json) \
	    $(BUSIEST_CASES)/average/report.json
	@$(call busiest_bad,limit,$(BUSIEST_INPUTS) --tile-limit-pct 0.01,FAIL  tile VDD at its busiest cycle)
	@$(call busiest_bad,cut_report,$(BUSIEST_INPUTS:$(BUSIEST_DIR)/tile=$(BUSIEST_CASES)/cut),cannot read)
	@$(call busiest_bad,no_block_log,$(BUSIEST_INPUTS:%/block_drop.log=%/absent.log),cannot read)
	@$(call busiest_bad,average_tiles,$(BUSIEST_INPUTS:$(BUSIEST_DIR)/top=$(BUSIEST_CASES)/average),FAIL  tiles at the top)
	@python3 -c 'import json, sys; busiest = json.load(open(sys.argv[1])); busiest["tile"]["cycle"] += 1; \
	    busiest["tile"]["from_ns"] += $(CORE_PERIOD_PS) / 1000; busiest["tile"]["to_ns"] += $(CORE_PERIOD_PS) / 1000; \
	    json.dump(busiest, open(sys.argv[2], "w"))' $(CYCLE_DIR)/busiest.json $(BUSIEST_CASES)/next_cycle.json
	@$(call busiest_bad,next_cycle,$(BUSIEST_INPUTS:$(CYCLE_DIR)/busiest.json=$(BUSIEST_CASES)/next_cycle.json),not cycle)

# ===============================================================
# Charge store of each level
# ===============================================================

# Wire and cell input capacitance at TT, for the grid's time constant
.PHONY: level-capacitance
level-capacitance:
	@mkdir -p $(CYCLE_DIR)
	@for level in $(CYCLE_TILE_CONFIG) $(CYCLE_TOP_CONFIG); do \
	    echo "$$level:"; \
	    python3 $(CYCLE_SCRIPTS)/level_capacitance.py --netlist $(SIGNOFF_DIR)/$$level/layout/final.v \
	        --spef $(SIGNOFF_DIR)/$$level/parasitics/TT.spef --liberty $(call corner_libs,TT) \
	        > $(CYCLE_DIR)/capacitance_$$level.txt || { cat $(CYCLE_DIR)/capacitance_$$level.txt; exit 1; }; \
	    cat $(CYCLE_DIR)/capacitance_$$level.txt; \
	done

# ===============================================================
# All steps
# ===============================================================

# The search, the drop on the committed one-cycle configurations, their
# bad inputs and the time constant, one after another
.PHONY: cycle-checks
cycle-checks:
	$(MAKE) cycle-sim
	$(MAKE) cycle-search
	$(MAKE) cycle-local
	$(MAKE) cycle-confirm
	$(MAKE) busiest-drop
	$(MAKE) busiest-drop-test
	$(MAKE) level-capacitance

# ===============================================================
# Speed grade 1500
# ===============================================================

G1500_CYCLE := g1500-cycle-checks g1500-cycle-sim g1500-cycle-search g1500-cycle-local g1500-cycle-confirm g1500-busiest-configs \
               g1500-busiest-drop g1500-busiest-check g1500-busiest-drop-test g1500-level-capacitance

.PHONY: $(G1500_CYCLE)
$(G1500_CYCLE): g1500-%:
	$(g1500_make) $*
