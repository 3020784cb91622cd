# SYNTHESIS
# $(call synthesize,LOG): the caller exports DESIGN, RTL_FILES, SDC_FILE, SYNTH_DIR,
# SYNTH_LIBS, DONT_USE_CELLS, CLOCK_GATE_CELL, SIGNOFF_DIR and THREADS; SYNTH_PARAMETERS,
# SYNTH_BLACKBOXES, SYNTH_KEEP_MIN_SIZE, SYNTH_EFFORT and SYNTH_AIM are optional.
GATESYN ?= gatesyn
synthesize = $(GATESYN) tools/synth.tcl 2>&1 | tee $(1)

# PLACE AND ROUTE
# $(call layout,SCRIPT,LOG): one session of OpenROAD commands.
LAYPNR ?= laypnr
layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
POPPY ?= poppy
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)

# EQUIVALENCE
# $(call prove,JOB,LOG): the job file names the reference, the netlist, the clocks
# and its thread count.
EQCHECK ?= eqcheck
prove = $(EQCHECK) --config $(1) 2>&1 | tee $(2)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
