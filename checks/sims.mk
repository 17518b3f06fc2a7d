# ---------------------------------------------------------------
# sims.mk  scan shift and four-state simulations of both levels
# ---------------------------------------------------------------

SIM_SEED         ?= 1
SIM_TILE_NETLIST ?= $(BUILD)/tile/final.v
SIM_TOP_NETLIST  ?= $(BUILD)/top/final.v
SIM_TILE_RTL     ?= $(rtl.tile)
SIM_TOP_RTL      ?= $(rtl.top)

SIM_BUILD := $(BUILD)/checks

# ===============================================================
# Cell models
# ===============================================================

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so each gets a renamed copy, without the primitives that the RVT
# files already define, and the list names the RVT files first for the same
# reason. Every flop and latch output gets 10 ps of delay, so that a flop
# behind a deeper clock tree never takes the new value of the flop before it
# in a simulation without timing.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v

$(SIM_BUILD)/cells/cells.f: $(CELL_MODELS) checks/sims.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(CELL_MODELS); do \
	    name=$$(basename $$model .v); \
	    sed -e 's/^\([[:space:]]*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' $$model > $(@D)/$${name}_R.v; \
	    for vt in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' \
	            $(@D)/$${name}_R.v > $(@D)/$${name}_$$vt.v; \
	    done; \
	done
	@printf "%s\n" $(@D)/*_R.v $(@D)/*_L.v $(@D)/*_SL.v > $@

# ===============================================================
# Verdict
# ===============================================================

# A run passes on the simulator's exit status together with the bench's
# closing line, so a run that stops early fails.
# $(call sim_verdict,LOG,STATUS)
sim_verdict = cat $(1); test $(2) -eq 0 && tail -n 1 $(1) | grep -Eq '^[0-9]+ passed, 0 failed$$'

# ===============================================================
# Scan shift
# ===============================================================

# $(call scan_shift,RUN_DIR,TOP,NETLISTS)
scan_shift = rm -rf $(1) && mkdir -p $(1) && \
    python3 checks/scan_shift/trace_chains.py --top $(2) --cells $$(cat $(SIM_BUILD)/cells/cells.f) \
        --output $(1)/scan_chains.sv $(3) && \
    { echo $(1)/scan_chains.sv; echo checks/scan_shift/scan_shift_tb.sv; \
      cat $(SIM_BUILD)/cells/cells.f; printf '%s\n' $(3); } > $(1)/files.f && \
    { $(call four_state_sim,$(1)/files.f,scan_shift_tb,$(SIM_SEED)) > $(1)/sim.log 2>&1; \
      status=$$?; $(call sim_verdict,$(1)/sim.log,$$status); }

.PHONY: scan-shift scan-shift-tile scan-shift-top

scan-shift-tile: $(SIM_BUILD)/cells/cells.f
	@echo "scan shift, tile netlist $(SIM_TILE_NETLIST)"
	@$(call scan_shift,$(SIM_BUILD)/scan_tile,bcjr_tile,$(SIM_TILE_NETLIST))

scan-shift-top: $(SIM_BUILD)/cells/cells.f
	@echo "scan shift, top netlist $(SIM_TOP_NETLIST) with tile netlist $(SIM_TILE_NETLIST)"
	@$(call scan_shift,$(SIM_BUILD)/scan_top,bcjr_top,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST))

scan-shift: scan-shift-tile scan-shift-top

# ===============================================================
# Four states after reset
# ===============================================================

# The RTL instantiates the LVT clock gate, so its runs take the model in
# checks/four_state. Netlist runs take the renamed kit cell. core_clk runs
# at the grade's period.
# $(call four_state,RUN_DIR,BENCH,SOURCES)
four_state = rm -rf $(1) && mkdir -p $(1) && \
    printf '%s\n' checks/four_state/$(2).sv $(3) > $(1)/files.f && \
    { $(call four_state_sim,$(1)/files.f,$(2),$(SIM_SEED)) +core_period_ps=$(CORE_PERIOD_PS) > $(1)/sim.log 2>&1; \
      status=$$?; $(call sim_verdict,$(1)/sim.log,$$status); }

RTL_CLOCK_GATE := checks/four_state/ICGx1_ASAP7_75t_L.v

.PHONY: four-state four-state-tile four-state-top four-state-tile-rtl four-state-top-rtl

four-state-tile-rtl:
	@echo "four states, tile RTL"
	@$(call four_state,$(SIM_BUILD)/four_state_tile_rtl,four_state_tile_tb,$(strip $(SIM_TILE_RTL)) $(RTL_CLOCK_GATE))

four-state-top-rtl:
	@echo "four states, top RTL"
	@$(call four_state,$(SIM_BUILD)/four_state_top_rtl,four_state_top_tb,$(strip $(SIM_TOP_RTL)) $(RTL_CLOCK_GATE))

four-state-tile: $(SIM_BUILD)/cells/cells.f
	@echo "four states, tile netlist $(SIM_TILE_NETLIST)"
	@$(call four_state,$(SIM_BUILD)/four_state_tile,four_state_tile_tb,$$(cat $<) $(SIM_TILE_NETLIST))

four-state-top: $(SIM_BUILD)/cells/cells.f
	@echo "four states, top netlist $(SIM_TOP_NETLIST) with tile netlist $(SIM_TILE_NETLIST)"
	@$(call four_state,$(SIM_BUILD)/four_state_top,four_state_top_tb,$$(cat $<) $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST))

four-state: four-state-tile-rtl four-state-tile four-state-top-rtl four-state-top

# ===============================================================
# Reset crossings
# ===============================================================

# The two benches of the reset crossings on the RTL of a top's patched copy,
# at the grade's period, two seeds each. A run passes on the simulator's exit
# status with the bench's closing line.
CROSSING_SOURCE ?= $(ECO_SOURCE)
CROSSING_BUILD  ?= $(SIM_BUILD)/crossing_benches
CROSSING_PERIOD := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')

.PHONY: crossing-benches
crossing-benches:
	@rm -rf $(CROSSING_BUILD) && mkdir -p $(CROSSING_BUILD)
	@{ ls $(CROSSING_SOURCE)/rtl/common/*.sv $(CROSSING_SOURCE)/rtl/tile/*.sv $(CROSSING_SOURCE)/rtl/top/*.sv; \
	   echo $(CURDIR)/tb/models/ICGx1_ASAP7_75t_L.v; } > $(CROSSING_BUILD)/rtl.f
	@failed=0; for bench in bcjr_powerup_tb bcjr_read_fail_tb; do \
	    for seed in 1 2; do \
	        run=$(CROSSING_BUILD)/$${bench}_$$seed; mkdir -p $$run; \
	        { cat $(CROSSING_BUILD)/rtl.f; echo $(CURDIR)/tests/benches/$$bench.sv; } > $$run/files.f; \
	        ( cd $$run && $(call four_state_sim,files.f,$$bench,$$seed) +seed=$$seed +period_ns=$(CROSSING_PERIOD) > sim.log 2>&1 ); \
	        status=$$?; \
	        if test $$status -eq 0 && grep -q '^BENCH PASS' $$run/sim.log; then \
	            echo "PASS  $$bench seed $$seed at $(CROSSING_PERIOD) ns"; \
	        else \
	            echo "FAIL  $$bench seed $$seed at $(CROSSING_PERIOD) ns: $$(grep -m1 'BENCH FAIL\|rror' $$run/sim.log)"; failed=1; \
	        fi; \
	    done; \
	done; exit $$failed
