# -----------------------------------------------------------------------------
# views.mk  Hand-off views of the partition and the top
# -----------------------------------------------------------------------------

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_FLOW    := $(VIEWS_ROOT)/flow/views
VIEWS_BUILD   := $(VIEWS_ROOT)/build/views
VIEWS_CORNERS := ss tt ff

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

# =============================================================================
# Inputs of each level
# =============================================================================

# Release whose views are written. Release 1.1's are those of ECO-1: the
# changed partition, and the top's release 1.0 layout with the changed
# partition's timing views and its GDS assembled around the changed
# partition. VIEWS_RELEASE=1.0 writes release 1.0's views.
VIEWS_RELEASE ?= 1.1
ifeq ($(VIEWS_RELEASE),1.1)
VIEWS_RESULTS_dsc_channel  := $(VIEWS_ROOT)/build/eco/dsc_channel/results/asap7/dsc_channel/eco
VIEWS_RESULTS_avezzano_dsc := $(VIEWS_ROOT)/build/eco/avezzano_dsc/results
VIEWS_CHANNEL_VIEWS        := $(VIEWS_ROOT)/build/eco/avezzano_dsc/channel_views
VIEWS_SIGNOFF_dsc_channel  := dsc_channel-eco
VIEWS_SIGNOFF_avezzano_dsc := avezzano_dsc-eco
else ifeq ($(VIEWS_RELEASE),1.0)
# Final results that sign-off reads, the top's after its ECO stage
VIEWS_RESULTS_dsc_channel  := $(VIEWS_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base
VIEWS_RESULTS_avezzano_dsc := $(VIEWS_ROOT)/build/avezzano_dsc/results/asap7/avezzano_dsc/eco
VIEWS_CHANNEL_VIEWS        := $(VIEWS_ROOT)/build/avezzano_dsc/channel_views
VIEWS_SIGNOFF_dsc_channel  := dsc_channel
VIEWS_SIGNOFF_avezzano_dsc := avezzano_dsc
else
$(error VIEWS_RELEASE is 1.1 or 1.0, not $(VIEWS_RELEASE))
endif

# Clocks for the timing models. The partition takes the same file as the
# views that the top is built with.
VIEWS_SDC_dsc_channel  := $(VIEWS_ROOT)/flow/avezzano_dsc/channel_view.sdc
VIEWS_SDC_avezzano_dsc := $(VIEWS_FLOW)/avezzano_dsc_view.sdc

# Macro timing views of corner $(1). The SRAM has one view for all corners,
# and the top reads the partition views that its flow used.
VIEWS_MACRO_LIBS_dsc_channel  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
VIEWS_MACRO_LIBS_avezzano_dsc = $(VIEWS_CHANNEL_VIEWS)/dsc_channel_$(1).lib \
                                $(VIEWS_ROOT)/views/dsc_pll_$(1).lib

VIEWS_MODES := func shift

# Macro views that a chip team reads with the hand-off files of level $(1) at
# corner $(2): the partition's own hand-off models at the top
VIEWS_HANDOFF_LIBS_dsc_channel  = $(VIEWS_MACRO_LIBS_dsc_channel)
VIEWS_HANDOFF_LIBS_avezzano_dsc = $(VIEWS_BUILD)/dsc_channel/dsc_channel_$(1).lib \
                                  $(VIEWS_ROOT)/views/dsc_pll_$(1).lib

# Sessions run in the level's own flow settings, which name its kit libraries
VIEWS_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
               -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(VIEWS_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(VIEWS_BUILD)/work/$(1) \
               NUM_CORES=4

# Hand-off files of level $(1)
VIEWS_FILES = $(addprefix $(VIEWS_BUILD)/$(1)/$(1), \
                .gds .lef .v .spef $(VIEWS_MODES:%=.%.sdc) \
                $(VIEWS_CORNERS:%=_%.lib))

# =============================================================================
# Input hashes
# =============================================================================

# A view is written again when the content of its inputs changes, not their
# dates. Results of the flows are read by the hash alone and never named as
# prerequisites, so that no view can start a flow stage.
# $(1) results of the flows, $(2) settings
views_update_hash = mkdir -p $(@D) \
                      && { cat $(filter-out FORCE,$^) $(1) && echo "$(2)"; } | sha256sum | cut -c1-16 >$@.new \
                      && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Hashes of level $(1)
define VIEWS_HASHES
$(VIEWS_BUILD)/work/$(1)/database.hash: FORCE
	@$$(call views_update_hash,$(VIEWS_RESULTS_$(1))/6_final.odb)

$(VIEWS_BUILD)/work/$(1)/gds.hash: FORCE
	@$$(call views_update_hash,$(VIEWS_RESULTS_$(1))/6_final.gds)

$(VIEWS_BUILD)/work/$(1)/netlist.hash: FORCE
	@$$(call views_update_hash,$(VIEWS_RESULTS_$(1))/6_final.v)

$(VIEWS_BUILD)/work/$(1)/abstract.hash: $(VIEWS_BUILD)/work/$(1)/database.hash \
                                        $(VIEWS_FLOW)/abstract.tcl FORCE
	@$$(call views_update_hash,,$(call VIEWS_ORFS,$(1)))

$(VIEWS_BUILD)/work/$(1)/parasitics.hash: $(VIEWS_BUILD)/work/$(1)/database.hash \
                                          $(VIEWS_FLOW)/parasitics.tcl FORCE
	@$$(call views_update_hash,,$(call VIEWS_ORFS,$(1)))
endef

# Hash of the timing model of level $(1) at corner $(2)
define VIEWS_LIBERTY_HASH
$(VIEWS_BUILD)/work/$(1)/liberty_$(2).hash: $(VIEWS_BUILD)/work/$(1)/database.hash \
                                            $(VIEWS_BUILD)/$(1)/$(1).spef \
                                            $(VIEWS_SDC_$(1)) \
                                            $(VIEWS_FLOW)/timing_model.tcl FORCE
	@$$(call views_update_hash,$(call VIEWS_MACRO_LIBS_$(1),$(2)),$(call VIEWS_ORFS,$(1)))
endef

# Hash of the hand-off constraints of level $(1) in mode $(2)
define VIEWS_SDC_HASH
$(VIEWS_BUILD)/work/$(1)/sdc_$(2).hash: $(VIEWS_BUILD)/work/$(1)/database.hash \
                                        $(VIEWS_BUILD)/$(1)/$(1).spef \
                                        $(VIEWS_ROOT)/constraints/$(1).$(2).sdc \
                                        $(VIEWS_FLOW)/handoff_sdc.tcl \
                                        $(VIEWS_FLOW)/sdc_plain.tcl FORCE
	@$$(call views_update_hash,$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MACRO_LIBS_$(1),$(corner))),$(call VIEWS_ORFS,$(1)))
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Views
# =============================================================================

# Copies and written views of level $(1)
define VIEWS_LEVEL
$(VIEWS_BUILD)/$(1)/$(1).gds: $(VIEWS_BUILD)/work/$(1)/gds.hash
	@mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.gds $$@

$(VIEWS_BUILD)/$(1)/$(1).v: $(VIEWS_BUILD)/work/$(1)/netlist.hash
	@mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.v $$@

$(VIEWS_BUILD)/$(1)/$(1).lef: $(VIEWS_BUILD)/work/$(1)/abstract.hash
	@mkdir -p $$(@D)
	$(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(VIEWS_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  VIEW_DB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEW_LEF=$$@

$(VIEWS_BUILD)/$(1)/$(1).spef: $(VIEWS_BUILD)/work/$(1)/parasitics.hash
	@mkdir -p $$(@D)
	$(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(VIEWS_FLOW)/parasitics.tcl RUN_LOG_NAME_STEM=parasitics \
	  VIEW_DB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEW_SPEF=$$@
endef

# Timing model of level $(1) at corner $(2), in a session of its own with only
# that corner's libraries loaded. With several corners in one session the
# fast model takes the slow clock-to-output and hides hold misses above it.
define VIEWS_LIBERTY
$(VIEWS_BUILD)/$(1)/$(1)_$(2).lib: $(VIEWS_BUILD)/work/$(1)/liberty_$(2).hash
	@mkdir -p $$(@D)
	$(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(VIEWS_FLOW)/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$(2) \
	  VIEW_CORNER=$(2) VIEW_DB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEW_SDC=$(VIEWS_SDC_$(1)) \
	  VIEW_SPEF=$(VIEWS_BUILD)/$(1)/$(1).spef \
	  VIEW_MACRO_LIBS="$(call VIEWS_MACRO_LIBS_$(1),$(2))" VIEW_LIBERTY=$$@
endef

# Hand-off constraints of level $(1) in mode $(2). The committed files
# source a script of the sign-off installation for the port budgets, and the
# top creates its forwarded clocks only once the tree is built, so each mode
# is read on the final database as sign-off reads it and written out as plain
# SDC, with every corner loaded so that each budget's reference register is
# the one nearest the mean clock arrival at all three.
define VIEWS_SDC
$(VIEWS_BUILD)/$(1)/$(1).$(2).sdc: $(VIEWS_BUILD)/work/$(1)/sdc_$(2).hash
	@mkdir -p $$(@D)
	$(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(VIEWS_FLOW)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2) \
	  VIEW_DB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEW_SPEF=$(VIEWS_BUILD)/$(1)/$(1).spef \
	  VIEW_MODE_SDC=$(VIEWS_ROOT)/constraints/$(1).$(2).sdc \
	  $(foreach corner,$(VIEWS_CORNERS),VIEW_MACRO_LIBS_$(corner)="$(call VIEWS_MACRO_LIBS_$(1),$(corner))") \
	  VIEW_RAW_SDC=$(VIEWS_BUILD)/work/$(1)/$(1).$(2).raw.sdc VIEW_CLOCKS=$(VIEWS_BUILD)/work/$(1)/$(1).$(2).clocks
	tclsh $(VIEWS_FLOW)/sdc_plain.tcl plain $(VIEWS_BUILD)/work/$(1)/$(1).$(2).raw.sdc $$@ \
	  "$(1) hand-off constraints, mode $(2)"
endef

# Read-back of level $(1) in mode $(2): the hand-off netlist, SPEF, Liberty
# and SDC alone in a plain OpenSTA session at each corner, against the
# figures of the level's last sign-off run. It runs at every make views,
# because that run is not a file that make can see.
define VIEWS_READBACK
.PHONY: views-readback-$(1)-$(2)
views-readback-$(1)-$(2): $(call VIEWS_FILES,$(1)) $(call VIEWS_FILES,dsc_channel)
	@mkdir -p $(VIEWS_BUILD)/readback
	kit_ss=$$$$($(call VIEWS_ORFS,$(1)) print-WC_NLDM_LIB_FILES | cut -d: -f2-); \
	kit_tt=$$$$($(call VIEWS_ORFS,$(1)) print-TC_NLDM_LIB_FILES | cut -d: -f2-); \
	kit_ff=$$$$($(call VIEWS_ORFS,$(1)) print-BC_NLDM_LIB_FILES | cut -d: -f2-); \
	python3 $(VIEWS_FLOW)/sdc_readback.py --design $(1) --mode $(2) \
	  --sdc $(VIEWS_BUILD)/$(1)/$(1).$(2).sdc --netlist $(VIEWS_BUILD)/$(1)/$(1).v \
	  --spef $(VIEWS_BUILD)/$(1)/$(1).spef --clocks $(VIEWS_BUILD)/work/$(1)/$(1).$(2).clocks \
	  --report $(VIEWS_ROOT)/build/signoff/$(VIEWS_SIGNOFF_$(1))/report.json \
	  --libs "ss=$$$$kit_ss $(call VIEWS_HANDOFF_LIBS_$(1),ss)" \
	  --libs "tt=$$$$kit_tt $(call VIEWS_HANDOFF_LIBS_$(1),tt)" \
	  --libs "ff=$$$$kit_ff $(call VIEWS_HANDOFF_LIBS_$(1),ff)" \
	  --out $(VIEWS_BUILD)/readback/$(1).$(2).txt
endef

$(foreach level,dsc_channel avezzano_dsc, \
  $(eval $(call VIEWS_HASHES,$(level))) \
  $(eval $(call VIEWS_LEVEL,$(level))) \
  $(foreach corner,$(VIEWS_CORNERS), \
    $(eval $(call VIEWS_LIBERTY_HASH,$(level),$(corner))) \
    $(eval $(call VIEWS_LIBERTY,$(level),$(corner)))) \
  $(foreach mode,$(VIEWS_MODES), \
    $(eval $(call VIEWS_SDC_HASH,$(level),$(mode))) \
    $(eval $(call VIEWS_SDC,$(level),$(mode))) \
    $(eval $(call VIEWS_READBACK,$(level),$(mode)))))

# =============================================================================
# Targets
# =============================================================================

# Each level's views are checked once written, and a missing one fails. The
# hand-off SDC of each mode is then read back, and each check is also run on
# broken inputs, where it must fail.
.PHONY: views views-channel views-top views-readback views-gds views-bad
views: views-channel views-top views-readback views-gds views-bad

views-channel: $(call VIEWS_FILES,dsc_channel)
	$(VIEWS_FLOW)/check_views.sh $^

views-top: $(call VIEWS_FILES,avezzano_dsc)
	$(VIEWS_FLOW)/check_views.sh $^

# The partition inside the top's GDS must be its own signed-off GDS: the same
# cells, the same shapes in each and no XOR difference on any layer
views-gds: $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.gds $(VIEWS_BUILD)/dsc_channel/dsc_channel.gds
	@mkdir -p $(VIEWS_BUILD)/gds
	$(PYTHON_EXE) $(VIEWS_ROOT)/tests/gds_partition/check_gds_partition.py --cell dsc_channel \
	  --top $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.gds --partition $(VIEWS_BUILD)/dsc_channel/dsc_channel.gds \
	  | tee $(VIEWS_BUILD)/gds/dsc_channel.txt

views-readback: $(foreach level,dsc_channel avezzano_dsc,$(foreach mode,$(VIEWS_MODES),views-readback-$(level)-$(mode)))

# =============================================================================
# Bad cases
# =============================================================================

VIEWS_BAD := $(VIEWS_BUILD)/bad

.PHONY: views-bad-check views-bad-readback views-bad-gds
views-bad: views-bad-check views-bad-readback views-bad-gds

# A missing GDS, an empty LEF, an SS model under the FF name and a TT model
# at 0.63 V must each give a miss
views-bad-check: $(call VIEWS_FILES,dsc_channel)
	rm -rf $(VIEWS_BAD)/check && mkdir -p $(VIEWS_BAD)/check
	: >$(VIEWS_BAD)/check/dsc_channel.lef
	cp $(VIEWS_BUILD)/dsc_channel/dsc_channel_ss.lib $(VIEWS_BAD)/check/dsc_channel_ff.lib
	sed 's/^\( *nom_voltage *: *\)[0-9.]*/\10.63/' $(VIEWS_BUILD)/dsc_channel/dsc_channel_tt.lib \
	  >$(VIEWS_BAD)/check/dsc_channel_tt.lib
	! $(VIEWS_FLOW)/check_views.sh $(addprefix $(VIEWS_BAD)/check/dsc_channel,.gds .lef _ff.lib _tt.lib) \
	  >$(VIEWS_BAD)/check/check.log
	cat $(VIEWS_BAD)/check/check.log
	test "$$(grep -c '^MISS' $(VIEWS_BAD)/check/check.log)" = 4

# The top's functional SDC with a sourced script, and without clk_south, must
# each fail its read-back for that reason
views-bad-readback: $(call VIEWS_FILES,avezzano_dsc) $(call VIEWS_FILES,dsc_channel)
	rm -rf $(VIEWS_BAD)/readback && mkdir -p $(VIEWS_BAD)/readback
	{ cat $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.func.sdc; echo "source /opt/signoff/sdc.tcl"; } \
	  >$(VIEWS_BAD)/readback/sourced.sdc
	grep -v 'create_generated_clock -name clk_south' $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.func.sdc \
	  >$(VIEWS_BAD)/readback/no_clk_south.sdc
	kit_ss=$$($(call VIEWS_ORFS,avezzano_dsc) print-WC_NLDM_LIB_FILES | cut -d: -f2-); \
	for case in sourced no_clk_south; do \
	  ! python3 $(VIEWS_FLOW)/sdc_readback.py --design avezzano_dsc --mode func --corners ss \
	    --sdc $(VIEWS_BAD)/readback/$$case.sdc --netlist $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.v \
	    --spef $(VIEWS_BUILD)/avezzano_dsc/avezzano_dsc.spef \
	    --clocks $(VIEWS_BUILD)/work/avezzano_dsc/avezzano_dsc.func.clocks \
	    --report $(VIEWS_ROOT)/build/signoff/$(VIEWS_SIGNOFF_avezzano_dsc)/report.json \
	    --libs "ss=$$kit_ss $(call VIEWS_HANDOFF_LIBS_avezzano_dsc,ss)" \
	    --out $(VIEWS_BAD)/readback/$$case.txt >/dev/null || exit 1; \
	done
	grep -H MISS $(VIEWS_BAD)/readback/*.txt
	grep -q 'invalid command name "source"' $(VIEWS_BAD)/readback/sourced.txt
	grep -q 'clock clk_south is missing' $(VIEWS_BAD)/readback/no_clk_south.txt

# A top holding the partition with one standard cell's shapes doubled, and
# one with a shape added in the partition cell, must each fail for that
# reason. Exit code 1 is a difference, and 2 a missing file or cell.
views-bad-gds: $(VIEWS_BUILD)/dsc_channel/dsc_channel.gds
	rm -rf $(VIEWS_BAD)/gds && mkdir -p $(VIEWS_BAD)/gds
	$(PYTHON_EXE) $(VIEWS_ROOT)/tests/gds_partition/make_bad_cases.py --cell dsc_channel \
	  --partition $(VIEWS_BUILD)/dsc_channel/dsc_channel.gds --out $(VIEWS_BAD)/gds
	for case in doubled added; do \
	  status=0; \
	  $(PYTHON_EXE) $(VIEWS_ROOT)/tests/gds_partition/check_gds_partition.py --cell dsc_channel \
	    --top $(VIEWS_BAD)/gds/top_$$case.gds --partition $(VIEWS_BUILD)/dsc_channel/dsc_channel.gds \
	    >$(VIEWS_BAD)/gds/$$case.txt || status=$$?; \
	  cat $(VIEWS_BAD)/gds/$$case.txt; \
	  test $$status -eq 1 || exit 1; \
	done
	grep -q '^SHAPES   AND2x2_ASAP7_75t_L' $(VIEWS_BAD)/gds/doubled.txt
	grep -q '^XOR      20/0' $(VIEWS_BAD)/gds/added.txt
