# SCAN STITCHING
# Chains are stitched by location on the placed database of each level. The
# slice's chains take scan_in and scan_out bits 31 to 0, the top's own take
# bits 159 to 128.
SCAN_MAX_LENGTH := 1500
SLICE_SCAN_CHAINS := 32
TOP_SCAN_CHAINS := 32
SCAN_STITCH := flow/common/scan_stitch.tcl flow/common/libraries.tcl

.PHONY: stitch-slice stitch-top

stitch-slice: $(SLICE_DIR)/stitch/$(SLICE).odb
stitch-top: $(TOP_DIR)/stitch/$(TOP).odb

$(SLICE_DIR)/stitch/inputs.sha256: $(SLICE_DIR)/place/$(SLICE).odb $(SCAN_STITCH) $(SLICE_FUNC_SDC) FORCE
	$(call content_stamp,$^,chains=$(SLICE_SCAN_CHAINS) first=0 max=$(SCAN_MAX_LENGTH) dont_use=$(SLICE_LAYOUT_DONT_USE))

$(SLICE_DIR)/stitch/$(SLICE).odb: $(SLICE_DIR)/stitch/inputs.sha256
	$(call layout_env,$(SLICE),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	DONT_USE_CELLS="$(SLICE_LAYOUT_DONT_USE)" \
	INPUT_DB=$(SLICE_DIR)/place/$(SLICE).odb SDC_FILE=$(SLICE_FUNC_SDC) \
	SCAN_CHAINS=$(SLICE_SCAN_CHAINS) SCAN_FIRST_BIT=0 SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
	$(call layout,flow/common/scan_stitch.tcl,$(@D)/stitch.log)

$(SLICE_DIR)/stitch/$(SLICE).def $(SLICE_DIR)/stitch/$(SLICE).v $(SLICE_DIR)/stitch/chains.json: \
  $(SLICE_DIR)/stitch/$(SLICE).odb ;

$(TOP_DIR)/stitch/inputs.sha256: $(TOP_DIR)/place/$(TOP).odb $(SCAN_STITCH) $(TOP_FUNC_SDC) FORCE
	$(call content_stamp,$^,chains=$(TOP_SCAN_CHAINS) first=128 max=$(SCAN_MAX_LENGTH) dont_use=$(TOP_DONT_USE_CELLS))

$(TOP_DIR)/stitch/$(TOP).odb: $(TOP_DIR)/stitch/inputs.sha256
	$(call top_layout_env,$(@D)) \
	INPUT_DB=$(TOP_DIR)/place/$(TOP).odb SDC_FILE=$(TOP_FUNC_SDC) \
	SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_FIRST_BIT=128 SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
	$(call layout,flow/common/scan_stitch.tcl,$(@D)/stitch.log)

$(TOP_DIR)/stitch/$(TOP).def $(TOP_DIR)/stitch/$(TOP).v $(TOP_DIR)/stitch/chains.json: $(TOP_DIR)/stitch/$(TOP).odb ;

# SCAN SHIFT SIMULATION
# Every chain is shifted with scan_en held high and both clock ports on one
# clock, and each scan_out bit is compared with the bit that entered its chain
# a chain length before. At the top the four slices' own netlists carry bits
# 127 to 0. The netlists default to the final stage's, with the tree, hold
# and repair cells in the chains, and can be pointed at the stitch stage's.
SCAN_SIM_SLICE_NETLIST ?= $(SLICE_DIR)/final/$(SLICE).v
SCAN_SIM_TOP_NETLIST ?= $(TOP_DIR)/final/$(TOP).v
SCAN_SIM_THREADS ?= 2
SCAN_SIM_SLICE_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.v
SCAN_SIM_TOP_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v sim/fakeram7_64x28.v
SLICE_CHAINS := $(SLICE_DIR)/stitch/chains.json
TOP_CHAINS := $(TOP_DIR)/stitch/chains.json

scan_testbench = python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) --module $(1) --netlist $(2) \
                 --chains $(3) --out $(4) --models $(5) $(6)

.PHONY: scan-sim-slice scan-sim-top scan-sim-bad-slice

scan-sim-slice: $(SCAN_SIM_SLICE_NETLIST) $(SLICE_CHAINS) scripts/scan_shift.py $(SCAN_SIM_SLICE_MODELS)
	$(call scan_testbench,$(SLICE),$(SCAN_SIM_SLICE_NETLIST),$(SLICE_CHAINS),$(SLICE_DIR)/stitch/shift,\
	  $(SCAN_SIM_SLICE_MODELS))
	$(call simulate_netlist,$(SLICE_DIR)/stitch/shift/files.f,scan_shift_tb,1,$(SCAN_SIM_THREADS),\
	  $(SLICE_DIR)/stitch/shift/sim.log)
	grep "^scan shift passed" $(SLICE_DIR)/stitch/shift/sim.log

scan-sim-top: $(SCAN_SIM_TOP_NETLIST) $(TOP_CHAINS) $(SCAN_SIM_SLICE_NETLIST) $(SLICE_CHAINS) scripts/scan_shift.py \
              $(SCAN_SIM_TOP_MODELS)
	$(call scan_testbench,$(TOP),$(SCAN_SIM_TOP_NETLIST),$(TOP_CHAINS),$(TOP_DIR)/stitch/shift,\
	  $(SCAN_SIM_TOP_MODELS),--block-netlist $(SCAN_SIM_SLICE_NETLIST) --block-chains $(SLICE_CHAINS) --blocks 4)
	$(call simulate_netlist,$(TOP_DIR)/stitch/shift/files.f,scan_shift_tb,1,$(SCAN_SIM_THREADS),\
	  $(TOP_DIR)/stitch/shift/sim.log)
	grep "^scan shift passed" $(TOP_DIR)/stitch/shift/sim.log

# The simulation must fail on a slice netlist in which chain 5 bypasses its
# 101st flop, so that the chain is one flop shorter than its list says.
SCAN_BAD_DIR := $(SLICE_DIR)/stitch/shift_bad

scan-sim-bad-slice: $(SCAN_SIM_SLICE_NETLIST) $(SLICE_CHAINS) scripts/scan_shift.py tests/cases/scan_break.py \
                    $(SCAN_SIM_SLICE_MODELS)
	python3 tests/cases/scan_break.py --netlist $(SCAN_SIM_SLICE_NETLIST) --chains $(SLICE_CHAINS) \
	  --bit 5 --position 100 --out $(SCAN_BAD_DIR)/$(SLICE).v
	$(call scan_testbench,$(SLICE),$(SCAN_BAD_DIR)/$(SLICE).v,$(SLICE_CHAINS),$(SCAN_BAD_DIR),$(SCAN_SIM_SLICE_MODELS))
	if $(call simulate_netlist,$(SCAN_BAD_DIR)/files.f,scan_shift_tb,1,$(SCAN_SIM_THREADS),$(SCAN_BAD_DIR)/sim.log); then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; fi
	grep -E "^scan_out\[5\] after [0-9]+ edges is [01x], expected [01]" $(SCAN_BAD_DIR)/sim.log | head -3
	grep "scan shift failed" $(SCAN_BAD_DIR)/sim.log
	! grep -E "^scan_out\[([0-46-9]|[1-3][0-9])\] after" $(SCAN_BAD_DIR)/sim.log
	@echo "the scan shift simulation failed on the broken chain, as it must"

CI_TARGETS += stitch-slice stitch-top scan-sim-slice scan-sim-bad-slice scan-sim-top
