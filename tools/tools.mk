# ---------------------------------------------------------------
# tools.mk  tool commands behind the Makefile's steps
# ---------------------------------------------------------------

comma := ,
space := $(subst ,, )

# ===============================================================
# Versions
# ===============================================================

# Part of every step's signature, so a new tool version redoes the steps.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1) / $(shell laypnr --version 2>&1 | head -1) / $(shell eqcheck --version 2>&1 | head -1)

# ===============================================================
# Synthesis (gatesyn)
# ===============================================================

# The summary gets the result note, which times the netlist by the layout
# estimate (wires, clock tree, port buffers) that synthesis built for.
# $(call synthesize,LEVEL,LOG,ENVIRONMENT)
synthesize = { $(3) gatesyn tools/synth.tcl $(1) > $(2) 2>&1 || { tail -5 $(2); false; }; } && \
    sed -n 's/^Note: \[FLOW-040\] /estimate         /p' $(2) >> $(dir $(2))synth_summary.txt

# Synthesis of a patched copy of the sources, from the copy's root, where
# the script finds rtl/
# $(call synthesize_copy,COPY,LEVEL,LOG,ENVIRONMENT)
synthesize_copy = { cd $(1) && $(4) gatesyn $(CURDIR)/tools/synth.tcl $(2) > $(3) 2>&1 || { tail -5 $(3); false; }; } && \
    sed -n 's/^Note: \[FLOW-040\] /estimate         /p' $(3) >> $(dir $(3))synth_summary.txt

# Reference for the equivalence check: the RTL as word-level cells, without
# the scan outputs, which the RTL ties low and the layout stitches.
# $(call synth_reference,TOP,SOURCES,BLACK_BOXES,OUTPUT,LOG)
synth_reference = { gatesyn ref --top $(1) $(addprefix --lib ,$(LIB_FILES_SS)) $(addprefix --blackbox ,$(3)) \
    --remove-port scan_out --findings $(4).found -o $(4) $(2) > $(5) 2>&1 || { tail -5 $(5); false; }; }

# ===============================================================
# Layout (laypnr)
# ===============================================================

# $(call layout_step,SCRIPT,LOG,ENVIRONMENT)
layout_step = { $(3) laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(2) $(1) > /dev/null || { tail -5 $(2); false; }; }

# Hooks that a level's stages source by the name in their environment, for
# the layout tool's own commands
layout_hooks.top    := tools/hooks/top_net_layers.tcl
layout_hook_env.top := NET_LAYER_HOOK=$(CURDIR)/tools/hooks/top_net_layers.tcl

# Netlist of a saved layout, for the equivalence check
# $(call layout_netlist,ODB,NETLIST,LOG)
layout_netlist = { printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) | \
    laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(3) /dev/stdin > /dev/null || { tail -5 $(3); false; }; }

# ===============================================================
# GDS merge (KLayout)
# ===============================================================

# $(call gds_merge,DESIGN,DEF,CELL_GDS,OUTPUT,TECH_LYT,LOG)
gds_merge = { klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(3)" -rd seal_file= \
    -rd out_file=$(4) -rd tech_file=$(5) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(6) 2>&1 || { tail -5 $(6); false; }; }

# $(call klayout_tech,LEFS,REFERENCE_DIR,OUTPUT)
klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(3) --lef-files $(1) --reference-dir $(2)

# ===============================================================
# Equivalence (eqcheck)
# ===============================================================

# The job runs in the real folder behind the build link, with its inputs in
# in/ one folder below: eqcheck refuses a path through a link and inputs in
# its working folder.
# $(call equivalence_job,DIR,TOP,CLOCKS,CONTROL_RULE)
equivalence_job = sed -e "s|@TOP@|$(2)|g" \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIB_FILES_SS)))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(3)))|" \
    -e "s|@CONTROL_RULE@|$(4)|" -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(NUM_THREADS)|" \
    tools/eqcheck/job.yaml.in > $(1)/job.yaml

# Inputs of the equivalence steps, part of their signatures
EQUIVALENCE_FILES := tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py

# Scan outputs leave the netlist copy as they left the reference.
# $(call equivalence_netlist,TOP,NETLIST,OUTPUT)
equivalence_netlist = python3 tools/eqcheck/drop_outputs.py $(1) scan_out $(2) $(3)

# Only exit 0 is a proof; 1 is a difference and 2 no answer.
# $(call equivalence,DIR,LOG)
equivalence = cd $(1) && { eqcheck --config job.yaml > $(2) 2>&1 || { tail -3 $(2); false; }; }

# ===============================================================
# Sign-off
# ===============================================================

# $(call signoff_run,CONFIGURATION)
signoff_run = signoff run $(1)

# ===============================================================
# Simulation (Poppy)
# ===============================================================

# Four states, every flop unknown at the start. Netlists run on the kit's
# cell models with their specify blocks off.
# $(call four_state_sim,FILE_LIST,TOP,SEED)
four_state_sim = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(NUM_THREADS) --build-threads $(NUM_THREADS)

# Two states, with every flop of the named modules' instances started at a
# value drawn from the seed. The simulator marks this mode as a trial.
# $(call two_state_sim,FILE_LIST,TOP,SEED,MODULES)
two_state_sim = poppy sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) $(addprefix --two-state-module ,$(4)) \
    --threads $(NUM_THREADS) --build-threads $(NUM_THREADS)

# Four states, with every net of the design dumped to a VCD for the
# busiest-cycle search
# $(call vcd_sim,FILE_LIST,TOP,SEED,VCD)
vcd_sim = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify -vcd $(4) \
    --threads $(NUM_THREADS) --build-threads $(NUM_THREADS)
