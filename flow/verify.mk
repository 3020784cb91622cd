# EQUIVALENCE
# Each level's last netlist is proved against its RTL. The netlist defaults to the final one, and a
# netlist that does not exist fails the proof. The targets build nothing of the flow: the netlist and
# the synthesis stages that guide the proof must be there already.
SLICE_PROOF_NETLIST ?= $(SLICE_DIR)/final/$(SLICE).v
TOP_PROOF_NETLIST ?= $(TOP_DIR)/final/$(TOP).v
PROOF_BUDGET_S ?= 3600

# Scan is held off, and scan_out, which only the stitched chains drive, is compared on neither side.
# At the top the slices are black boxes through their timing view, as in synthesis.
proof_env = PROOF_TOP=$(1) PROOF_RTL="$(2)" PROOF_NETLIST=$(strip $(3)) PROOF_SYNTH_DIR=$(strip $(4)) \
            PROOF_LIBS="$(5)" PROOF_CLOCKS="$(strip $(6))" PROOF_DIR=$(strip $(7)) PROOF_HELD="scan_en=0" \
            PROOF_DROPPED=scan_out PROOF_BUDGET_S=$(PROOF_BUDGET_S) THREADS=$(THREADS)
SLICE_PROOF_LIBS = $(LIB_SLOW) $(LIB_DRIVER) $(SLICE_LIBS)
TOP_PROOF_LIBS = $(LIB_SLOW) $(LIB_DRIVER) $(TOP_MACRO_LIBS)

VERIFY_TARGETS := prove-slice prove-top prove-bad-slice prove-bad-top xcheck-top xcheck-bad-top xcheck-netlist-top
.PHONY: $(VERIFY_TARGETS)
$(VERIFY_TARGETS): THREADS := 4

prove-slice:
	mkdir -p $(SLICE_DIR)/proof
	$(call proof_env,$(SLICE),$(SLICE_RTL),$(SLICE_PROOF_NETLIST),$(SLICE_DIR)/synth,$(SLICE_PROOF_LIBS),clk,\
	  $(SLICE_DIR)/proof/equivalence) $(call prove,$(SLICE_DIR)/proof/equivalence.log)

prove-top:
	mkdir -p $(TOP_DIR)/proof
	$(call proof_env,$(TOP),$(TOP_RTL),$(TOP_PROOF_NETLIST),$(TOP_DIR)/synth,$(TOP_PROOF_LIBS),clk axi_clk,\
	  $(TOP_DIR)/proof/equivalence) $(call prove,$(TOP_DIR)/proof/equivalence.log)

# The proof must find one AND2 gate of the slice netlist turned into an OR2.
SLICE_DAMAGED := $(SLICE_DIR)/proof/damaged
prove-bad-slice: tests/cases/swap_gate.py
	test -s $(SLICE_PROOF_NETLIST) || { echo "prove-bad-slice: no netlist $(SLICE_PROOF_NETLIST)"; exit 1; }
	mkdir -p $(SLICE_DAMAGED)
	python3 tests/cases/swap_gate.py $(SLICE_PROOF_NETLIST) $(SLICE_DAMAGED)/$(SLICE).v
	$(call proof_env,$(SLICE),$(SLICE_RTL),$(SLICE_DAMAGED)/$(SLICE).v,$(SLICE_DIR)/synth,$(SLICE_PROOF_LIBS),clk,\
	  $(SLICE_DAMAGED)) PROOF_EXPECT=different $(call prove,$(SLICE_DIR)/proof/damaged.log)

# The same at the top, where the gate lies in the spine's logic.
TOP_DAMAGED := $(TOP_DIR)/proof/damaged
prove-bad-top: tests/cases/swap_gate.py
	test -s $(TOP_PROOF_NETLIST) || { echo "prove-bad-top: no netlist $(TOP_PROOF_NETLIST)"; exit 1; }
	mkdir -p $(TOP_DAMAGED)
	python3 tests/cases/swap_gate.py $(TOP_PROOF_NETLIST) $(TOP_DAMAGED)/$(TOP).v
	$(call proof_env,$(TOP),$(TOP_RTL),$(TOP_DAMAGED)/$(TOP).v,$(TOP_DIR)/synth,$(TOP_PROOF_LIBS),clk axi_clk,\
	  $(TOP_DAMAGED)) PROOF_EXPECT=different $(call prove,$(TOP_DIR)/proof/damaged.log)

# RESET X CHECK
# The top's RTL with the slices and the macro models, in four states from an all-X start. Each run
# resets both domains at power-on and then rst_n, axi_rst_n or both again, and every control output
# must be known from the first rising edge after the power-on release to the end.
XCHECK_SCENARIOS := both core registers
XCHECK_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_64x28.v sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v
XCHECK_BENCH := tb/scu_reset_x_tb.sv
XCHECK_DIR := $(TOP_DIR)/proof/xcheck

xcheck-top: $(XCHECK_MODELS) $(TOP_RTL) $(XCHECK_BENCH)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $^ > $(XCHECK_DIR)/files.f
	for scenario in $(XCHECK_SCENARIOS); do \
	  $(call simulate,$(XCHECK_DIR)/files.f,scu_reset_x_tb,1,$(XCHECK_DIR)/$$scenario.log,+scenario=$$scenario) \
	    || { echo "xcheck-top: $$scenario failed"; exit 1; }; \
	  grep -q "^XCHECK PASS $$scenario" $(XCHECK_DIR)/$$scenario.log || { echo "xcheck-top: no pass line"; exit 1; }; \
	done

# The check must fail on the register block with the reset of s_axi_bvalid taken out, which stays
# unknown while the master takes no response.
XCHECK_BAD_DIR := $(TOP_DIR)/proof/xcheck_bad
xcheck-bad-top: $(XCHECK_MODELS) $(TOP_RTL) $(XCHECK_BENCH) tests/cases/drop_reset.py
	mkdir -p $(XCHECK_BAD_DIR)
	python3 tests/cases/drop_reset.py --register s_axi_bvalid rtl/scu_regs.v $(XCHECK_BAD_DIR)/scu_regs.v
	printf '%s\n' $(XCHECK_MODELS) $(subst rtl/scu_regs.v,$(XCHECK_BAD_DIR)/scu_regs.v,$(TOP_RTL)) \
	  $(XCHECK_BENCH) > $(XCHECK_BAD_DIR)/files.f
	if $(call simulate,$(XCHECK_BAD_DIR)/files.f,scu_reset_x_tb,1,$(XCHECK_BAD_DIR)/both.log,+scenario=both); then \
	  echo "xcheck-bad-top: the check passed a register without reset"; exit 1; fi
	grep "^XCHECK 10 of 10 control outputs unknown at the start" $(XCHECK_BAD_DIR)/both.log
	grep -m 1 "XCHECK s_axi_bvalid is X or Z" $(XCHECK_BAD_DIR)/both.log
	grep "XCHECK FAIL both" $(XCHECK_BAD_DIR)/both.log
	@echo "xcheck-bad-top: the check failed on the register without reset, as it must"

# The same runs with the four slices as the synthesized slice netlist and the kit's cell models. The
# netlist must be there already.
XCHECK_NETLIST := $(SLICE_DIR)/synth/$(SLICE).v
XCHECK_NETLIST_DIR := $(TOP_DIR)/proof/xcheck_netlist
XCHECK_TOP_RTL = $(filter-out $(SLICE_RTL),$(TOP_RTL)) rtl/scu_clock_gate.v rtl/scu_sram_2p.v

xcheck-netlist-top: $(XCHECK_MODELS) $(XCHECK_BENCH) tb/netlist_sim.py
	test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist-top: no netlist $(XCHECK_NETLIST)"; exit 1; }
	python3 tb/netlist_sim.py --platform $(PLATFORM_DIR) --netlist $(XCHECK_NETLIST) --top $(SLICE) \
	  --own-model ICGx1_ASAP7_75t_L --out $(XCHECK_NETLIST_DIR)
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_NETLIST_DIR)/cells.v $(XCHECK_NETLIST_DIR)/$(SLICE).v \
	  $(XCHECK_TOP_RTL) $(XCHECK_BENCH) > $(XCHECK_NETLIST_DIR)/files.f
	for scenario in $(XCHECK_SCENARIOS); do \
	  $(call simulate_cells,$(XCHECK_NETLIST_DIR)/files.f,scu_reset_x_tb,1,$(XCHECK_NETLIST_DIR)/$$scenario.log,\
	    +scenario=$$scenario) || { echo "xcheck-netlist-top: $$scenario failed"; exit 1; }; \
	  grep -q "^XCHECK PASS $$scenario" $(XCHECK_NETLIST_DIR)/$$scenario.log \
	    || { echo "xcheck-netlist-top: no pass line"; exit 1; }; \
	done

CI_TARGETS += $(VERIFY_TARGETS)
