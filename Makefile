# A level's flow/LEVEL.mk builds on THREADS, BUILD, the ASAP7 lists (LIB_SLOW, LIB_SLOW_SLVT, LIB_DRIVER, TECH_LEF,
# CELL_LEFS, CELL_LEFS_SLVT), DONT_USE_CELLS, $(call synth_env,...) and $(call layout_env,...) with the tool lines of
# tools/tools.mk, and on $(call content_stamp,FILES,SETTINGS): a stage reruns only when its stamp's content changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place-slice

THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
OPENROAD ?= openroad

include tools/tools.mk

# LIBRARIES
# Cells map to LVT at the slow corner. The RVT buffer library is read only
# because the constraints name BUFx2_ASAP7_75t_R as the port driver.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_SLOW := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
LIB_DRIVER := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# SLVT logic for the paths that need it (at most 32% of cells). Flops and
# clock gates stay LVT, since no SLVT sequential library is read.
LIB_SLOW_SLVT := $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
CELL_LEFS_SLVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# LAYOUTS
# The kit's row buffer and table macros come without a layout and stay empty
# cells in a merged GDS.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
CELL_GDS_SLVT := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := 'fakeregfile_*' 'fakeram*'
PYTHON_EXE ?= python3

# CELL CHOICE
# DFFHQx4 has no scan twin, and the other flops, latches and clock gates are
# kept out so that every flop is a DFFHQN with an SDFH twin and every inferred
# gate is the one clock gate cell.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_ASAP7_75t_R
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_LOW_CELL := TIELOx1_ASAP7_75t_L

# STAGE MACROS
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@files="$(strip $(filter-out FORCE,$(1)))"; \
	test -n "$$files" || { echo "content_stamp: no input files for $@" >&2; exit 1; }; \
	{ sha256sum $$files && echo '$(strip $(2))'; } > $@.next || { rm -f $@.next; exit 1; }; \
	if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# $(call synth_env,TOP,RTL_FILES,SDC,OUT_DIR,MORE_LIBS,PARAMETERS,BLACKBOXES), macro views last in MORE_LIBS
synth_env = DESIGN=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) \
            SYNTH_LIBS="$(LIB_SLOW) $(LIB_DRIVER) $(5)" SYNTH_PARAMETERS="$(6)" SYNTH_BLACKBOXES="$(7)" \
            DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
            SIGNOFF_DIR=$(SIGNOFF_DIR) THREADS=$(THREADS)

# $(call stream_gds,DEF,LEFS,GDS_FILES,OUT): the DEF with every cell and macro LEF it uses, and their layouts
stream_gds = $(PYTHON_EXE) flow/common/gds.py --def $(1) --tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF) \
             --lef $(2) --gds $(3) --allow-empty $(GDS_ALLOW_EMPTY) --out $(4)

# $(call layout_env,TOP,STAGE_DIR,MORE_LIBS,MORE_LEFS), macro views last in MORE_LIBS
layout_env = DESIGN=$(1) STAGE_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
             LIB_FILES="$(LIB_SLOW) $(LIB_DRIVER) $(3)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
             MACRO_LEFS="$(4)" DONT_USE_CELLS="$(DONT_USE_CELLS)" TAP_CELL=$(TAP_CELL) \
             TIE_LOW_CELL=$(TIE_LOW_CELL) SIGNOFF_DIR=$(SIGNOFF_DIR)

.PHONY: FORCE tool-versions
FORCE:

tool-versions:
	$(TOOL_VERSIONS); $(OPENROAD) -version

# MACRO VIEWS FOR SIGN-OFF
$(BUILD)/views/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $< $@

# SLICE
SLICE := scu_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SLICE).json"))["files"]))')
SLICE_FUNC_SDC := constraints/$(SLICE).func.sdc
SLICE_SHIFT_SDC := constraints/$(SLICE).shift.sdc
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_LIBS := $(LIB_SLOW_SLVT) $(SLICE_MACRO_LIBS)
SLICE_LEFS := $(CELL_LEFS_SLVT) $(SLICE_MACRO_LEFS)
SLICE_EFFORT ?= high
SLICE_AIM ?= 0.92
SLICE_BANKS ?= 16
SLICE_KEEP_MIN_SIZE ?= 2000
SLICE_LAYOUT_SCRIPTS := flow/common/libraries.tcl
SLICE_SIGNAL_LAYERS := M2-M6
SLICE_LAYER_ADJUSTMENTS ?= M6 0.35
SLICE_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib

# Layout steps add no SLVT cells, but for setup repair on the paths that miss.
# The SLVT share stays well under the 32% ceiling, with room for the repairs
# after the clock tree and routing.
SLICE_LAYOUT_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL

.PHONY: synth-slice count-slice floorplan-slice pdn-slice scan-slice place-slice abstract-slice \
        check-floorplan-slice check-floorplan-bad-slice picture-slice views-slice

synth-slice: $(SLICE_DIR)/synth/$(SLICE).v
floorplan-slice: $(SLICE_DIR)/floorplan/$(SLICE).odb
pdn-slice: $(SLICE_DIR)/pdn/$(SLICE).odb
scan-slice: $(SLICE_DIR)/scan/$(SLICE).odb
place-slice: $(SLICE_DIR)/place/$(SLICE).odb
abstract-slice: $(SLICE_DIR)/abstract/$(SLICE).lef
picture-slice: $(SLICE_DIR)/place/$(SLICE).png
views-slice: $(SLICE_VIEWS)

$(SLICE_DIR)/synth/inputs.sha256: $(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC) FORCE
	$(call content_stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC) $(LIB_SLOW) $(SLICE_LIBS),\
	  BANKS=$(SLICE_BANKS) keep=$(SLICE_KEEP_MIN_SIZE) effort=$(SLICE_EFFORT) aim=$(SLICE_AIM) \
	  dont_use=$(DONT_USE_CELLS) gate=$(CLOCK_GATE_CELL))

$(SLICE_DIR)/synth/$(SLICE).v: $(SLICE_DIR)/synth/inputs.sha256
	$(call synth_env,$(SLICE),$(SLICE_RTL),$(SLICE_FUNC_SDC),$(@D),$(SLICE_LIBS),BANKS=$(SLICE_BANKS)) \
	SYNTH_KEEP_MIN_SIZE=$(SLICE_KEEP_MIN_SIZE) SYNTH_EFFORT=$(SLICE_EFFORT) SYNTH_AIM=$(SLICE_AIM) \
	$(call synthesize,$(@D)/synth.log)
	@grep -h -i -E "^ *(cells|registers|area)" $(@D)/results.rpt || true

# Cell counts at 16, 8 and 4 banks, for sizing only; the flow uses SLICE_BANKS.
count-slice: $(foreach banks,16 8 4,$(SLICE_DIR)/count/banks$(banks)/results.rpt)
	@for banks in 16 8 4; do echo "BANKS=$$banks"; \
	  grep -h -i -E "^ *(cells|registers|area)" $(SLICE_DIR)/count/banks$$banks/results.rpt; done

$(SLICE_DIR)/count/banks%/inputs.sha256: $(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC) FORCE
	$(call content_stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_FUNC_SDC),BANKS=$* effort=$(SLICE_EFFORT) aim=$(SLICE_AIM))

$(SLICE_DIR)/count/banks%/results.rpt: $(SLICE_DIR)/count/banks%/inputs.sha256
	$(call synth_env,$(SLICE),$(SLICE_RTL),$(SLICE_FUNC_SDC),$(@D),$(SLICE_LIBS),BANKS=$*) \
	SYNTH_KEEP_MIN_SIZE=$(SLICE_KEEP_MIN_SIZE) SYNTH_EFFORT=$(SLICE_EFFORT) SYNTH_AIM=$(SLICE_AIM) \
	$(call synthesize,$(@D)/synth.log)

$(SLICE_DIR)/floorplan/inputs.sha256: $(SLICE_DIR)/synth/$(SLICE).v flow/slice/floorplan.tcl $(SLICE_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$^,$(SLICE_LEFS) $(SLICE_LIBS) $(CELL_LEFS) $(TAP_CELL) $(SLICE_SIGNAL_LAYERS))

$(SLICE_DIR)/floorplan/$(SLICE).odb: $(SLICE_DIR)/floorplan/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	NETLIST=$(SLICE_DIR)/synth/$(SLICE).v SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) \
	$(call layout,flow/slice/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE_DIR)/floorplan/$(SLICE).def: $(SLICE_DIR)/floorplan/$(SLICE).odb

# A trial grid can be given as SLICE_PDN_SCRIPT, with BUILD set to a folder of its own.
SLICE_PDN_SCRIPT ?= flow/slice/pdn.tcl

$(SLICE_DIR)/pdn/inputs.sha256: $(SLICE_DIR)/floorplan/$(SLICE).odb $(SLICE_PDN_SCRIPT) $(SLICE_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$^)

$(SLICE_DIR)/pdn/$(SLICE).odb: $(SLICE_DIR)/pdn/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	INPUT_DB=$(SLICE_DIR)/floorplan/$(SLICE).odb $(call layout,$(SLICE_PDN_SCRIPT),$(@D)/pdn.log)

$(SLICE_DIR)/scan/inputs.sha256: $(SLICE_DIR)/pdn/$(SLICE).odb flow/common/scan_swap.tcl $(SLICE_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$^)

$(SLICE_DIR)/scan/$(SLICE).odb: $(SLICE_DIR)/scan/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	INPUT_DB=$(SLICE_DIR)/pdn/$(SLICE).odb $(call layout,flow/common/scan_swap.tcl,$(@D)/scan.log)

$(SLICE_DIR)/place/inputs.sha256: $(SLICE_DIR)/scan/$(SLICE).odb flow/slice/place.tcl $(SLICE_FUNC_SDC) \
                                  $(SLICE_LAYOUT_SCRIPTS) $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$^,dont_use=$(SLICE_LAYOUT_DONT_USE) adjust=$(SLICE_LAYER_ADJUSTMENTS))

$(SLICE_DIR)/place/$(SLICE).odb: $(SLICE_DIR)/place/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" LAYER_ADJUSTMENTS="$(SLICE_LAYER_ADJUSTMENTS)" \
	INPUT_DB=$(SLICE_DIR)/scan/$(SLICE).odb SDC_FILE=$(SLICE_FUNC_SDC) \
	$(call layout,flow/slice/place.tcl,$(@D)/place.log)

$(SLICE_DIR)/place/$(SLICE).def: $(SLICE_DIR)/place/$(SLICE).odb

# The top's view of the slice, from the final database and its extracted
# parasitics: LEF with the top's M6 tracks open, and Liberty at the slow corner.
$(SLICE_DIR)/abstract/inputs.sha256: $(SLICE_DIR)/final/$(SLICE).odb $(SLICE_DIR)/final/$(SLICE).spef \
                                     flow/slice/abstract.tcl $(SLICE_FUNC_SDC) $(SLICE_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$^)

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/abstract/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	INPUT_DB=$(SLICE_DIR)/final/$(SLICE).odb SPEF_FILE=$(SLICE_DIR)/final/$(SLICE).spef SDC_FILE=$(SLICE_FUNC_SDC) \
	$(call layout,flow/slice/abstract.tcl,$(@D)/abstract.log)

$(SLICE_DIR)/abstract/$(SLICE)_slow.lib: $(SLICE_DIR)/abstract/$(SLICE).lef ;

# Typical and fast views, each written in a session with its own corner alone.
corner_libs = $(subst _SS_,_$(1)_,$(2))
SLICE_LIBS_typical = $(call corner_libs,TT,$(SLICE_LIBS)) $(call corner_libs,TT,$(LIB_SLOW)) \
                     $(call corner_libs,TT,$(LIB_DRIVER))
SLICE_LIBS_fast = $(call corner_libs,FF,$(SLICE_LIBS)) $(call corner_libs,FF,$(LIB_SLOW)) \
                  $(call corner_libs,FF,$(LIB_DRIVER))

$(foreach corner,typical fast,$(SLICE_DIR)/abstract/$(SLICE)_$(corner).lib): \
$(SLICE_DIR)/abstract/$(SLICE)_%.lib: $(SLICE_DIR)/abstract/$(SLICE).lef flow/slice/timing_view.tcl
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	LIB_FILES="$(SLICE_LIBS_$*)" DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	INPUT_DB=$(SLICE_DIR)/final/$(SLICE).odb SPEF_FILE=$(SLICE_DIR)/final/$(SLICE).spef \
	VIEW_SDC=$(@D)/$(SLICE).view.sdc VIEW_CORNER=$* \
	$(call layout,flow/slice/timing_view.tcl,$(@D)/view_$*.log)

views-slice-corners: $(SLICE_DIR)/abstract/$(SLICE)_typical.lib $(SLICE_DIR)/abstract/$(SLICE)_fast.lib
.PHONY: views-slice-corners

# The picture and the floorplan check read DEF in OpenROAD itself.
$(SLICE_DIR)/place/$(SLICE).png: $(SLICE_DIR)/place/$(SLICE).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SLICE_LEFS)" \
	DEF_FILE=$< IMAGE=$@ $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit flow/common/picture.tcl \
	2>&1 | tee $(@D)/picture.log

SLICE_CHECK = TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SLICE_LEFS)" \
              SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) $(OPENROAD) -threads $(THREADS) -no_splash -no_init \
              -exit scripts/check_floorplan.tcl

check-floorplan-slice: $(SLICE_DIR)/floorplan/$(SLICE).def $(SLICE_DIR)/place/$(SLICE).def
	STAGE=floorplan DEF_FILE=$(word 1,$^) $(SLICE_CHECK) | tee $(SLICE_DIR)/floorplan/check.log
	STAGE=placed DEF_FILE=$(word 2,$^) $(SLICE_CHECK) | tee $(SLICE_DIR)/place/check.log

# The check must fail on a placed slice with a flipped macro, a port moved to
# the north edge and the top's M6 blockages removed.
check-floorplan-bad-slice: $(SLICE_DIR)/place/$(SLICE).def tests/cases/check_floorplan_bad.tcl
	mkdir -p $(SLICE_DIR)/bad
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SLICE_LEFS)" DEF_FILE=$< \
	BAD_DEF=$(SLICE_DIR)/bad/$(SLICE).def $(OPENROAD) -threads $(THREADS) -no_splash -no_init \
	-exit tests/cases/check_floorplan_bad.tcl
	if STAGE=placed DEF_FILE=$(SLICE_DIR)/bad/$(SLICE).def $(SLICE_CHECK) > $(SLICE_DIR)/bad/check.log 2>&1; then \
	  cat $(SLICE_DIR)/bad/check.log; echo "check_floorplan passed a bad layout"; exit 1; fi
	grep "^FAIL columns stand back to back" $(SLICE_DIR)/bad/check.log
	grep -E "^FAIL [0-9]+ signal ports, 1 off the south edge" $(SLICE_DIR)/bad/check.log
	grep -E "^FAIL [0-9]+ of [0-9]+ M6 tracks left to the top" $(SLICE_DIR)/bad/check.log
	@echo "check_floorplan failed on the bad layout, as it must"

# The includes add the slice's back end, the top's stages, scan, the proofs and the target checks,
# and may extend CI_TARGETS.
CI_TARGETS := place-slice abstract-slice views-slice-corners check-floorplan-slice check-floorplan-bad-slice picture-slice

-include flow/slice.mk
-include flow/top.mk
-include flow/scan.mk
-include flow/verify.mk
-include flow/targets.mk
-include flow/flat.mk

# SIGN-OFF
# Each partial run gets its own folder, since a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeregfile_32x46.lib $(BUILD)/views/fakeram7_64x28.lib

.PHONY: views function-slice function-top early-slice early-top signoff-lock

views: $(VIEWS)

signoff-lock:
	$(SIGNOFF) lock

function-slice: $(VIEWS)
	$(SIGNOFF) run signoff/$(SLICE).toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(SLICE).function

# The top's sign-off takes the slice's logic netlist as the slice's model.
function-top: $(VIEWS) $(SLICE_DIR)/final/$(SLICE).logic.v
	$(SIGNOFF) run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(TOP).function

early-slice: $(VIEWS) $(SLICE_DIR)/place/$(SLICE).def
	$(SIGNOFF) run signoff/$(SLICE).toml --early $(SLICE_DIR)/place/$(SLICE).def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/$(SLICE).early

early-top: $(VIEWS) $(TOP_DIR)/place/$(TOP).def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/place/$(TOP).def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/$(TOP).early

# WHOLE RUNS
# The slice runs first, because the top's run reads the slice's report for its
# levels check. The project's own checks follow.
.PHONY: signoff signoff-slice signoff-top

signoff-slice: $(VIEWS) final-slice views-slice-corners
	$(SIGNOFF) run signoff/$(SLICE).toml -j 4

signoff-top: $(VIEWS) final-top bumps-top signoff-slice
	$(SIGNOFF) run signoff/$(TOP).toml -j 4

signoff: signoff-slice signoff-top
	$(MAKE) --no-print-directory scan-sim-slice scan-sim-top prove-slice prove-top xcheck-top \
	  targets flat-timing flow-gate-slice flow-gate-top

# FLOW GATES
# A level's flow fails on router violations or negative slack at either corner
# that signoff/pending does not list.
.PHONY: flow-gate-slice flow-gate-top flow-gate-bad

flow-gate-slice: $(SLICE_DIR)/final/final.rpt
	python3 scripts/flow_gate.py $(SLICE) $< --setup final_setup_wns_ps --hold final_hold_wns_ps

# The top's gate also holds the registers at the mem_ and s_axi_ ports to within 30 ps of their
# clock's mean arrival, from the clock report of the ECO stage, and every clock pin's slew to 60 ps.
flow-gate-top: $(TOP_DIR)/final/final_summary.rpt $(TOP_DIR)/eco/eco_summary.rpt $(TOP_DIR)/eco/clocks.rpt \
               $(TOP_DIR)/eco/clock_slew.rpt
	python3 scripts/flow_gate.py $(TOP) $(filter %summary.rpt,$^) --setup after_setup_wns_slow_ps after_setup_wns_fast_ps \
	  --hold after_hold_wns_slow_ps after_hold_wns_fast_ps --clock-report $(TOP_DIR)/eco/clocks.rpt \
	  --slew-report $(TOP_DIR)/eco/clock_slew.rpt

flow-gate-bad: scripts/flow_gate.py tests/cases/flow_gate_bad.rpt tests/cases/flow_gate_bad_clocks.rpt \
               tests/cases/flow_gate_bad_slew.rpt
	@mkdir -p $(BUILD)
	if python3 scripts/flow_gate.py scu_bad tests/cases/flow_gate_bad.rpt \
	     --clock-report tests/cases/flow_gate_bad_clocks.rpt \
	     --slew-report tests/cases/flow_gate_bad_slew.rpt > $(BUILD)/flow_gate_bad.log 2>&1; then \
	  cat $(BUILD)/flow_gate_bad.log; echo "flow_gate passed a bad report"; exit 1; fi
	grep -c "^FAIL scu_bad" $(BUILD)/flow_gate_bad.log | grep -qx 7
	@echo "flow_gate failed on the bad report, as it must"

# CI
# Two lanes run side by side: the function checks on four threads, and the
# flow of both levels with the checks that read it. Every step runs, each into
# its own log, and CI fails if any step fails.
CI_FUNCTION_STEPS := function-slice xcheck-top xcheck-bad-top flow-gate-bad flat-gate-bad
CI_FLOW_STEPS := final-slice function-top views-slice-corners check-floorplan-slice check-floorplan-bad-slice picture-slice \
                 flow-gate-slice scan-sim-slice scan-sim-bad-slice prove-slice prove-bad-slice early-slice \
                 final-top check-floorplan-top check-floorplan-bad-top picture-top flow-gate-top scan-sim-top \
                 prove-top prove-bad-top early-top targets targets-bad flat-timing flat-timing-bad
CI_LOGS := $(BUILD)/ci

define ci_lane
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(3) > $(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci step $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    tail -n 30 $(CI_LOGS)/$$step.log; \
	  fi; \
	done; echo "$$passed $$failed" > $(CI_LOGS)/$(2).count
endef

.PHONY: ci ci-function ci-flow

ci-function:
	$(call ci_lane,$(CI_FUNCTION_STEPS),function,THREADS=4)

ci-flow:
	$(call ci_lane,$(CI_FLOW_STEPS),flow)

ci:
	@rm -f $(CI_LOGS)/function.count $(CI_LOGS)/flow.count
	@$(MAKE) --no-print-directory ci-function & function_lane=$$!; \
	$(MAKE) --no-print-directory ci-flow; wait $$function_lane; \
	passed=0; failed=0; for lane in function flow; do \
	  test -f $(CI_LOGS)/$$lane.count || { echo "ci: lane $$lane left no count"; exit 1; }; \
	  read lane_passed lane_failed < $(CI_LOGS)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0
