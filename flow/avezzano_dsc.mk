# -----------------------------------------------------------------------------
# avezzano_dsc.mk  Top level synthesis, floorplan and placement
# -----------------------------------------------------------------------------

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOW    := $(TOP_ROOT)/flow/avezzano_dsc
TOP_BUILD   := $(TOP_ROOT)/build/avezzano_dsc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/avezzano_dsc/base
TOP_VIEWS   := $(TOP_BUILD)/channel_views
TOP_EARLY_VIEWS := $(TOP_BUILD)/channel_views_placed

TOP_SYNTH  := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED := $(TOP_RESULTS)/3_place.odb

TOP_CTS    := $(TOP_BUILD)/cts.odb
TOP_GRT    := $(TOP_BUILD)/grt.odb
TOP_ROUTED := $(TOP_BUILD)/routed.odb
TOP_FINAL  := $(TOP_BUILD)/final.gds
TOP_ECO    := $(TOP_BUILD)/eco.gds
TOP_GDS    := $(TOP_BUILD)/top.gds

TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/avezzano_dsc/eco

# By default the ECO stage trims the partitions' clock pins alone, which
# needs no routing. With TOP_ECO_REPAIR=1 it also repairs slew and hold on
# the extracted wires and routes the changed nets again; on this top the
# router took 42 minutes for its first pass over 51 changed nets and had
# 210 violations left 29 minutes into the second (run top_eco_05), so the
# flow's own repairs are made to leave the routed top clean instead.
TOP_ECO_REPAIR ?= 0

# The partition's final database and parasitics, as its own flow leaves them
CHANNEL_FINAL_DB   ?= $(TOP_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base/6_final.odb
CHANNEL_FINAL_SPEF ?= $(TOP_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base/6_final.spef

FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is the only flop with Q and has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
             -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
             WORK_HOME=$(TOP_BUILD) \
             CHANNEL_VIEWS=$(TOP_VIEWS) \
             NUM_CORES=8 \
             DONT_USE_CELLS='$(TOP_DONT_USE)'

# The partition's views are written in the partition's own flow settings,
# which name its libraries, with logs kept under the top's build folder
TOP_VIEW_ORFS = env -u MAKEFLAGS -u MAKELEVEL TOP_FLOW_DIR=$(TOP_FLOW) \
                  $(MAKE) --no-print-directory \
                  -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TOP_ROOT)/flow/dsc_channel/config.mk \
                  NUM_CORES=4

# Synthesis takes only the partition's ports from its views, so it reads
# views of the placed partition and can start before the partition is
# routed. Floorplan onwards read the final partition's views.
TOP_FINAL_VIEWS_ORFS = $(TOP_VIEW_ORFS) WORK_HOME=$(TOP_VIEWS)/work CHANNEL_VIEWS=$(TOP_VIEWS) \
                         CHANNEL_VIEW_DB=$(CHANNEL_FINAL_DB) CHANNEL_VIEW_SPEF=$(CHANNEL_FINAL_SPEF)
TOP_EARLY_VIEWS_ORFS = $(TOP_VIEW_ORFS) WORK_HOME=$(TOP_EARLY_VIEWS)/work CHANNEL_VIEWS=$(TOP_EARLY_VIEWS) \
                         CHANNEL_VIEW_DB=$(CHANNEL_PLACED) CHANNEL_VIEW_SPEF=

# =============================================================================
# Stage inputs
# =============================================================================

# A stage reruns when the content of its inputs changes, not their dates
TOP_SDC = $(TOP_ROOT)/constraints/avezzano_dsc.flow.sdc \
          $(TOP_ROOT)/constraints/avezzano_dsc.func.sdc

TOP_VIEW_SCRIPTS = $(TOP_FLOW)/channel_views.tcl \
                   $(TOP_FLOW)/channel_view.sdc

TOP_VIEW_INPUTS       = $(CHANNEL_FINAL) $(TOP_VIEW_SCRIPTS)
TOP_EARLY_VIEW_INPUTS = $(CHANNEL_PLACED) $(TOP_VIEW_SCRIPTS)

TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)) \
                   $(TOP_EARLY_VIEWS)/dsc_channel_tt.lib \
                   $(TOP_ROOT)/views/dsc_pll_tt.lib \
                   $(TOP_SDC) \
                   $(TOP_FLOW)/config.mk

# Each stage after synthesis also hashes the hash of the stage before it, so
# that a change upstream reaches every later stage by content alone
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.hash \
                       $(TOP_BUILD)/views.hash \
                       $(TOP_SDC) \
                       $(TOP_VIEWS)/dsc_channel.lef \
                       $(foreach corner,ss tt ff,$(TOP_VIEWS)/dsc_channel_$(corner).lib) \
                       $(TOP_ROOT)/views/dsc_pll.lef \
                       $(foreach corner,ss tt ff,$(TOP_ROOT)/views/dsc_pll_$(corner).lib) \
                       $(TOP_FLOW)/floorplan.mk \
                       $(TOP_FLOW)/pins.tcl \
                       $(TOP_FLOW)/scan_insert.tcl \
                       $(TOP_FLOW)/macros.tcl \
                       $(TOP_FLOW)/pdn.tcl \
                       $(TOP_FLOW)/pdn_release.tcl

TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.hash \
                   $(TOP_FLOW)/place.mk \
                   $(TOP_FLOW)/clock_root.tcl \
                   $(TOP_FLOW)/scan_stitch.tcl \
                   $(TOP_FLOW)/port_buffers.tcl \
                   $(TOP_FLOW)/crossing_repeaters.tcl \
                   $(TOP_FLOW)/report.tcl

TOP_CTS_INPUTS = $(TOP_BUILD)/place.hash \
                 $(TOP_FLOW)/cts.mk \
                 $(TOP_FLOW)/cts_prepare.tcl \
                 $(TOP_FLOW)/cts_repair.tcl \
                 $(TOP_FLOW)/clock_report.tcl \
                 $(TOP_FLOW)/clock_tree.tcl \
                 $(TOP_FLOW)/channel_insertion.tcl

TOP_GRT_INPUTS = $(TOP_BUILD)/cts.hash \
                 $(TOP_FLOW)/route.mk \
                 $(TOP_FLOW)/fastroute.tcl \
                 $(TOP_FLOW)/pre_global_route.tcl \
                 $(TOP_FLOW)/pll_nets.tcl

TOP_ROUTE_INPUTS = $(TOP_BUILD)/grt.hash \
                   $(TOP_FLOW)/route.mk

TOP_FINAL_INPUTS = $(TOP_BUILD)/route.hash \
                   $(TOP_FLOW)/finish.mk \
                   $(TOP_FLOW)/layer_rc.tcl

TOP_ECO_INPUTS = $(TOP_BUILD)/final.hash \
                 $(TOP_ROOT)/constraints/avezzano_dsc.func.sdc \
                 $(TOP_ROOT)/constraints/avezzano_dsc.shift.sdc \
                 $(TOP_FLOW)/fastroute.tcl \
                 $(TOP_FLOW)/pll_nets.tcl \
                 $(TOP_FLOW)/eco_timing.tcl \
                 $(TOP_FLOW)/eco_extract.tcl \
                 $(TOP_FLOW)/eco_clock_trim.tcl \
                 $(TOP_FLOW)/clock_tree.tcl \
                 $(TOP_FLOW)/eco_repair.tcl \
                 $(TOP_FLOW)/eco.tcl \
                 $(TOP_FLOW)/eco_check.tcl

TOP_GDS_INPUTS = $(TOP_BUILD)/eco.hash \
                 $(CHANNEL_FINAL) \
                 $(TOP_FLOW)/gds_assemble.py

top_update_hash = { cat $(filter-out FORCE,$^); echo "$(TOP_ORFS)"; } | sha256sum | cut -c1-16 >$@.new \
                    && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(TOP_BUILD)/views.hash: $(TOP_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/early_views.hash: $(TOP_EARLY_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/synth.hash: $(TOP_SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/floorplan.hash: $(TOP_FLOORPLAN_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/place.hash: $(TOP_PLACE_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/cts.hash: $(TOP_CTS_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/grt.hash: $(TOP_GRT_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/route.hash: $(TOP_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

$(TOP_BUILD)/final.hash: $(TOP_FINAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

# The ECO stage's hash also holds whether it repairs
$(TOP_BUILD)/eco.hash: $(TOP_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo "$(TOP_ORFS)"; echo "repair $(TOP_ECO_REPAIR)"; } | sha256sum | cut -c1-16 >$@.new \
	  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(TOP_BUILD)/gds.hash: $(TOP_GDS_INPUTS) FORCE
	@mkdir -p $(@D)
	@$(top_update_hash)

.PHONY: FORCE
FORCE:

# =============================================================================
# Partition views
# =============================================================================

.PHONY: top-views top-early-views
top-views:       $(TOP_VIEWS)/dsc_channel.lef
top-early-views: $(TOP_EARLY_VIEWS)/dsc_channel.lef

# One session for each corner, so that each view keeps its own corner's
# clock-to-output
$(TOP_VIEWS)/dsc_channel.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/dsc_channel_$(corner).lib) &: $(TOP_BUILD)/views.hash
	@mkdir -p $(TOP_VIEWS)
	$(TOP_FINAL_VIEWS_ORFS) run CHANNEL_CORNER=ss RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ss
	$(TOP_FINAL_VIEWS_ORFS) run CHANNEL_CORNER=tt RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_tt
	$(TOP_FINAL_VIEWS_ORFS) run CHANNEL_CORNER=ff RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ff

$(TOP_EARLY_VIEWS)/dsc_channel.lef $(foreach corner,ss tt ff,$(TOP_EARLY_VIEWS)/dsc_channel_$(corner).lib) &: $(TOP_BUILD)/early_views.hash
	@mkdir -p $(TOP_EARLY_VIEWS)
	$(TOP_EARLY_VIEWS_ORFS) run CHANNEL_CORNER=ss RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ss
	$(TOP_EARLY_VIEWS_ORFS) run CHANNEL_CORNER=tt RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_tt
	$(TOP_EARLY_VIEWS_ORFS) run CHANNEL_CORNER=ff RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ff

# =============================================================================
# Stages
# =============================================================================

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-gds
top-synth:     $(TOP_SYNTH)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_PLACED)
top-cts:       $(TOP_CTS)
top-grt:       $(TOP_GRT)
top-route:     $(TOP_ROUTED)
top-final:     $(TOP_FINAL)
top-eco:       $(TOP_ECO)
top-gds:       $(TOP_GDS)

# Each stage clears only its own results. A later stage reruns when its hash
# changes or its own result is missing.
$(TOP_SYNTH): $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) CHANNEL_VIEWS=$(TOP_EARLY_VIEWS) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash | $(TOP_SYNTH) $(TOP_VIEWS)/dsc_channel.lef
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-1_synth do-floorplan

$(TOP_PLACED): $(TOP_BUILD)/place.hash | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_report

$(TOP_CTS): $(TOP_BUILD)/cts.hash | $(TOP_PLACED)
	$(TOP_ORFS) clean_cts clean_route clean_finish
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_GRT): $(TOP_BUILD)/grt.hash | $(TOP_CTS)
	$(TOP_ORFS) clean_route clean_finish
	$(TOP_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_ROUTED): $(TOP_BUILD)/route.hash | $(TOP_GRT)
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_FINAL): $(TOP_BUILD)/final.hash | $(TOP_ROUTED)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# The last slew and hold misses are repaired on the routed database, which
# becomes the flow variant eco. The partitions' clock pins are first brought
# together by threshold-voltage swaps on the extracted wires, which leave
# the routing and so the parasitics as they are. Each mode is then repaired
# in a session of its own on parasitics extracted in the session before, the
# changed nets are routed once, and each mode is timed again on the routed
# result.
$(TOP_ECO): $(TOP_BUILD)/eco.hash | $(TOP_FINAL)
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_start.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract_start \
	  ECO_INPUT=6_0_start.odb ECO_SPEF=6_0_start.spef
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_clock_trim.tcl RUN_LOG_NAME_STEM=6_0_eco_clock_trim \
	  ECO_INPUT=6_0_start.odb ECO_SPEF=6_0_start.spef ECO_OUTPUT=6_0_trim.odb
ifeq ($(TOP_ECO_REPAIR),1)
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_func \
	  ECO_MODE=func ECO_INPUT=6_0_trim.odb ECO_SPEF=6_0_start.spef ECO_OUTPUT=6_0_func.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract_func \
	  ECO_INPUT=6_0_func.odb ECO_SPEF=6_0_func.spef
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_shift \
	  ECO_MODE=shift ECO_INPUT=6_0_func.odb ECO_SPEF=6_0_func.spef ECO_OUTPUT=6_0_shift.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT=6_0_shift.odb
else
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT=6_0_trim.odb
endif
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract_fill \
	  ECO_INPUT=6_1_fill.odb ECO_SPEF=6_1_fill.spef
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check_func \
	  ECO_MODE=func ECO_SPEF=6_1_fill.spef
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check_shift \
	  ECO_MODE=shift ECO_SPEF=6_1_fill.spef
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# The top's GDS is assembled again from the ECO's DEF. The flow's merge adds
# the partition GDS's own copy of every standard cell and via to the copy
# already read, which doubles their shapes, so here each cell keeps the first
# layout that a file gives it and the partition is exactly its signed-off GDS.
$(TOP_GDS): $(TOP_BUILD)/gds.hash | $(TOP_ECO)
	gds_files=$$($(TOP_ORFS) FLOW_VARIANT=eco print-GDSOAS_FILES | cut -d: -f2-); \
	allow_empty=$$($(TOP_ORFS) FLOW_VARIANT=eco print-GDS_ALLOW_EMPTY | cut -d: -f2- | tr -d ' '); \
	klayout -zz -rd tech_file=$(TOP_BUILD)/objects/asap7/avezzano_dsc/eco/klayout.lyt -rd layer_map= \
	  -rd in_def=$(TOP_ECO_RESULTS)/6_final.def -rd design_name=avezzano_dsc \
	  -rd in_files="$$gds_files" -rd allow_empty="$$allow_empty" \
	  -rd out_file=$(TOP_BUILD)/assembled.gds -r $(TOP_FLOW)/gds_assemble.py \
	  2>&1 | tee $(TOP_BUILD)/logs/asap7/avezzano_dsc/eco/6_2_assemble.log
	cp $(TOP_BUILD)/assembled.gds $(TOP_ECO_RESULTS)/6_final.gds
	mv $(TOP_BUILD)/assembled.gds $@

# =============================================================================
# Floorplan check
# =============================================================================

TOP_BAD_CASE := $(TOP_ROOT)/tests/cases/floorplan_top_bad

# The placed top must pass, and the small bad case must fail
.PHONY: top-check
top-check: $(TOP_PLACED)
	python3 $(TOP_ROOT)/tests/check_floorplan_top.py --flow $(TOP_FLOW) --db $(TOP_PLACED)
	! python3 $(TOP_ROOT)/tests/check_floorplan_top.py --flow $(TOP_BAD_CASE) --db $(TOP_BAD_CASE)/top.def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $(TOP_BAD_CASE)/macros.lef >/dev/null

# =============================================================================
# Bump plan
# =============================================================================

# The feed points written from the floorplan must stand unchanged in the
# sign-off configuration
.PHONY: top-bump-sources
top-bump-sources: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_DATABASE=$< BUMP_SOURCES=$(TOP_BUILD)/bump_sources.toml \
	  openroad -no_splash -exit $(TOP_FLOW)/bump_sources.tcl
	! grep -v -x -F -f $(TOP_ROOT)/signoff/avezzano_dsc.toml $(TOP_BUILD)/bump_sources.toml
