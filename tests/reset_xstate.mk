# -----------------------------------------------------------------------------
# reset_xstate.mk  Four-state reset simulation of the top
# -----------------------------------------------------------------------------

RESET_XSTATE_DESIGN   ?= designs/avezzano_dsc.json
RESET_XSTATE_BENCH    ?= tests/reset_xstate/reset_xstate_tb.sv
RESET_XSTATE_CELLS    ?= tests/reset_xstate/kit_cells.awk
RESET_XSTATE_OUT      ?= build/reset_xstate
RESET_XSTATE_KIT      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
RESET_XSTATE_SECONDS  ?= 120

# Folder that holds the RTL of the good copy, such as a patched copy
RESET_XSTATE_RTL_ROOT ?= .

# The PLL stub among the RTL gives way to the PLL simulation model, which
# reads its lock-drop control from the testbench package
RESET_XSTATE_STUBS    ?= rtl/dsc_pll.sv
RESET_XSTATE_MODELS   ?= tb/dsc_tb_pkg.sv views/dsc_pll_model.sv views/fakeram7_128x64.sv

# Bad copies, each with one reset taken out. The frame position counter of
# the NCO bank spoils adc_frame. The output valid register of the subtractor
# follows the input valid register, which is reset, so its unknown clears one
# cycle after the reset reaches the channel and shows only while the reset
# is asserted.
RESET_XSTATE_BAD_FILE_nco_position    ?= rtl/dsc_nco_bank.sv
RESET_XSTATE_BAD_FROM_nco_position    ?= next_position <= LAST_POSITION;
RESET_XSTATE_BAD_TO_nco_position      ?= next_position <= next_position;
RESET_XSTATE_BAD_ITEM_nco_position    ?= adc_frame

RESET_XSTATE_BAD_FILE_ser_valid       ?= rtl/dsc_subtractor.sv
RESET_XSTATE_BAD_FROM_ser_valid       ?= ser_valid <= 1.b0;
RESET_XSTATE_BAD_TO_ser_valid         ?= ser_valid <= valid;
RESET_XSTATE_BAD_ITEM_ser_valid       ?= ser0_valid

.PHONY: reset-xstate reset-xstate-bad

# =============================================================================
# Simulation of one copy of the RTL
# =============================================================================

# $(1) run directory, $(2) directory that holds the RTL. The run's exit code
# goes to run.rc, because the bad copy must fail there.
define RESET_XSTATE_SIMULATE
	python3 -c 'import json, sys; design, root, *stubs = sys.argv[1:]; print("\n".join(f"{root}/{name}" for name in json.load(open(design))["files"] if name not in stubs))' \
	  $(RESET_XSTATE_DESIGN) $(2) $(RESET_XSTATE_STUBS) > $(1)/rtl.list
	awk -v cells="$$(xargs grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' < $(1)/rtl.list | sort -u | tr '\n' ' ')" \
	  -f $(RESET_XSTATE_CELLS) $(RESET_XSTATE_KIT)/asap7sc7p5t_*_RVT_*.v > $(1)/kit_cells.v
	{ echo '+timescale+1ns/1ps'; cat $(1)/rtl.list; printf '%s\n' $(RESET_XSTATE_MODELS) $(1)/kit_cells.v $(RESET_XSTATE_BENCH); } > $(1)/sim.f
	timeout $(RESET_XSTATE_SECONDS) iverilog -g2012 -s reset_xstate_tb -c $(1)/sim.f -o $(1)/sim.vvp > $(1)/compile.log 2>&1 \
	  || { cat $(1)/compile.log; echo "reset-xstate: compile failed"; exit 1; }
	timeout $(RESET_XSTATE_SECONDS) vvp -n $(1)/sim.vvp > $(1)/run.log 2>&1 && echo 0 > $(1)/run.rc || echo $$? > $(1)/run.rc
	cat $(1)/run.log
endef

# =============================================================================
# Bad copies
# =============================================================================

# $(1) bad case. The edit must change exactly one line of its copy, and the
# check must fail there and name the output that the edit spoils.
define RESET_XSTATE_PLANT
	rm -rf $(RESET_XSTATE_OUT)/bad/$(1)
	mkdir -p $(RESET_XSTATE_OUT)/bad/$(1)/run
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_XSTATE_DESIGN) \
	  | xargs cp --parents -t $(RESET_XSTATE_OUT)/bad/$(1)
	sed -i 's/$(RESET_XSTATE_BAD_FROM_$(1))/$(RESET_XSTATE_BAD_TO_$(1))/' $(RESET_XSTATE_OUT)/bad/$(1)/$(RESET_XSTATE_BAD_FILE_$(1))
	test "$$(diff $(RESET_XSTATE_BAD_FILE_$(1)) $(RESET_XSTATE_OUT)/bad/$(1)/$(RESET_XSTATE_BAD_FILE_$(1)) | grep -c '^>')" = 1 \
	  || { echo "reset-xstate-bad: the $(1) edit must change exactly one line of $(RESET_XSTATE_BAD_FILE_$(1))"; exit 1; }
	diff $(RESET_XSTATE_BAD_FILE_$(1)) $(RESET_XSTATE_OUT)/bad/$(1)/$(RESET_XSTATE_BAD_FILE_$(1)) || true
	$(call RESET_XSTATE_SIMULATE,$(RESET_XSTATE_OUT)/bad/$(1)/run,$(RESET_XSTATE_OUT)/bad/$(1))
	test "$$(cat $(RESET_XSTATE_OUT)/bad/$(1)/run/run.rc)" = 1 \
	  && grep -q '^FAIL $(RESET_XSTATE_BAD_ITEM_$(1)) unknown' $(RESET_XSTATE_OUT)/bad/$(1)/run/run.log \
	  && ! grep -q '^FAIL time-out' $(RESET_XSTATE_OUT)/bad/$(1)/run/run.log \
	  || { echo "reset-xstate-bad: FAIL, the check did not name $(RESET_XSTATE_BAD_ITEM_$(1)) on the $(1) copy"; exit 1; }
	@echo "reset-xstate-bad: the $(1) copy fails and names $(RESET_XSTATE_BAD_ITEM_$(1))"
endef

# =============================================================================
# Targets
# =============================================================================

reset-xstate:
	rm -rf $(RESET_XSTATE_OUT)/good
	mkdir -p $(RESET_XSTATE_OUT)/good
	$(call RESET_XSTATE_SIMULATE,$(RESET_XSTATE_OUT)/good,$(RESET_XSTATE_RTL_ROOT))
	test "$$(cat $(RESET_XSTATE_OUT)/good/run.rc)" = 0 \
	  && grep -qx 'RESET XSTATE PASS' $(RESET_XSTATE_OUT)/good/run.log \
	  && ! grep -q '^FAIL' $(RESET_XSTATE_OUT)/good/run.log \
	  || { echo "reset-xstate: FAIL, exit code $$(cat $(RESET_XSTATE_OUT)/good/run.rc)"; exit 1; }
	@echo "reset-xstate: PASS"

reset-xstate-bad:
	$(call RESET_XSTATE_PLANT,nco_position)
	$(call RESET_XSTATE_PLANT,ser_valid)
	@echo "reset-xstate-bad: PASS, the check fails on every bad copy"
