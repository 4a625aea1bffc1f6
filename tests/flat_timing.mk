# -----------------------------------------------------------------------------
# flat_timing.mk  Flat timing across partition and top
# -----------------------------------------------------------------------------

FLAT_TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow

FLAT_TIMING_OUT             ?= $(FLAT_TIMING_ROOT)/build/flat_timing

# Run name that the report and budget table quote, as the runs table lists it
FLAT_TIMING_RUN             ?= flat-timing-$(shell git -C $(FLAT_TIMING_ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown)

# The top's final database is the ECO variant's, which its sign-off reads
FLAT_TIMING_CHANNEL_RESULTS ?= $(FLAT_TIMING_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base
FLAT_TIMING_TOP_RESULTS     ?= $(FLAT_TIMING_ROOT)/build/avezzano_dsc/results/asap7/avezzano_dsc/base
FLAT_TIMING_TOP_FINAL       ?= $(FLAT_TIMING_ROOT)/build/avezzano_dsc/results/asap7/avezzano_dsc/eco
FLAT_TIMING_CHANNEL_NETLIST ?= $(FLAT_TIMING_CHANNEL_RESULTS)/6_final.v
FLAT_TIMING_CHANNEL_SPEF    ?= $(FLAT_TIMING_CHANNEL_RESULTS)/6_final.spef
FLAT_TIMING_TOP_NETLIST     ?= $(FLAT_TIMING_TOP_FINAL)/6_final.v
FLAT_TIMING_TOP_SPEF        ?= $(FLAT_TIMING_TOP_FINAL)/6_final.spef

FLAT_TIMING_DIR    ?= $(FLAT_TIMING_ROOT)/tests/flat_timing
FLAT_TIMING_STA    ?= sta -no_splash -threads 2 -exit
FLAT_TIMING_CORNERS = ss ff
FLAT_TIMING_MODES   = func shift
FLAT_TIMING_RUNS    = $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_MODES:%=$(corner)_%))

# Placed databases, for timing ahead of routing
FLAT_TIMING_CHANNEL_PLACED ?= $(FLAT_TIMING_ROOT)/build/dsc_channel/placed.odb
FLAT_TIMING_TOP_PLACED     ?= $(FLAT_TIMING_TOP_RESULTS)/3_place.odb
FLAT_TIMING_OPENROAD       ?= openroad -no_splash -threads 2 -exit

# Bad case, a chain of buffers ahead of one placement's clock pin
FLAT_TIMING_BAD_PLACEMENT ?= u_ch3
FLAT_TIMING_BAD_PIN       ?= clk
FLAT_TIMING_BAD_CELL      ?= BUFx2_ASAP7_75t_R
FLAT_TIMING_BAD_STAGES    ?= 4

.PHONY: flat-timing flat-timing-bad flat-timing-placed

# =============================================================================
# Sessions
# =============================================================================

# The kit's Liberty files of a corner, as the partition's flow settings name
# them, with the SRAM's view. $(1) is SLOW or FAST.
FLAT_TIMING_KIT_LIBS = $$(env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
                           -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                           DESIGN_CONFIG=$(FLAT_TIMING_ROOT)/flow/dsc_channel/config.mk \
                           WORK_HOME=$(FLAT_TIMING_OUT)/flow \
                           print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

FLAT_TIMING_KIT_ss = SLOW
FLAT_TIMING_KIT_ff = FAST

# One session of a corner and mode: $(1) corner, $(2) mode, $(3) run folder,
# $(4) top netlist, $(5) channel netlist, $(6) top SPEF, $(7) channel SPEF,
# and $(8) the top's SDC when it is not the mode's own.
# The session's exit code goes to rc, because each run must finish.
define FLAT_TIMING_SESSION
	mkdir -p $(3)
	FLAT_TIMING_CORNER=$(1) \
	FLAT_TIMING_MODE=$(2) \
	FLAT_TIMING_LIBS="$(call FLAT_TIMING_KIT_LIBS,$(FLAT_TIMING_KIT_$(1))) $(FLAT_TIMING_ROOT)/views/dsc_pll_$(1).lib" \
	FLAT_TIMING_TOP_NETLIST=$(4) \
	FLAT_TIMING_CHANNEL_NETLIST=$(5) \
	FLAT_TIMING_TOP_SPEF=$(6) \
	FLAT_TIMING_CHANNEL_SPEF=$(7) \
	FLAT_TIMING_SDC=$(or $(8),$(FLAT_TIMING_ROOT)/constraints/avezzano_dsc.$(2).sdc) \
	FLAT_TIMING_CHANNEL_SDC=$(FLAT_TIMING_ROOT)/constraints/dsc_channel.$(2).sdc \
	  $(FLAT_TIMING_STA) $(FLAT_TIMING_DIR)/flat_timing.tcl > $(3)/flat_timing.log 2>&1 \
	  && echo 0 > $(3)/rc || echo $$? > $(3)/rc
	grep -E '^(PASS|MISS) |^flat timing' $(3)/flat_timing.log || echo "flat timing $(1) $(2): no result, see $(3)/flat_timing.log"
endef

# Every corner and mode on one set of inputs, with the report and the
# budget table. $(1) output folder, $(2) top netlist, $(3) channel netlist,
# $(4) top SPEF, $(5) channel SPEF
define FLAT_TIMING_ALL
	rm -rf $(FLAT_TIMING_RUNS:%=$(1)/%) $(1)/report.txt $(1)/budgets.rst
	$(foreach corner,$(FLAT_TIMING_CORNERS),$(foreach mode,$(FLAT_TIMING_MODES),
	$(call FLAT_TIMING_SESSION,$(corner),$(mode),$(1)/$(corner)_$(mode),$(2),$(3),$(4),$(5))))
	{ echo "Flat timing of run $(FLAT_TIMING_RUN)"; \
	  echo; \
	  for input in $(2) $(3) $(4) $(5); do \
	    if [ -e $$input ]; then echo "$$(date -r $$input +%F.%R)  $$input"; else echo "missing           $$input"; fi; \
	  done; \
	  awk -f $(FLAT_TIMING_DIR)/summary.awk $(FLAT_TIMING_RUNS:%=$(1)/%/flat_timing.log); } > $(1)/report.txt
	cat $(1)/report.txt
	awk -v run='$(FLAT_TIMING_RUN)' -f $(FLAT_TIMING_DIR)/budgets.awk \
	    $(FLAT_TIMING_RUNS:%=$(1)/%/flat_timing.log) > $(1)/budgets.rst \
	  || { rm -f $(1)/budgets.rst; echo "flat-timing: FAIL, no budget table"; exit 1; }
	test "$$(cat $(FLAT_TIMING_RUNS:%=$(1)/%/rc) | grep -cx 0)" = $(words $(FLAT_TIMING_RUNS)) \
	  || { echo "flat-timing: FAIL, see $(1)/report.txt"; exit 1; }
	@echo "flat-timing: PASS, report $(1)/report.txt, budget table $(1)/budgets.rst"
endef

# =============================================================================
# Targets
# =============================================================================

flat-timing:
	$(call FLAT_TIMING_ALL,$(FLAT_TIMING_OUT),$(FLAT_TIMING_TOP_NETLIST),$(FLAT_TIMING_CHANNEL_NETLIST),$(FLAT_TIMING_TOP_SPEF),$(FLAT_TIMING_CHANNEL_SPEF))

# Netlists and parasitics estimated from the placed databases of both
# levels, timed like the final ones
flat-timing-placed:
	mkdir -p $(FLAT_TIMING_OUT)/placed
	FLAT_TIMING_LIBS="$(call FLAT_TIMING_KIT_LIBS,SLOW) $(FLAT_TIMING_ROOT)/views/dsc_pll_ss.lib" \
	FLAT_TIMING_DATABASE=$(FLAT_TIMING_CHANNEL_PLACED) \
	FLAT_TIMING_OUTPUT=$(FLAT_TIMING_OUT)/placed/channel \
	  $(FLAT_TIMING_OPENROAD) $(FLAT_TIMING_DIR)/placed_inputs.tcl > $(FLAT_TIMING_OUT)/placed/channel.log 2>&1
	FLAT_TIMING_LIBS="$(call FLAT_TIMING_KIT_LIBS,SLOW) $(FLAT_TIMING_ROOT)/views/dsc_pll_ss.lib" \
	FLAT_TIMING_DATABASE=$(FLAT_TIMING_TOP_PLACED) \
	FLAT_TIMING_OUTPUT=$(FLAT_TIMING_OUT)/placed/top \
	  $(FLAT_TIMING_OPENROAD) $(FLAT_TIMING_DIR)/placed_inputs.tcl > $(FLAT_TIMING_OUT)/placed/top.log 2>&1
	$(call FLAT_TIMING_ALL,$(FLAT_TIMING_OUT)/placed,$(FLAT_TIMING_OUT)/placed/top.v,$(FLAT_TIMING_OUT)/placed/channel.v,$(FLAT_TIMING_OUT)/placed/top.spef,$(FLAT_TIMING_OUT)/placed/channel.spef)

# The check must fail on a copy of the top netlist whose buffers delay one
# placement's clock, and name that placement's offset, which must move by
# more than the limit against the same session on the netlist as it is.
# Before the top's tree is built the buffers take that placement off a
# clock net without buffers, so its offset falls instead of rising.
# It must also count the registers behind the clock gates as untimed when
# the shift constraints hold scan_en at 1.
flat-timing-bad:
	rm -rf $(FLAT_TIMING_OUT)/bad
	mkdir -p $(FLAT_TIMING_OUT)/bad
	awk -v master=dsc_channel -v placement=$(FLAT_TIMING_BAD_PLACEMENT) -v pin=$(FLAT_TIMING_BAD_PIN) \
	    -v cell=$(FLAT_TIMING_BAD_CELL) -v stages=$(FLAT_TIMING_BAD_STAGES) \
	    -f $(FLAT_TIMING_DIR)/delay_clock.awk $(FLAT_TIMING_TOP_NETLIST) > $(FLAT_TIMING_OUT)/bad/top.v
	test "$$(grep -c ' bad_delay_' $(FLAT_TIMING_OUT)/bad/top.v)" = $(FLAT_TIMING_BAD_STAGES) \
	  || { echo "flat-timing-bad: no pin $(FLAT_TIMING_BAD_PIN) on $(FLAT_TIMING_BAD_PLACEMENT) in $(FLAT_TIMING_TOP_NETLIST)"; exit 1; }
	$(call FLAT_TIMING_SESSION,ss,func,$(FLAT_TIMING_OUT)/bad/reference,$(FLAT_TIMING_TOP_NETLIST),$(FLAT_TIMING_CHANNEL_NETLIST),$(FLAT_TIMING_TOP_SPEF),$(FLAT_TIMING_CHANNEL_SPEF))
	$(call FLAT_TIMING_SESSION,ss,func,$(FLAT_TIMING_OUT)/bad/delayed,$(FLAT_TIMING_OUT)/bad/top.v,$(FLAT_TIMING_CHANNEL_NETLIST),$(FLAT_TIMING_TOP_SPEF),$(FLAT_TIMING_CHANNEL_SPEF))
	test "$$(cat $(FLAT_TIMING_OUT)/bad/delayed/rc)" != 0 \
	  && grep -q '^MISS  offset/$(FLAT_TIMING_BAD_PLACEMENT) ' $(FLAT_TIMING_OUT)/bad/delayed/flat_timing.log \
	  && awk -v item=offset/$(FLAT_TIMING_BAD_PLACEMENT) -v limit=10 \
	       '$$2 == item { figure[FILENAME == ARGV[1]] = $$3 } END { change = figure[0] - figure[1]; exit !(change > limit || -change > limit) }' \
	       $(FLAT_TIMING_OUT)/bad/reference/flat_timing.log $(FLAT_TIMING_OUT)/bad/delayed/flat_timing.log \
	  || { echo "flat-timing-bad: FAIL, the check did not name offset/$(FLAT_TIMING_BAD_PLACEMENT) on the delayed clock"; exit 1; }
	{ cat $(FLAT_TIMING_ROOT)/constraints/avezzano_dsc.shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } \
	  > $(FLAT_TIMING_OUT)/bad/held_scan_en.sdc
	$(call FLAT_TIMING_SESSION,ss,shift,$(FLAT_TIMING_OUT)/bad/held_scan_en,$(FLAT_TIMING_TOP_NETLIST),$(FLAT_TIMING_CHANNEL_NETLIST),$(FLAT_TIMING_TOP_SPEF),$(FLAT_TIMING_CHANNEL_SPEF),$(FLAT_TIMING_OUT)/bad/held_scan_en.sdc)
	test "$$(cat $(FLAT_TIMING_OUT)/bad/held_scan_en/rc)" != 0 \
	  && awk '$$1 == "MISS" && $$2 == "registers" && $$3 > 0 { found = 1 } END { exit !found }' \
	       $(FLAT_TIMING_OUT)/bad/held_scan_en/flat_timing.log \
	  || { echo "flat-timing-bad: FAIL, the check counted no untimed register with scan_en held at 1"; exit 1; }
	@echo "flat-timing-bad: PASS, the check names offset/$(FLAT_TIMING_BAD_PLACEMENT) on the delayed clock and untimed registers with scan_en held at 1"
