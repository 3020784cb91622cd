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
# TOP_SPINE is the spine height in um, set from the first global route of the top. With the pins
# spread evenly, 240 um overflowed at the west end by 16,553 (sum over gcells), 270 um by 1,753 and
# 300 um by 161, the rest next to the spine corners and the north macros.
TOP_CHANNEL ?= 10
TOP_SPINE ?= 300
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_DENSITY ?= 0.55
TOP_EDGE_FILL ?= 0.35
TOP_SPINE_STAGE := u_spine_retime*

TOP_TARGETS := synth-top floorplan-top pdn-top place-top picture-top bumps-top ir-top \
               check-floorplan-top check-floorplan-bad-top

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
	$(call content_stamp,$(filter-out FORCE,$^) $(TOP_MACRO_LIBS),channel=$(TOP_CHANNEL) spine=$(TOP_SPINE))

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha256
	$(call top_layout_env,$(@D)) NETLIST=$(TOP_DIR)/synth/$(TOP).v SDC_FILE=$(TOP_FUNC_SDC) \
	CHANNEL_WIDTH=$(TOP_CHANNEL) SPINE_HEIGHT=$(TOP_SPINE) \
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
	$(call content_stamp,$(filter-out FORCE,$^),density=$(TOP_DENSITY) edge=$(TOP_EDGE_FILL) layers=$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place/inputs.sha256
	$(call top_layout_env,$(@D)) INPUT_DB=$(TOP_DIR)/pdn/$(TOP).odb SDC_FILE=$(TOP_FUNC_SDC) \
	PLACE_DENSITY=$(TOP_DENSITY) EDGE_FILL=$(TOP_EDGE_FILL) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	SPINE_STAGE="$(TOP_SPINE_STAGE)" $(call layout,flow/top/place.tcl,$(@D)/place.log)

$(TOP_DIR)/place/$(TOP).def: $(TOP_DIR)/place/$(TOP).odb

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

$(TOP_DIR)/ir/ir.log: $(TOP_DIR)/place/$(TOP).odb flow/top/ir.tcl $(TOP_DIR)/ir/VDD.vsrc $(TOP_DIR)/ir/VSS.vsrc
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
