# TARGET CHECKS
# Scripts for the targets that sign-off does not measure. They read the final databases unless
# told otherwise, for example TARGETS_STAGE=place TARGETS_PARASITICS=placement on the placed ones,
# which have no wires to extract.
TARGETS_DIR := $(BUILD)/targets
TARGETS_STAGE ?= final
TARGETS_PARASITICS ?= routed
TARGETS_SLICE_DB ?= $(SLICE_DIR)/$(TARGETS_STAGE)/$(SLICE).odb
TARGETS_TOP_DB ?= $(TOP_DIR)/$(TARGETS_STAGE)/$(TOP).odb
TARGETS_SLICE_DEF ?= $(SLICE_DIR)/$(TARGETS_STAGE)/$(SLICE).def
TARGETS_TOP_DEF ?= $(TOP_DIR)/$(TARGETS_STAGE)/$(TOP).def
TARGETS_SLICE_SPEF ?= $(SLICE_DIR)/$(TARGETS_STAGE)/$(SLICE).spef
TARGETS_TOP_SPEF ?= $(TOP_DIR)/$(TARGETS_STAGE)/$(TOP).spef
TARGETS_SLICE_VIEW ?= $(SLICE_ABSTRACT)/$(SLICE)_typical.lib

TARGETS_MAX_SLVT_PCT := 32
TARGETS_MIN_GATED_PCT := 90
TARGETS_UTILIZATION_PCT := 56
TARGETS_ASPECT := 1.2
TARGETS_ASPECT_TOLERANCE := 0.006
TARGETS_MAX_CHANNEL_UM := 12
TARGETS_MAX_PARTIAL_PCT := 38
TARGETS_MAX_IDLE_PCT := 15

TARGETS_CHECKS := targets-vt targets-gating targets-outline targets-channels targets-sram targets-power
TARGETS_BAD_CHECKS := $(subst targets-,targets-bad-,$(TARGETS_CHECKS))

.PHONY: targets targets-bad $(TARGETS_CHECKS) $(TARGETS_BAD_CHECKS)

targets $(TARGETS_CHECKS) targets-bad $(TARGETS_BAD_CHECKS): THREADS := 2
$(TARGETS_DIR)/%: THREADS := 2

targets:
	@failed=0; for check in $(TARGETS_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "targets: $$failed of $(words $(TARGETS_CHECKS)) failed"; test $$failed -eq 0

# LIBRARIES AND VIEWS
# Power is taken at the typical corner, with all three threshold voltages read because the
# layout may recover cells to RVT.
TARGETS_CELL_LIBS := $(call corner_libs,TT,$(LIB_SLOW) $(LIB_SLOW_SLVT) $(subst _LVT_,_RVT_,$(LIB_SLOW)))
TARGETS_CELL_LEFS := $(CELL_LEFS) $(CELL_LEFS_SLVT) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TARGETS_LIBS_$(SLICE) = $(TARGETS_CELL_LIBS) $(SLICE_MACRO_LIBS)
TARGETS_LIBS_$(TOP) = $(TARGETS_CELL_LIBS) $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeregfile_32x46.lib \
                      $(TARGETS_SLICE_VIEW)
TARGETS_DB_$(SLICE) = $(TARGETS_SLICE_DB)
TARGETS_DB_$(TOP) = $(TARGETS_TOP_DB)
TARGETS_SPEF_$(SLICE) = $(TARGETS_SLICE_SPEF)
TARGETS_SPEF_$(TOP) = $(TARGETS_TOP_SPEF)
TARGETS_SDC_$(SLICE) = $(SLICE_FUNC_SDC)
TARGETS_SDC_$(TOP) = $(TOP_FUNC_SDC)

# THRESHOLD VOLTAGES
targets-vt:
	@mkdir -p $(TARGETS_DIR)
	status=0; \
	INPUT_DB=$(TARGETS_SLICE_DB) MAX_SLVT_PCT=$(TARGETS_MAX_SLVT_PCT) \
	  $(call layout,scripts/targets/vt_share.tcl,$(TARGETS_DIR)/vt_$(SLICE).log) || status=1; \
	INPUT_DB=$(TARGETS_TOP_DB) MAX_SLVT_PCT=$(TARGETS_MAX_SLVT_PCT) \
	  $(call layout,scripts/targets/vt_share.tcl,$(TARGETS_DIR)/vt_$(TOP).log) || status=1; \
	exit $$status

# CLOCK GATING
targets-gating:
	@mkdir -p $(TARGETS_DIR)
	status=0; \
	INPUT_DB=$(TARGETS_SLICE_DB) MIN_GATED_PCT=$(TARGETS_MIN_GATED_PCT) CLOCK_PORTS=clk \
	  $(call layout,scripts/targets/gated_flops.tcl,$(TARGETS_DIR)/gating_$(SLICE).log) || status=1; \
	INPUT_DB=$(TARGETS_TOP_DB) MIN_GATED_PCT=$(TARGETS_MIN_GATED_PCT) CLOCK_PORTS="clk axi_clk" \
	  $(call layout,scripts/targets/gated_flops.tcl,$(TARGETS_DIR)/gating_$(TOP).log) || status=1; \
	exit $$status

# SLICE OUTLINE
TARGETS_OUTLINE_ENV = TECH_LEF=$(TECH_LEF) LEF_FILES="$(TARGETS_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
                      MACROS=$(shell expr 2 \* $(SLICE_BANKS)) UTILIZATION_PCT=$(TARGETS_UTILIZATION_PCT) \
                      ASPECT=$(TARGETS_ASPECT) ASPECT_TOLERANCE=$(TARGETS_ASPECT_TOLERANCE)

targets-outline:
	@mkdir -p $(TARGETS_DIR)
	$(TARGETS_OUTLINE_ENV) DEF_FILE=$(TARGETS_SLICE_DEF) \
	$(call layout,scripts/targets/outline.tcl,$(TARGETS_DIR)/outline.log)

# CHANNELS
TARGETS_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
TARGETS_CHANNEL_ENV = TECH_LEF=$(TECH_LEF) LEF_FILES="$(TARGETS_CELL_LEFS) $(TOP_MACRO_LEFS)" \
                      SLICES="$(TARGETS_SLICES)" MAX_CHANNEL_UM=$(TARGETS_MAX_CHANNEL_UM)

targets-channels:
	@mkdir -p $(TARGETS_DIR)
	$(TARGETS_CHANNEL_ENV) DEF_FILE=$(TARGETS_TOP_DEF) \
	$(call layout,scripts/targets/channels.tcl,$(TARGETS_DIR)/channels.log)

# RTL ACTIVITY
# One run of the testbench per workload dumps the whole design. The dump includes unpacked
# arrays, which hold most registers of the queues and of the retime storage, so the tool layer
# gives simulate_dump for it. A run that does not pass gives no activity.
TARGETS_RUNS := workload partial idle
TARGETS_SCOPE := scu_activity_tb.bench.dut
TARGETS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["bench"]["files"]))')
TARGETS_SIM_FILES := $(TOP_RTL) $(TARGETS_BENCH) $(wildcard sim/*.v) tb/scu_activity_tb.sv

$(TARGETS_DIR)/sim/%.vcd: $(TARGETS_SIM_FILES)
	@test -n '$(value simulate_dump)' || { echo "FAIL targets: the tool layer has no simulate_dump"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(TARGETS_SIM_FILES) +test=$* +dump_file=$@ > $(@D)/$*.f
	$(call simulate_dump,$(@D)/$*.f,scu_activity_tb,1,$(THREADS),$(@D)/$*.log)
	grep -q '^BENCH PASS' $(@D)/$*.log || { echo "FAIL targets: the $* run did not pass"; exit 1; }
	awk '$$2 == "activity_start_ns" {begin = $$3} $$2 == "activity_end_ns" {end = $$3} \
	  END {if (begin == "" || end == "") exit 1; print begin, end}' $(@D)/$*.log > $(@D)/$*.window

$(TARGETS_DIR)/sim/%.window: $(TARGETS_DIR)/sim/%.vcd ;

# SRAM ENABLES
# Slice 0 alone is enabled in the partial run, and no slice in the idle run.
TARGETS_PARTIAL_IDLE := u_slice_1 u_slice_2 u_slice_3
TARGETS_SRAM = python3 scripts/targets/sram_enables.py --scope $(TARGETS_SCOPE) --macros $(shell expr 2 \* $(SLICE_BANKS))

# Each run is judged from reset to the end of its activity window. The idle run goes on with
# traffic after its window, and that part is not idle.
targets-sram: $(TARGETS_DIR)/sim/partial.vcd $(TARGETS_DIR)/sim/idle.vcd \
              $(TARGETS_DIR)/sim/partial.window $(TARGETS_DIR)/sim/idle.window
	status=0; \
	read begin end < $(word 3,$^); \
	$(TARGETS_SRAM) --vcd $(word 1,$^) --run partial --slices $(TARGETS_PARTIAL_IDLE) --end-ns $$end \
	  | tee $(TARGETS_DIR)/sram_partial.log || status=1; \
	read begin end < $(word 4,$^); \
	$(TARGETS_SRAM) --vcd $(word 2,$^) --run idle --slices $(TARGETS_SLICES) --end-ns $$end \
	  | tee $(TARGETS_DIR)/sram_idle.log || status=1; \
	exit $$status

# POWER
# Per level: the pins named in the RTL, then each run's activity on them and the power of each
# instance. The ratios sum the top and its four slices.
TARGETS_POWER_DIR := $(TARGETS_DIR)/power

$(TARGETS_POWER_DIR)/%.sha256: FORCE
	@test -f $(TARGETS_DB_$*) || { echo "FAIL targets: no database $(TARGETS_DB_$*)"; exit 1; }
	$(call content_stamp,$(TARGETS_DB_$*) $(wildcard $(TARGETS_SPEF_$*)),parasitics=$(TARGETS_PARASITICS))

$(TARGETS_POWER_DIR)/%.pins: $(TARGETS_POWER_DIR)/%.sha256 scripts/targets/power_pins.tcl
	INPUT_DB=$(TARGETS_DB_$*) PINS_FILE=$@.next $(call layout,scripts/targets/power_pins.tcl,$(@D)/$*.pins.log)
	mv -f $@.next $@

$(TARGETS_POWER_DIR)/%.activity: $(TARGETS_DIR)/sim/%.vcd $(TARGETS_POWER_DIR)/$(SLICE).pins \
                                 $(TARGETS_POWER_DIR)/$(TOP).pins scripts/targets/activity.py scripts/targets/vcd.py
	read begin end < $(TARGETS_DIR)/sim/$*.window; \
	python3 scripts/targets/activity.py --vcd $< --begin-ns $$begin --end-ns $$end \
	  --target $(@D)/$(TOP).pins $(TARGETS_SCOPE) $(@D)/$*.top.tcl \
	  $(foreach slice,$(TARGETS_SLICES),--target $(@D)/$(SLICE).pins $(TARGETS_SCOPE).$(slice) $(@D)/$*.$(slice).tcl) \
	  | tee $@.next
	mv -f $@.next $@

# $(call targets_power,LEVEL,ACTIVITY_FILES,RESULT)
targets_power = LIB_FILES="$(TARGETS_LIBS_$(1))" INPUT_DB=$(TARGETS_DB_$(1)) SDC_FILE=$(TARGETS_SDC_$(1)) \
                PLATFORM_DIR=$(PLATFORM_DIR) SPEF_FILE=$(TARGETS_SPEF_$(1)) PARASITICS=$(TARGETS_PARASITICS) \
                RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules WORK_DIR=$(dir $(strip $(3))) ACTIVITY_FILES="$(2)" \
                RESULT_FILE=$(strip $(3)).next $(call layout,scripts/targets/power.tcl,$(basename $(strip $(3))).log) \
                && mv -f $(strip $(3)).next $(strip $(3))

targets_activity_top = $(foreach run,$(1),$(run):top:$(TARGETS_POWER_DIR)/$(run).top.tcl)
targets_activity_slices = $(foreach run,$(1),$(foreach slice,$(TARGETS_SLICES),\
                          $(run):$(slice):$(TARGETS_POWER_DIR)/$(run).$(slice).tcl))

$(TARGETS_POWER_DIR)/$(SLICE).tsv: $(TARGETS_POWER_DIR)/$(SLICE).sha256 scripts/targets/power.tcl \
                                   $(foreach run,$(TARGETS_RUNS),$(TARGETS_POWER_DIR)/$(run).activity)
	$(call targets_power,$(SLICE),$(call targets_activity_slices,$(TARGETS_RUNS)),$@)

$(TARGETS_POWER_DIR)/$(TOP).tsv: $(TARGETS_POWER_DIR)/$(TOP).sha256 scripts/targets/power.tcl \
                                 $(foreach run,$(TARGETS_RUNS),$(TARGETS_POWER_DIR)/$(run).activity)
	$(call targets_power,$(TOP),$(call targets_activity_top,$(TARGETS_RUNS)),$@)

# The dumps, pin lists and activities are kept between runs, although only pattern rules use them.
.SECONDARY: $(foreach run,$(TARGETS_RUNS),$(TARGETS_DIR)/sim/$(run).vcd $(TARGETS_DIR)/sim/$(run).window \
              $(TARGETS_POWER_DIR)/$(run).activity) \
            $(foreach level,$(SLICE) $(TOP),$(TARGETS_POWER_DIR)/$(level).pins $(TARGETS_POWER_DIR)/$(level).sha256)

TARGETS_RATIO = python3 scripts/targets/power_ratio.py --instances top $(TARGETS_SLICES) \
                --limit partial $(TARGETS_MAX_PARTIAL_PCT) --limit idle $(TARGETS_MAX_IDLE_PCT)

targets-power: $(TARGETS_POWER_DIR)/$(TOP).tsv $(TARGETS_POWER_DIR)/$(SLICE).tsv
	$(TARGETS_RATIO) --results $^ | tee $(TARGETS_POWER_DIR)/ratio.log

# BAD INPUTS
# Each check must fail on a copy of its input with one fault: cells swapped to SLVT, clock gates
# bypassed, the slice outline widened, the east slices moved apart, an SRAM enable pulsed in the
# idle run, and the idle run's activity taken from the partial run.
TARGETS_BAD_DIR := $(TARGETS_DIR)/bad

# $(call targets_expect_fail,COMMAND,LOG,PATTERNS): the command writes its log and must fail, and
# every pattern (with dots for spaces) must match a line of the log.
define targets_expect_fail
	if $(1) > /dev/null 2>&1; then cat $(2); echo "targets-bad: a check passed the bad input"; exit 1; fi
	$(foreach pattern,$(3),grep -E '$(pattern)' $(2);)
endef

targets-bad:
	@failed=0; for check in $(TARGETS_BAD_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "targets-bad: $$failed of $(words $(TARGETS_BAD_CHECKS)) checks passed a bad input or did not run"; \
	test $$failed -eq 0

targets-bad-vt:
	@mkdir -p $(TARGETS_BAD_DIR)
	INPUT_DB=$(TARGETS_SLICE_DB) BAD_DB=$(TARGETS_BAD_DIR)/slvt.odb FAULT=slvt \
	$(call layout,tests/cases/targets_bad_db.tcl,$(TARGETS_BAD_DIR)/slvt_make.log)
	$(call targets_expect_fail,INPUT_DB=$(TARGETS_BAD_DIR)/slvt.odb MAX_SLVT_PCT=$(TARGETS_MAX_SLVT_PCT) \
	  $(call layout,scripts/targets/vt_share.tcl,$(TARGETS_BAD_DIR)/slvt.log),$(TARGETS_BAD_DIR)/slvt.log,\
	  ^FAIL.*SLVT.share)

targets-bad-gating:
	@mkdir -p $(TARGETS_BAD_DIR)
	INPUT_DB=$(TARGETS_SLICE_DB) BAD_DB=$(TARGETS_BAD_DIR)/ungated.odb FAULT=ungated \
	$(call layout,tests/cases/targets_bad_db.tcl,$(TARGETS_BAD_DIR)/ungated_make.log)
	$(call targets_expect_fail,INPUT_DB=$(TARGETS_BAD_DIR)/ungated.odb MIN_GATED_PCT=$(TARGETS_MIN_GATED_PCT) \
	  CLOCK_PORTS=clk $(call layout,scripts/targets/gated_flops.tcl,$(TARGETS_BAD_DIR)/ungated.log),\
	  $(TARGETS_BAD_DIR)/ungated.log,^FAIL.*behind.a.clock.gate)

targets-bad-outline:
	@mkdir -p $(TARGETS_BAD_DIR)
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(TARGETS_CELL_LEFS) $(SLICE_MACRO_LEFS)" DEF_FILE=$(TARGETS_SLICE_DEF) \
	BAD_DEF=$(TARGETS_BAD_DIR)/outline.def FAULT=outline \
	$(call layout,tests/cases/targets_bad_def.tcl,$(TARGETS_BAD_DIR)/outline_make.log)
	$(call targets_expect_fail,$(TARGETS_OUTLINE_ENV) DEF_FILE=$(TARGETS_BAD_DIR)/outline.def \
	  $(call layout,scripts/targets/outline.tcl,$(TARGETS_BAD_DIR)/outline.log),$(TARGETS_BAD_DIR)/outline.log,\
	  ^FAIL.*utilization ^FAIL.*outline)

targets-bad-channels:
	@mkdir -p $(TARGETS_BAD_DIR)
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(TARGETS_CELL_LEFS) $(TOP_MACRO_LEFS)" DEF_FILE=$(TARGETS_TOP_DEF) \
	BAD_DEF=$(TARGETS_BAD_DIR)/channels.def FAULT=channel \
	$(call layout,tests/cases/targets_bad_def.tcl,$(TARGETS_BAD_DIR)/channels_make.log)
	$(call targets_expect_fail,$(TARGETS_CHANNEL_ENV) DEF_FILE=$(TARGETS_BAD_DIR)/channels.def \
	  $(call layout,scripts/targets/channels.tcl,$(TARGETS_BAD_DIR)/channels.log),$(TARGETS_BAD_DIR)/channels.log,\
	  ^FAIL.*u_slice_0.to.u_slice_1 ^FAIL.*u_slice_2.to.u_slice_3)

# The pulse falls on a write enable of slice 2 at the start of the idle run's window.
targets-bad-sram: $(TARGETS_DIR)/sim/idle.vcd $(TARGETS_DIR)/sim/idle.window
	@mkdir -p $(TARGETS_BAD_DIR)
	read begin end < $(word 2,$^); \
	python3 tests/cases/targets_bad_vcd.py --vcd $< --out $(TARGETS_BAD_DIR)/idle.vcd --at-ns $$begin \
	  --scope $(TARGETS_SCOPE).u_slice_2.u_row_buffer.g_bank[5].g_macro[1].u_sram.g_128x64.u_macro
	read begin end < $(word 2,$^); \
	$(call targets_expect_fail,$(TARGETS_SRAM) --vcd $(TARGETS_BAD_DIR)/idle.vcd --run idle \
	  --slices $(TARGETS_SLICES) --end-ns $$end | tee $(TARGETS_BAD_DIR)/sram.log,$(TARGETS_BAD_DIR)/sram.log,\
	  ^FAIL.idle:.2.SRAM.enable.toggles)

targets-bad-power: $(TARGETS_POWER_DIR)/$(TOP).tsv $(TARGETS_POWER_DIR)/$(SLICE).tsv
	@mkdir -p $(TARGETS_BAD_DIR)
	$(call targets_power,$(TOP),$(subst partial:,idle:,$(call targets_activity_top,partial)),\
	  $(TARGETS_BAD_DIR)/$(TOP).tsv)
	$(call targets_power,$(SLICE),$(subst partial:,idle:,$(call targets_activity_slices,partial)),\
	  $(TARGETS_BAD_DIR)/$(SLICE).tsv)
	{ grep -v -P '^idle\t' $(word 1,$^); tail -n +2 $(TARGETS_BAD_DIR)/$(TOP).tsv; } > $(TARGETS_BAD_DIR)/$(TOP).power.tsv
	{ grep -v -P '^idle\t' $(word 2,$^); tail -n +2 $(TARGETS_BAD_DIR)/$(SLICE).tsv; } > $(TARGETS_BAD_DIR)/$(SLICE).power.tsv
	$(call targets_expect_fail,$(TARGETS_RATIO) --results $(TARGETS_BAD_DIR)/$(TOP).power.tsv \
	  $(TARGETS_BAD_DIR)/$(SLICE).power.tsv | tee $(TARGETS_BAD_DIR)/power.log,$(TARGETS_BAD_DIR)/power.log,\
	  ^FAIL.power:.idle)
