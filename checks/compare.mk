# ---------------------------------------------------------------
# compare.mk  release comparisons run side by side
# ---------------------------------------------------------------

COMPARE_BUILD       := $(BUILD)/compare
COMPARE_RELEASE     := 154a199
COMPARE_BENCH       := tests/benches/bcjr_compare_tb.sv
COMPARE_GATE        := checks/four_state/ICGx1_ASAP7_75t_L.v
COMPARE_PATCH       := eco/metal_revision_rtl.patch
COMPARE_TOPS        := release_1_1_bcjr_top bcjr_top eco_bcjr_top

COMPARE_SEEDS       ?= 84
COMPARE_X_SEEDS     ?= 4
COMPARE_ECO_SEEDS   ?= 8
COMPARE_FAULT_SEEDS ?= 4
COMPARE_CYCLES      ?= 150000
COMPARE_JOBS        ?= 3

# Runs go side by side, so each simulation takes one thread. The simulator
# still keeps close to two cores busy a run, so three runs fill six.
compare compare-eco compare-faults: NUM_THREADS := 1

# ===============================================================
# Sources
# ===============================================================

# Each copy's modules take a prefix, so that release 1.1, release 1.2 and
# the ECO copy elaborate together under one bench. The clock gate model is
# shared, since the kit cell has the same name in every release.
# $(call compare_rename,DIR,PREFIX)
compare_rename = modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1)/rtl/*/*.sv); \
    test -n "$$modules" || { echo "no modules in $(1)/rtl"; exit 1; }; \
    for module in $$modules; do \
        sed -i "s/\b$$module\b/$(2)$$module/g" $(1)/rtl/*/*.sv || exit 1; \
    done; \
    ls $(1)/rtl/common/*.sv $(1)/rtl/top/*.sv $(1)/rtl/tile/*.sv > $(1)/files.f

# $(call compare_files,RELEASE_1_2_FILES,ECO_DIR,OUTPUT)
compare_files = { echo $(COMPARE_BENCH); echo $(COMPARE_GATE); cat $(1); \
    cat $(COMPARE_BUILD)/release_1.1/files.f $(2)/files.f; } > $(3)

.PHONY: compare-source
compare-source:
	@rm -rf $(COMPARE_BUILD)/release_1.1 $(COMPARE_BUILD)/eco
	@mkdir -p $(COMPARE_BUILD)/release_1.1 $(COMPARE_BUILD)/eco
	@echo "release 1.1 RTL from commit $(COMPARE_RELEASE)"
	@git archive $(COMPARE_RELEASE) rtl | tar -x -C $(COMPARE_BUILD)/release_1.1
	@$(call compare_rename,$(COMPARE_BUILD)/release_1.1,release_1_1_)
	@echo "ECO copy: rtl/ with $(COMPARE_PATCH)"
	@cp -r rtl $(COMPARE_BUILD)/eco/rtl
	@patch -s -p1 -d $(COMPARE_BUILD)/eco < $(COMPARE_PATCH)
	@$(call compare_rename,$(COMPARE_BUILD)/eco,eco_)
	@printf '%s\n' $(rtl.top) > $(COMPARE_BUILD)/release_1.2.f
	@$(call compare_files,$(COMPARE_BUILD)/release_1.2.f,$(COMPARE_BUILD)/eco,$(COMPARE_BUILD)/files.f)

# ===============================================================
# Runs
# ===============================================================

# A run passes on the simulator's exit status together with the bench's
# closing line. Each run leaves its result in a file of its own, and the
# commands hold no single quote, since each runs under sh -c.
# $(call compare_verdict,LOG,STATUS,RESULT,START)
compare_verdict = if test $(2) -eq 0 && grep -q "^compare PASS" $(1); then \
        echo "$(4) start, $$(grep "^compare PASS" $(1))" > $(3); \
    else \
        { echo "$(4) start, compare FAIL $(notdir $(1)) exit $(2)"; \
          grep -m 1 -E "difference|buffer gates|INFO|not answered|rror" $(1); } > $(3); false; \
    fi

# $(call compare_two_state,FILES,MODE,SEED,RUN_DIR)
compare_two_state = $(call two_state_sim,$(1),bcjr_compare_tb,$(3),$(COMPARE_TOPS)) \
    +mode=$(2) +seed=$(3) +cycles=$(COMPARE_CYCLES) > $(4)/random_$(3).log 2>&1; \
    $(call compare_verdict,$(4)/random_$(3).log,$$?,$(4)/random_$(3).result,random)

# $(call compare_four_state,FILES,MODE,SEED,RUN_DIR)
compare_four_state = $(call four_state_sim,$(1),bcjr_compare_tb,$(3)) \
    +mode=$(2) +seed=$(3) +cycles=$(COMPARE_CYCLES) > $(4)/unknown_$(3).log 2>&1; \
    $(call compare_verdict,$(4)/unknown_$(3).log,$$?,$(4)/unknown_$(3).result,unknown)

# The seeds run COMPARE_JOBS at a time, and the result lines are printed in
# seed order whatever the outcome.
# $(call compare_batch,FIRST_SEED,LAST_SEED,COMMAND,RESULTS)
compare_batch = seq $(1) $(2) | xargs -P $(COMPARE_JOBS) -I SEED sh -c '$(3)'; \
    status=$$?; ls $(4) > /dev/null && cat $$(ls $(4) | sort -V) && test $$status -eq 0

# The runs from unknown states take seeds of their own, 1001 and up, so
# that their stimulus differs from the random starts'.
COMPARE_X_FIRST := 1001
COMPARE_X_LAST  := $(shell expr $(COMPARE_X_FIRST) + $(COMPARE_X_SEEDS) - 1)

.PHONY: compare compare-eco
compare: compare-source
	@rm -rf $(COMPARE_BUILD)/release && mkdir -p $(COMPARE_BUILD)/release
	@echo "release 1.1 against release 1.2: $(COMPARE_SEEDS) random starts and $(COMPARE_X_SEEDS) unknown starts, $(COMPARE_CYCLES) cycles each"
	@status=0; \
	 $(call compare_batch,1,$(COMPARE_SEEDS),$(call compare_two_state,$(COMPARE_BUILD)/files.f,release,SEED,$(COMPARE_BUILD)/release),$(COMPARE_BUILD)/release/random_*.result) || status=1; \
	 $(call compare_batch,$(COMPARE_X_FIRST),$(COMPARE_X_LAST),$(call compare_four_state,$(COMPARE_BUILD)/files.f,release,SEED,$(COMPARE_BUILD)/release),$(COMPARE_BUILD)/release/unknown_*.result) || status=1; \
	 test $$status -eq 0

compare-eco: compare-source
	@rm -rf $(COMPARE_BUILD)/eco_runs && mkdir -p $(COMPARE_BUILD)/eco_runs
	@echo "release 1.2 against the ECO copy: $(COMPARE_ECO_SEEDS) random starts, $(COMPARE_CYCLES) cycles each"
	@$(call compare_batch,1,$(COMPARE_ECO_SEEDS),$(call compare_two_state,$(COMPARE_BUILD)/files.f,eco,SEED,$(COMPARE_BUILD)/eco_runs),$(COMPARE_BUILD)/eco_runs/random_*.result)

# ===============================================================
# Planted faults
# ===============================================================

# Each fault is a scratch copy of rtl/ with one line edited, and every one
# of its runs must end on a difference that the bench reports. A fault
# whose edit matches nothing, or whose runs pass or end without a bench
# message, fails the target.
fault_levels.file     := top/bcjr_commit_cdc.sv
fault_levels.edit     := s/load_levels      <= load_later;/load_levels      <= load_delayed;/
fault_output_gate.file := tile/bcjr_llr_buffer.sv
fault_output_gate.edit := s/output_load || !valid_n_q || !rst_n;/output_load || !valid_n_q;/
fault_engine_gate.file := tile/bcjr_tile.sv
fault_engine_gate.edit := s/enable_q || !reset_n_q || busy || llr_valid;/enable_q || !reset_n_q || busy;/
fault_eco_bit.file    := top/bcjr_apb_regs.sv
fault_eco_bit.edit    := s/read_value\[15:12\] = METAL_REVISION;/read_value[19:16] = METAL_REVISION;/

COMPARE_FAULTS := levels output_gate engine_gate

# $(call fault_copy,DIR,FILE,EDIT)
fault_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && sed -i -e '$(3)' $(1)/rtl/$(2) && \
    if cmp -s rtl/$(2) $(1)/rtl/$(2); then echo "edit matched nothing in $(2)"; false; fi

# $(call fault_runs,NAME,MODE,FILES,RUN_DIR)
fault_runs = for seed in $$(seq 1 $(COMPARE_FAULT_SEEDS)); do \
        if $(call two_state_sim,$(3),bcjr_compare_tb,$$seed,$(COMPARE_TOPS)) +mode=$(2) +seed=$$seed \
                +cycles=$(COMPARE_CYCLES) > $(4)/$(1)_$$seed.log 2>&1; then \
            echo "FAIL    $(1) seed $$seed: no difference found"; exit 1; \
        fi; \
        message=$$(grep -m 1 -E 'difference in core cycle|buffer gates|INFO read' $(4)/$(1)_$$seed.log) || \
            { echo "FAIL    $(1) seed $$seed: ended without a bench message"; tail -3 $(4)/$(1)_$$seed.log; exit 1; }; \
        echo "caught  $(1) seed $$seed: $$message"; \
    done

# A fault in release 1.2 runs in the release mode.
# $(call fault_release,NAME)
fault_release = $(call fault_copy,$(COMPARE_BUILD)/faults/$(1),$(fault_$(1).file),$(fault_$(1).edit)) && \
    sed 's|^rtl/|$(COMPARE_BUILD)/faults/$(1)/rtl/|' $(COMPARE_BUILD)/release_1.2.f > $(COMPARE_BUILD)/faults/$(1)/release_1.2.f && \
    $(call compare_files,$(COMPARE_BUILD)/faults/$(1)/release_1.2.f,$(COMPARE_BUILD)/eco,$(COMPARE_BUILD)/faults/$(1)/files.f) && \
    $(call fault_runs,$(1),release,$(COMPARE_BUILD)/faults/$(1)/files.f,$(COMPARE_BUILD)/faults/$(1))

# A wrong ECO copy runs in the ECO mode: one without the patch, and one
# whose patch sets INFO[19:16] in place of INFO[15:12].
# $(call fault_eco,NAME,PATCH,EDIT)
fault_eco = dir=$(COMPARE_BUILD)/faults/$(1); rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && \
    $(if $(2),patch -s -p1 -d $$dir < $(2) &&) \
    $(if $(3),sed -i -e '$(3)' $$dir/rtl/$(fault_eco_bit.file) && grep -q 'read_value\[19:16\]' $$dir/rtl/$(fault_eco_bit.file) &&) \
    $(call compare_rename,$$dir,eco_) && \
    $(call compare_files,$(COMPARE_BUILD)/release_1.2.f,$$dir,$$dir/bench.f) && \
    $(call fault_runs,$(1),eco,$$dir/bench.f,$$dir)

.PHONY: compare-faults
compare-faults: compare-source
	@rm -rf $(COMPARE_BUILD)/faults && mkdir -p $(COMPARE_BUILD)/faults
	@$(foreach fault,$(COMPARE_FAULTS),$(call fault_release,$(fault)) && ) true
	@$(call fault_eco,eco_unpatched,,)
	@$(call fault_eco,eco_bit,$(COMPARE_PATCH),$(fault_eco_bit.edit))
