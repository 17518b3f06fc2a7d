# ---------------------------------------------------------------
# ir.mk  static drop of the block, top and tile summed
# ---------------------------------------------------------------

DROP_BUILD    := $(BUILD)/checks/block_drop
DROP_TILE_RUN ?= $(SIGNOFF_DIR)/bcjr_tile$(GRADE_SUFFIX)
DROP_TOP_RUN  ?= $(SIGNOFF_DIR)/bcjr_top$(GRADE_SUFFIX)
DROP_THREADS  ?= 4
DROP_ARGS     ?=

# ===============================================================
# Supply shapes
# ===============================================================

# $(call drop_shapes,RUN_DIR,NAME)
drop_shapes = test -r $(1)/layout/final.odb || { echo "cannot read $(1)/layout/final.odb"; exit 1; }; \
    ODB=$(1)/layout/final.odb SHAPES=$(DROP_BUILD)/$(2).shapes \
    openroad -exit -no_init -no_splash -threads $(DROP_THREADS) checks/ir/grid_shapes.tcl \
        > $(DROP_BUILD)/$(2).shapes.log 2>&1 || { cat $(DROP_BUILD)/$(2).shapes.log; exit 1; }

# ===============================================================
# Block drop
# ===============================================================

# The log is shown once the check ends, and the check's status is the
# target's. Every site's and tile cell's drop stands in the build folder.
.PHONY: block-drop
block-drop:
	@echo "block drop, tile run $(DROP_TILE_RUN) under top run $(DROP_TOP_RUN)"
	@rm -rf $(DROP_BUILD) && mkdir -p $(DROP_BUILD)
	@$(call drop_shapes,$(DROP_TILE_RUN),tile)
	@$(call drop_shapes,$(DROP_TOP_RUN),top)
	@{ OPENBLAS_NUM_THREADS=$(DROP_THREADS) OMP_NUM_THREADS=$(DROP_THREADS) python3 checks/ir/block_drop.py \
	      --tile-run $(DROP_TILE_RUN) --top-run $(DROP_TOP_RUN) \
	      --tile-shapes $(DROP_BUILD)/tile.shapes --top-shapes $(DROP_BUILD)/top.shapes \
	      --out $(DROP_BUILD) $(DROP_ARGS) > $(DROP_BUILD)/block_drop.log 2>&1; \
	  status=$$?; cat $(DROP_BUILD)/block_drop.log; exit $$status; }

# ===============================================================
# Block drop on links to the runs
# ===============================================================

# Sign-off's copies of the project hold only each run's report, so the
# block drop there reads links to the runs under SIGNOFF_RUNS. A file
# already in place is kept, so that a fault planted in it stays.
DROP_LINKS    ?= $(BUILD)/checks/drop_inputs
DROP_TOP_NAME ?= bcjr_top$(GRADE_SUFFIX)
drop_files    := layout/final.odb $(foreach net,VDD VSS,$(foreach kind,tcl current.csv voltage.csv,ir/$(net).$(kind)))

.PHONY: drop-links block-drop-links
drop-links:
	@for run in bcjr_tile$(GRADE_SUFFIX) $(DROP_TOP_NAME); do \
	    for file in $(drop_files); do \
	        test -r $(SIGNOFF_RUNS)/$$run/$$file || { echo "cannot read $(SIGNOFF_RUNS)/$$run/$$file"; exit 1; }; \
	        mkdir -p $(DROP_LINKS)/$$run/$$(dirname $$file) && \
	        { test -e $(DROP_LINKS)/$$run/$$file || ln -s $(SIGNOFF_RUNS)/$$run/$$file $(DROP_LINKS)/$$run/$$file; } || exit 1; \
	    done; \
	done

block-drop-links: drop-links
	@$(MAKE) --no-print-directory block-drop DROP_TILE_RUN=$(DROP_LINKS)/bcjr_tile$(GRADE_SUFFIX) DROP_TOP_RUN=$(DROP_LINKS)/$(DROP_TOP_NAME)
