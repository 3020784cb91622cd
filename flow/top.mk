# TOP
# The slices enter the top as hard macros through the abstract that the slice flow writes.
# SLICE_ABSTRACT may point at another folder that holds scu_slice.lef and scu_slice_slow.lib.
TOP := scu_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
SLICE_ABSTRACT ?= $(BUILD)/scu_slice/abstract
TOP_SLICE_LEF = $(SLICE_ABSTRACT)/scu_slice.lef
TOP_SLICE_LIB = $(SLICE_ABSTRACT)/scu_slice_slow.lib
TOP_MACRO_LIBS = $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeregfile_32x46.lib $(TOP_SLICE_LIB)
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(TOP_SLICE_LEF)
TOP_KEEP_MIN_SIZE ?= 2000

# The reset synchronizers are the only flops with a clear, so the top keeps DFFASRHQN.
TOP_DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

# FLOORPLAN AND PLACEMENT SETTINGS
# TOP_SPINE is the spine height in um, set from the global route of the placed top. With the pins
# spread evenly and plain flops, 240 um overflowed at the west end by 16,553 (sum over gcells),
# 270 um by 1,753 and 300 um by 161. The scan flops, placed as such, cover most M2 tracks over
# their width, and at 300 um the west end then overflowed by 9,000. 330 um placed with none but
# overflowed by 4,000 once the chains were stitched. At 350 um the global route after the clock tree
# still overflowed by 850 next to the west slices' corners of the spine, where the drain storage of
# those slices stands with their port registers, and 370 um leaves room for the chains, the clock
# tree and the hold padding of the inputs.
TOP_CHANNEL ?= 10
TOP_SPINE ?= 370
# About 340 stream wires of a south slice leave its edge above the east spine macro and pass
# between the two on their way west. A 4 um passage held 126 tracks with the M6 over the macro and
# overflowed. 10 um holds about 320 besides the M6.
TOP_MACRO_GAP ?= 10
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_DENSITY ?= 0.55
# The port registers fill a fifth of their rows, which leaves M2 between the scan flops for the
# streams that cross the west end and room for the hold padding of the inputs.
TOP_EDGE_FILL ?= 0.2
TOP_SPINE_STAGE := u_spine_retime*
TOP_CREDIT_STAGE := u_input_split/credit_count* u_input_split/quarter_open* u_input_split/mem_rd_ready* \
                     u_input_split/inject*

TOP_TARGETS := clock-slew-top synth-top floorplan-top pdn-top place-top picture-top bumps-top ir-top \
               check-floorplan-top check-floorplan-bad-top cts-top route-top eco-top final-top

.PHONY: $(TOP_TARGETS)

# The top runs on four threads, whatever THREADS says for the slice.
$(TOP_TARGETS): THREADS := 4
$(TOP_DIR)/%: THREADS := 4

synth-top: $(TOP_DIR)/synth/$(TOP).v
floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb
pdn-top: $(TOP_DIR)/pdn/$(TOP).odb
place-top: $(TOP_DIR)/place/$(TOP).odb
picture-top: $(TOP_DIR)/place/$(TOP).png
bumps-top: $(TOP_DIR)/pdn/bump_sources.toml
ir-top: $(TOP_DIR)/ir/ir.log

top_layout_env = $(call layout_env,$(TOP),$(1),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS)) \
                 DONT_USE_CELLS="$(TOP_DONT_USE_CELLS)"

# SYNTHESIS
# The slice's Liberty view takes the place of its RTL, so the slices stay black boxes with arcs.
$(TOP_DIR)/synth/inputs.sha256: $(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC) $(TOP_SLICE_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_FUNC_SDC) $(LIB_SLOW) $(TOP_MACRO_LIBS),\
	  keep=$(TOP_KEEP_MIN_SIZE) dont_use=$(TOP_DONT_USE_CELLS) gate=$(CLOCK_GATE_CELL))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth/inputs.sha256
	$(call synth_env,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),$(@D),$(TOP_MACRO_LIBS)) \
	DONT_USE_CELLS="$(TOP_DONT_USE_CELLS)" SYNTH_KEEP_MIN_SIZE=$(TOP_KEEP_MIN_SIZE) \
	$(call synthesize,$(@D)/synth.log)
	@grep -h -i -E "^ *(cells|registers|area)" $(@D)/results.rpt || true

# FLOORPLAN
$(TOP_DIR)/floorplan/inputs.sha256: $(TOP_DIR)/synth/$(TOP).v flow/top/floorplan.tcl $(TOP_FUNC_SDC) \
                                    $(TOP_SLICE_LEF) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(TOP_MACRO_LIBS),channel=$(TOP_CHANNEL) spine=$(TOP_SPINE) \
	  macro_gap=$(TOP_MACRO_GAP))

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha256
	$(call top_layout_env,$(@D)) NETLIST=$(TOP_DIR)/synth/$(TOP).v SDC_FILE=$(TOP_FUNC_SDC) \
	CHANNEL_WIDTH=$(TOP_CHANNEL) SPINE_HEIGHT=$(TOP_SPINE) MACRO_GAP=$(TOP_MACRO_GAP) \
	$(call layout,flow/top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP_DIR)/floorplan/$(TOP).def: $(TOP_DIR)/floorplan/$(TOP).odb

# POWER GRID
$(TOP_DIR)/pdn/inputs.sha256: $(TOP_DIR)/floorplan/$(TOP).odb flow/top/pdn.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/pdn/$(TOP).odb: $(TOP_DIR)/pdn/inputs.sha256
	$(call top_layout_env,$(@D)) INPUT_DB=$(TOP_DIR)/floorplan/$(TOP).odb \
	$(call layout,flow/top/pdn.tcl,$(@D)/pdn.log)

$(TOP_DIR)/pdn/$(TOP).def: $(TOP_DIR)/pdn/$(TOP).odb

$(TOP_DIR)/pdn/bump_sources.toml: $(TOP_DIR)/pdn/$(TOP).def scripts/bump_sources.tcl
	tclsh scripts/bump_sources.tcl $< > $@.next && mv -f $@.next $@

# PLACEMENT
$(TOP_DIR)/place/inputs.sha256: $(TOP_DIR)/pdn/$(TOP).odb flow/top/place.tcl $(TOP_FUNC_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),density=$(TOP_DENSITY) edge=$(TOP_EDGE_FILL) layers=$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) \
	  spine=$(TOP_SPINE_STAGE) credit=$(TOP_CREDIT_STAGE))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place/inputs.sha256
	$(call top_layout_env,$(@D)) INPUT_DB=$(TOP_DIR)/pdn/$(TOP).odb SDC_FILE=$(TOP_FUNC_SDC) \
	PLACE_DENSITY=$(TOP_DENSITY) EDGE_FILL=$(TOP_EDGE_FILL) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	SPINE_STAGE="$(TOP_SPINE_STAGE)" CREDIT_STAGE="$(TOP_CREDIT_STAGE)" $(call layout,flow/top/place.tcl,$(@D)/place.log)

$(TOP_DIR)/place/$(TOP).def: $(TOP_DIR)/place/$(TOP).odb

# BACK END
# Clock tree, routing, ECO and the final database, each stage restarting from the database that the
# one before saved. Setup is repaired at the slow corner and hold at the fast one, in sessions that
# hold both. The spine macros have one view, which serves both corners.
TOP_CTS_INPUT ?= $(TOP_DIR)/stitch/$(TOP).odb
TOP_SLICE_FAST_LIB = $(SLICE_ABSTRACT)/scu_slice_fast.lib
TOP_FAST_LIBS = $(call corner_libs,FF,$(LIB_SLOW) $(LIB_DRIVER)) $(filter-out $(TOP_SLICE_LIB),$(TOP_MACRO_LIBS)) \
                $(TOP_SLICE_FAST_LIB)
TOP_BACK_SCRIPTS := flow/common/libraries.tcl flow/top/clock.tcl $(LAYOUT_HOOKS)

# CLOCK TREE SETTINGS
# Skew in ps over the whole tree, which keeps every port register within sign-off's 30 ps of the mean
# arrival, and clock slew in ps at the slow corner, below sign-off's 60 ps at typical.
TOP_CTS_MAX_SKEW ?= 25
TOP_CTS_MAX_SLEW ?= 50
TOP_SETUP_MARGIN ?= 5
TOP_HOLD_MARGIN ?= 3
TOP_AXI_DELAY_CELL := BUFx4_ASAP7_75t_L
TOP_MACRO_CLOCK_CELL := BUFx12f_ASAP7_75t_L
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

top_back_env = $(call top_layout_env,$(1)) FAST_LIB_FILES="$(TOP_FAST_LIBS)" SDC_FILE=$(TOP_FUNC_SDC) \
               SLICE_SLOW_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
               SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_CELLS="$(TOP_HOLD_CELLS)" \
               AXI_DELAY_CELL=$(TOP_AXI_DELAY_CELL)

cts-top: $(TOP_DIR)/cts/$(TOP).odb

$(TOP_DIR)/cts/inputs.sha256: $(TOP_CTS_INPUT) flow/top/cts.tcl $(TOP_BACK_SCRIPTS) $(TOP_FUNC_SDC) \
                              $(TOP_SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(TOP_SLICE_LIB),skew=$(TOP_CTS_MAX_SKEW) slew=$(TOP_CTS_MAX_SLEW) \
	  delay=$(TOP_AXI_DELAY_CELL) $(TOP_MACRO_CLOCK_CELL) setup=$(TOP_SETUP_MARGIN) hold=$(TOP_HOLD_MARGIN) hold_cells=$(TOP_HOLD_CELLS) dont_use=$(TOP_DONT_USE_CELLS))

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/cts/inputs.sha256
	$(call top_back_env,$(@D)) INPUT_DB=$(TOP_CTS_INPUT) \
	CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) \
	MACRO_CLOCK_CELL=$(TOP_MACRO_CLOCK_CELL) \
	$(call layout,flow/top/cts.tcl,$(@D)/cts.log)

$(TOP_DIR)/cts/$(TOP).def: $(TOP_DIR)/cts/$(TOP).odb ;

# ROUTE
# Global routing keeps a quarter of every layer back for detailed routing, as at placement.
TOP_LAYER_ADJUSTMENT ?= 0.25

route-top: $(TOP_DIR)/route/$(TOP).odb

$(TOP_DIR)/route/inputs.sha256: $(TOP_DIR)/cts/$(TOP).odb flow/top/route.tcl $(TOP_BACK_SCRIPTS) $(TOP_FUNC_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),layers=$(TOP_SIGNAL_LAYERS) clock=$(TOP_CLOCK_LAYERS) \
	  adjustment=$(TOP_LAYER_ADJUSTMENT) setup=$(TOP_SETUP_MARGIN) hold=$(TOP_HOLD_MARGIN) hold_cells=$(TOP_HOLD_CELLS) \
	  delay=$(TOP_AXI_DELAY_CELL))

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/route/inputs.sha256
	$(call top_back_env,$(@D)) INPUT_DB=$(TOP_DIR)/cts/$(TOP).odb \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
	$(call layout,flow/top/route.tcl,$(@D)/route.log)

$(TOP_DIR)/route/$(TOP).def $(TOP_DIR)/route/$(TOP).spef: $(TOP_DIR)/route/$(TOP).odb ;

# ECO
# The last violations on the extracted routes are repaired by script, with a hold margin of its own
# that the extraction has no more to add to.
TOP_ECO_ROUNDS ?= 3
TOP_ECO_HOLD_MARGIN ?= 3
# Sign-off's extraction read setup 2.3 ps worse than the ECO's own on top-route-11 (-0.8 ps against
# +1.5 ps, on a memory input into the input split), so the ECO repairs setup to a margin.
TOP_ECO_SETUP_MARGIN ?= 4

eco-top: $(TOP_DIR)/eco/$(TOP).odb

$(TOP_DIR)/eco/inputs.sha256: $(TOP_DIR)/route/$(TOP).odb $(TOP_DIR)/route/$(TOP).spef flow/top/eco.tcl \
                              $(TOP_BACK_SCRIPTS) $(TOP_FUNC_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),rounds=$(TOP_ECO_ROUNDS) setup=$(TOP_ECO_SETUP_MARGIN) hold=$(TOP_ECO_HOLD_MARGIN) \
	  hold_cells=$(TOP_HOLD_CELLS) delay=$(TOP_AXI_DELAY_CELL) layers=$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS))

$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco/inputs.sha256
	$(call top_back_env,$(@D)) INPUT_DB=$(TOP_DIR)/route/$(TOP).odb INPUT_SPEF=$(TOP_DIR)/route/$(TOP).spef \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	$(call layout,flow/top/eco.tcl,$(@D)/eco.log)

$(TOP_DIR)/eco/$(TOP).def $(TOP_DIR)/eco/$(TOP).spef $(TOP_DIR)/eco/clocks.rpt \
$(TOP_DIR)/eco/eco_summary.rpt: $(TOP_DIR)/eco/$(TOP).odb ;

# CLOCK-PIN SLEW
# The worst slew at every clock pin of registers, SRAMs and slices after the ECO, against the 60 ps
# that sign-off's clocks check sets at typical; the flow gate judges the report.
clock-slew-top: $(TOP_DIR)/eco/clock_slew.rpt

$(TOP_DIR)/eco/clock_slew.rpt: $(TOP_DIR)/eco/$(TOP).odb $(TOP_DIR)/eco/$(TOP).spef flow/top/clock_slew.tcl \
                               $(TOP_BACK_SCRIPTS) $(TOP_FUNC_SDC)
	$(call top_back_env,$(@D)) INPUT_DB=$(TOP_DIR)/eco/$(TOP).odb INPUT_SPEF=$(TOP_DIR)/eco/$(TOP).spef \
	REPORT=$@.next $(call layout,flow/top/clock_slew.tcl,$(@D)/clock_slew.log) && mv -f $@.next $@

# FINAL
# The merged GDS takes the cells' layouts, the slices' own GDS and empty cells for the spine macros,
# which the kit ships without a layout.
# Decaps fill the wide gaps and fillers the rest (flow/top/fill.tcl). With fillers alone the top took
# 3.96 million fill cells, more than sign-off's run could hold in memory beside other jobs.
TOP_GAP_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
TOP_FILL_CELLS := $(addsuffix _ASAP7_75t_L,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1) $(TOP_GAP_FILL_CELLS)
TOP_SLICE_GDS ?= $(SLICE_DIR)/final/$(SLICE).gds

final-top: $(TOP_DIR)/final/$(TOP).gds $(TOP_DIR)/final/$(TOP).png

$(TOP_DIR)/final/inputs.sha256: $(TOP_DIR)/eco/$(TOP).odb flow/top/final.tcl flow/top/fill.tcl \
                                 flow/common/libraries.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),fill=$(TOP_FILL_CELLS) gap=$(TOP_GAP_FILL_CELLS))

$(TOP_DIR)/final/$(TOP).odb: $(TOP_DIR)/final/inputs.sha256
	$(call top_layout_env,$(@D)) INPUT_DB=$(TOP_DIR)/eco/$(TOP).odb FILL_CELLS="$(TOP_FILL_CELLS)" \
	GAP_FILL_CELLS="$(TOP_GAP_FILL_CELLS)" \
	$(call layout,flow/top/final.tcl,$(@D)/final.log)

$(TOP_DIR)/final/$(TOP).def $(TOP_DIR)/final/$(TOP).v: $(TOP_DIR)/final/$(TOP).odb ;

$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/final/$(TOP).def flow/common/gds.py $(TOP_SLICE_GDS)
	$(call stream_gds,$<,$(CELL_LEFS) $(TOP_MACRO_LEFS),$(CELL_GDS) $(TOP_SLICE_GDS),$@.next) 2>&1 | tee $(@D)/gds.log
	mv -f $@.next $@

$(TOP_DIR)/final/$(TOP).png: $(TOP_DIR)/final/$(TOP).def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	DEF_FILE=$< IMAGE=$@ $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit flow/top/picture.tcl \
	2>&1 | tee $(@D)/picture.log

# DROP ESTIMATE
# The flow's own static drop from the bumps at the slow corner's supply; sign-off judges the real
# figure from the workload. A slice counts 140 mW until its own run gives its power: 82 mW of cells
# at an activity of 0.2 on its placed design without a clock tree, and 32 macros at 1.8 mW.
TOP_SUPPLY_VOLTS := 0.63
TOP_IR_ACTIVITY ?= 0.2
TOP_SLICE_POWER_MW ?= 140

$(TOP_DIR)/ir/%.vsrc: $(TOP_DIR)/pdn/$(TOP).def scripts/bump_sources.tcl
	@mkdir -p $(@D)
	tclsh scripts/bump_sources.tcl $< vsrc $* $(if $(filter VDD,$*),$(TOP_SUPPLY_VOLTS),0) > $@.next && mv -f $@.next $@

$(TOP_DIR)/ir/ir.log: $(TOP_DIR)/stitch/$(TOP).odb flow/top/ir.tcl $(TOP_DIR)/ir/VDD.vsrc $(TOP_DIR)/ir/VSS.vsrc
	$(call top_layout_env,$(@D)) INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) IR_ACTIVITY=$(TOP_IR_ACTIVITY) \
	SLICE_POWER_MW=$(TOP_SLICE_POWER_MW) SUPPLY_VOLTS=$(TOP_SUPPLY_VOLTS) \
	VDD_SOURCES=$(TOP_DIR)/ir/VDD.vsrc VSS_SOURCES=$(TOP_DIR)/ir/VSS.vsrc \
	$(call layout,flow/top/ir.tcl,$@.next) && mv -f $@.next $@

# PICTURE
$(TOP_DIR)/place/$(TOP).png: $(TOP_DIR)/place/$(TOP).def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	DEF_FILE=$< IMAGE=$@ $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit flow/top/picture.tcl \
	2>&1 | tee $(@D)/picture.log

# FLOORPLAN CHECK
TOP_CHECK_ENV = TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
                SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) MAX_CHANNEL=12

check-floorplan-top: $(TOP_DIR)/place/$(TOP).def
	$(TOP_CHECK_ENV) DEF_FILE=$< \
	$(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit scripts/check_floorplan_top.tcl

# The check must fail on a placed top with a slice turned, a memory pin on the east edge, a spine
# macro moved onto a slice and a signal pin on M8.
check-floorplan-bad-top: $(TOP_DIR)/place/$(TOP).def
	mkdir -p $(TOP_DIR)/bad
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS)" DEF_FILE=$< \
	BAD_DEF=$(TOP_DIR)/bad/$(TOP).def \
	$(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit tests/cases/check_floorplan_top_bad.tcl
	if $(TOP_CHECK_ENV) DEF_FILE=$(TOP_DIR)/bad/$(TOP).def \
	  $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit scripts/check_floorplan_top.tcl \
	  > $(TOP_DIR)/bad/check.log 2>&1; then \
	  echo "check_floorplan_top passed a bad placement"; exit 1; fi
	grep -E "^FAIL" $(TOP_DIR)/bad/check.log
	@echo "check_floorplan_top failed on the bad placement, as it must"

CI_TARGETS += place-top check-floorplan-top check-floorplan-bad-top picture-top
