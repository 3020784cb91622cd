# SYNTHESIS
# $(call synthesize,LOG): the caller exports DESIGN, RTL_FILES, SDC_FILE, SYNTH_DIR,
# SYNTH_LIBS, DONT_USE_CELLS, CLOCK_GATE_CELL, SIGNOFF_DIR and THREADS; SYNTH_PARAMETERS,
# SYNTH_BLACKBOXES, SYNTH_KEEP_MIN_SIZE, SYNTH_EFFORT and SYNTH_AIM are optional.
GATESYN ?= gatesyn
synthesize = $(GATESYN) tools/synth.tcl 2>&1 | tee $(1)

# PLACE AND ROUTE
# $(call layout,SCRIPT,LOG): one session of OpenROAD commands. The stage scripts source LAYOUT_HOOKS
# for the steps that need the tool's own commands.
LAYPNR ?= laypnr
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
layout = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG,PLUSARGS) on THREADS threads
POPPY ?= poppy
simulate = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(5) \
           2>&1 | tee $(4)

# $(call simulate_cells,FILE_LIST,TOP,SEED,LOG,PLUSARGS): the same with the specify blocks of the kit's
# cell models off, for netlists without delays.
simulate_cells = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) \
                 --seed $(3) $(5) 2>&1 | tee $(4)

# EQUIVALENCE
# $(call prove,LOG): the caller exports PROOF_TOP, PROOF_RTL, PROOF_NETLIST, PROOF_SYNTH_DIR, PROOF_LIBS,
# PROOF_CLOCKS, PROOF_HELD, PROOF_DROPPED, PROOF_DIR and THREADS, and PROOF_EXPECT=different for a
# netlist that must fail.
EQCHECK ?= eqcheck
prove = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/eqcheck/prove.sh 2>&1 | tee $(1)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# GATE-LEVEL SIMULATION
# $(call simulate_netlist,FILE_LIST,TOP,SEED,THREADS,LOG): the cells' specify
# blocks are off, so that only the delays that the file list gives act.
simulate_netlist = $(POPPY) sim -nospecify --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3) \
                   2>&1 | tee $(5)

# ACTIVITY DUMPS
# $(call simulate_dump,FILE_LIST,TOP,SEED,THREADS,LOG): as simulate, with the unpacked arrays
# that $dumpvars reaches written to the dump too, because the queues keep their state in them.
simulate_dump = $(POPPY) sim --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3) +vcd_arrays \
                2>&1 | tee $(5)
