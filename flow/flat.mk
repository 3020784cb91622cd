# FLAT TIMING
# The top's netlist linked with the slice's netlist in every slice instance, each copy annotated with
# the slice's SPEF under its instance path, in one session per corner and mode. The same sessions with
# the slice's timing views in place of its netlist give the top's timing on the views, for comparison.
FLAT_DIR := $(BUILD)/flat
FLAT_STAGE ?= final
FLAT_FROM ?= flow
FLAT_RUN ?= $(if $(filter signoff,$(FLAT_FROM)),signoff,$(FLAT_STAGE))
FLAT_OUT := $(FLAT_DIR)/$(FLAT_RUN)
FLAT_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_THREADS := 4

# A copy whose SPEF is missing leaves some 100,000 drivers without parasitics. A few per level are
# outputs that drive nothing, such as the unused sum or carry of an adder.
FLAT_UNANNOTATED_LIMIT ?= 1000

# LIBRARIES
# The spine and row buffer macros have one typical view each, which serves both corners and is derated
# in the constraints.
FLAT_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeregfile_32x46.lib \
              $(BUILD)/views/fakeram7_64x28.lib
FLAT_MACRO_CELLS := $(basename $(notdir $(FLAT_VIEWS)))
FLAT_CELL_LIBS := $(LIB_SLOW) $(LIB_SLOW_SLVT) $(LIB_DRIVER)
FLAT_LIBS_slow := $(FLAT_CELL_LIBS) $(FLAT_VIEWS)
FLAT_LIBS_fast := $(call corner_libs,FF,$(FLAT_CELL_LIBS)) $(FLAT_VIEWS)

# INPUTS
# Only the final stages write netlists. For an earlier stage the netlist is written from the
# stage's database. The top's final stage adds fillers alone and keeps the parasitics of its ECO
# stage. Sign-off extracts each corner on its own.
FLAT_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/$(TOP)
FLAT_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/$(SLICE)
flat_netlist = $(if $(filter final,$(FLAT_STAGE)),$(BUILD)/$(1)/final/$(1).v,$(FLAT_DIR)/netlist/$(FLAT_STAGE)/$(1).v)
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF_SLICE)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_SIGNOFF_TOP)/parasitics/slow.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_SIGNOFF_TOP)/parasitics/fast.spef
FLAT_SLICE_SPEF_slow ?= $(FLAT_SIGNOFF_SLICE)/parasitics/slow.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SIGNOFF_SLICE)/parasitics/fast.spef
else
FLAT_TOP_NETLIST ?= $(call flat_netlist,$(TOP))
FLAT_SLICE_NETLIST ?= $(call flat_netlist,$(SLICE))
FLAT_TOP_SPEF ?= $(TOP_DIR)/$(if $(filter final,$(FLAT_STAGE)),eco,$(FLAT_STAGE))/$(TOP).spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/$(FLAT_STAGE)/$(SLICE).spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_SPEF)
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_SPEF)
endif

# Inputs are listed in the stamps alone, so that a missing one fails the target instead of starting
# another level's flow. The netlists written here from a stage's database are the exception.
FLAT_OWN_NETLISTS = $(filter $(FLAT_DIR)/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST))

# The top's own timing on the views that its flow reads, and its sign-off report where one exists.
FLAT_SLICE_VIEW_slow ?= $(TOP_SLICE_LIB)
FLAT_SLICE_VIEW_fast ?= $(TOP_SLICE_FAST_LIB)
FLAT_TOP_REPORT ?= $(TOP_DIR)/$(if $(filter final,$(FLAT_STAGE)),eco,$(FLAT_STAGE))
FLAT_SLICE_REPORT ?= $(SLICE_DIR)/$(FLAT_STAGE)
FLAT_VIEW_TAG ?= views
FLAT_SIGNOFF_REPORT ?= $(FLAT_SIGNOFF_TOP)/report.json

# Wall time and peak memory of every session.
FLAT_TIME ?= /usr/bin/time -v -o

FLAT_TARGETS := flat-timing flat-compare flat-timing-bad flat-gate-bad flat-netlists
.PHONY: $(FLAT_TARGETS)
$(FLAT_TARGETS): THREADS := $(FLAT_THREADS)
$(FLAT_DIR)/%: THREADS := $(FLAT_THREADS)

flat_env = STAGE_DIR=$(@D) CORNER=$(1) MODE=$(2) SDC_FILE=constraints/$(TOP).$(2).sdc \
           TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) SLICE_INSTANCES="$(FLAT_SLICES)" \
           MACRO_CELLS="$(FLAT_MACRO_CELLS)" SIGNOFF_DIR=$(SIGNOFF_DIR) UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# SESSIONS
# $(call flat_session,CORNER,MODE): the flat session and the one on the views.
define flat_session
$(FLAT_OUT)/$(1)_$(2)/inputs.sha256: scripts/flat_timing.tcl constraints/$(TOP).$(2).sdc $(FLAT_OWN_NETLISTS) FORCE
	$$(call content_stamp,$$(sort $$^ $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)) $(FLAT_TOP_SPEF_$(1)) \
	  $(FLAT_SLICE_SPEF_$(1)) $(FLAT_LIBS_$(1)),slices=$(FLAT_SLICES) limit=$(FLAT_UNANNOTATED_LIMIT))

$(FLAT_OUT)/$(1)_$(2)/summary.rpt: $(FLAT_OUT)/$(1)_$(2)/inputs.sha256
	$$(call flat_env,$(1),$(2)) LIB_FILES="$(FLAT_LIBS_$(1))" \
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(1)) \
	$(FLAT_TIME) $$(@D)/resources.txt $$(call layout,scripts/flat_timing.tcl,$$(@D)/flat.log)

$(FLAT_OUT)/$(FLAT_VIEW_TAG)_$(1)_$(2)/inputs.sha256: scripts/flat_timing.tcl constraints/$(TOP).$(2).sdc $(FLAT_OWN_NETLISTS) FORCE
	$$(call content_stamp,$$(sort $$^ $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(FLAT_SLICE_VIEW_$(1)) $(FLAT_LIBS_$(1))),\
	  slices=$(FLAT_SLICES) limit=$(FLAT_UNANNOTATED_LIMIT))

$(FLAT_OUT)/$(FLAT_VIEW_TAG)_$(1)_$(2)/summary.rpt: $(FLAT_OUT)/$(FLAT_VIEW_TAG)_$(1)_$(2)/inputs.sha256
	$$(call flat_env,$(1),$(2)) LIB_FILES="$(FLAT_LIBS_$(1)) $(FLAT_SLICE_VIEW_$(1))" SLICE_NETLIST= SLICE_SPEF= \
	$(FLAT_TIME) $$(@D)/resources.txt $$(call layout,scripts/flat_timing.tcl,$$(@D)/flat.log)
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/summary.rpt)
FLAT_VIEW_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(FLAT_VIEW_TAG)_$(session)/summary.rpt)

# Negative slack fails unless a flat_ row of signoff/pending lists its check and part at that figure or worse.
flat-timing: $(FLAT_SUMMARIES)
	$(PYTHON_EXE) scripts/flat_compare.py --flat $(FLAT_OUT) --sessions $(FLAT_SESSIONS)
	$(PYTHON_EXE) scripts/flat_gate.py --flat $(FLAT_OUT) --sessions $(FLAT_SESSIONS)

flat-compare: $(FLAT_SUMMARIES) $(FLAT_VIEW_SUMMARIES)
	$(PYTHON_EXE) scripts/flat_compare.py --flat $(FLAT_OUT) --sessions $(FLAT_SESSIONS) --views $(FLAT_VIEW_TAG) \
	  --top-report $(FLAT_TOP_REPORT) --slice-report $(FLAT_SLICE_REPORT) --signoff $(FLAT_SIGNOFF_REPORT) \
	  --view-lib slow=$(FLAT_SLICE_VIEW_slow) fast=$(FLAT_SLICE_VIEW_fast) --out $(FLAT_OUT)/compare_$(FLAT_VIEW_TAG).rst

# NETLISTS OF EARLIER STAGES
flat-netlists: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)

.PRECIOUS: $(FLAT_DIR)/netlist/%.sha256
$(FLAT_DIR)/netlist/%.sha256: FORCE
	$(call content_stamp,$(BUILD)/$(notdir $*)/$(patsubst %/,%,$(dir $*))/$(notdir $*).odb)

$(FLAT_DIR)/netlist/%.v: $(FLAT_DIR)/netlist/%.sha256
	printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$(notdir $*)/$(patsubst %/,%,$(dir $*))/$(notdir $*).odb $@ \
	  > $(@D)/$(notdir $*).tcl
	$(call layout,$(@D)/$(notdir $*).tcl,$(@D)/$(notdir $*).log)

# FAILURE CASES
# The flat session must stop on a top netlist in which one slice instance is renamed, so that its
# SPEF path names nothing, on one in which a slice instance is missing, and on a slice SPEF that
# lacks half its nets.
FLAT_BAD := $(FLAT_OUT)/bad
FLAT_BAD_ENV = STAGE_DIR=$(FLAT_BAD)/$$case CORNER=slow MODE=func SDC_FILE=constraints/$(TOP).func.sdc \
               SLICE_INSTANCES="$(FLAT_SLICES)" MACRO_CELLS="$(FLAT_MACRO_CELLS)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
               UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) LIB_FILES="$(FLAT_LIBS_slow)"

flat-timing-bad: $(FLAT_OUT)/slow_func/inputs.sha256
	mkdir -p $(FLAT_BAD)/renamed $(FLAT_BAD)/missing $(FLAT_BAD)/short_spef
	sed 's/^ scu_slice u_slice_3 (/ scu_slice u_slice_9 (/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/renamed/$(TOP).v
	awk '/^ scu_slice u_slice_3 \(/ { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
	  $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/missing/$(TOP).v
	awk '/^\*D_NET/ { nets++; keep = nets % 2 } nets == 0 || keep { print }' $(FLAT_SLICE_SPEF_slow) \
	  > $(FLAT_BAD)/short_spef/$(SLICE).spef
	grep -q '^ scu_slice u_slice_9 (' $(FLAT_BAD)/renamed/$(TOP).v
	! grep -q '^ scu_slice u_slice_3 (' $(FLAT_BAD)/missing/$(TOP).v
	for case in renamed missing short_spef; do \
	  netlist=$(FLAT_BAD)/$$case/$(TOP).v; spef=$(FLAT_SLICE_SPEF_slow); \
	  if [ $$case = short_spef ]; then netlist=$(FLAT_TOP_NETLIST); spef=$(FLAT_BAD)/short_spef/$(SLICE).spef; fi; \
	  if $(FLAT_BAD_ENV) TOP_NETLIST=$$netlist TOP_SPEF=$(FLAT_TOP_SPEF_slow) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	     SLICE_SPEF=$$spef $(call layout,scripts/flat_timing.tcl,$(FLAT_BAD)/$$case/flat.log) > /dev/null; then \
	    echo "flat timing passed the $$case case"; exit 1; fi; \
	done
	grep -h "no instance u_slice_3" $(FLAT_BAD)/renamed/flat.log
	grep -h "no instance u_slice_3" $(FLAT_BAD)/missing/flat.log
	grep -h -E "drivers in u_slice_[0-3] have no parasitics" $(FLAT_BAD)/short_spef/flat.log
	@echo "flat timing stopped on every bad input, as it must"

# The gate must fail on summaries with a miss that no row lists, a listed miss beyond its row's figure,
# a summary cut short and a missing session, and must leave a miss within its row open. It reads no
# build output, so it can run before any layout exists.
FLAT_GATE_BAD := tests/cases/flat_gate_bad

flat-gate-bad: scripts/flat_gate.py $(wildcard $(FLAT_GATE_BAD)/*/summary.rpt) $(FLAT_GATE_BAD)/pending \
               $(FLAT_GATE_BAD)/expected
	@mkdir -p $(FLAT_DIR)
	if $(PYTHON_EXE) scripts/flat_gate.py --flat $(FLAT_GATE_BAD) --sessions $(FLAT_SESSIONS) \
	     --pending $(FLAT_GATE_BAD)/pending > $(FLAT_DIR)/gate_bad.log 2>&1; then \
	  cat $(FLAT_DIR)/gate_bad.log; echo "flat_gate passed the bad summaries"; exit 1; fi
	diff $(FLAT_GATE_BAD)/expected $(FLAT_DIR)/gate_bad.log
	@echo "flat_gate failed on the bad summaries, as it must"
