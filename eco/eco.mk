# -----------------------------------------------------------------------------
# eco.mk  ECO-1 of the partition and the top
# -----------------------------------------------------------------------------

ECO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_PATCH  := $(ECO_ROOT)/eco/out_sat_valid.patch
ECO_BUILD  := $(ECO_ROOT)/build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_STAMP  := $(ECO_SOURCE)/.patched

# Tracked files that the patch touches, and what the benches and the
# function checks read beside them. The design check needs the flow
# configurations that the design files name, though nothing runs them.
ECO_FILES := $(shell git -C $(ECO_ROOT) ls-files rtl tb model tests designs signoff constraints views \
                       doc/interface.rst doc/specification.rst \
                       flow/dsc_channel/config.mk flow/avezzano_dsc/config.mk)
ECO_FILES := $(foreach file,$(ECO_FILES),$(if $(wildcard $(ECO_ROOT)/$(file)),$(file)))

# =============================================================================
# Patched copy
# =============================================================================

# The copy is redone when the patch or a copied file changes its content,
# or when a file joins or leaves the list, and not when dates alone change
$(ECO_BUILD)/source.hash: $(ECO_PATCH) $(ECO_FILES:%=$(ECO_ROOT)/%) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_FILES) >$(ECO_BUILD)/source.list
	@{ cat $(ECO_BUILD)/source.list; cd $(ECO_ROOT) && cat $(ECO_FILES) $(ECO_PATCH); } | sha256sum | cut -c1-16 >$@.new \
	  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Fuzz 0 so that a hunk applies only where its context is unchanged
$(ECO_STAMP): $(ECO_BUILD)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -C $(ECO_ROOT) -cf - -T $(ECO_BUILD)/source.list | tar -C $(ECO_SOURCE) -xf -
	patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch <$(ECO_PATCH)
	touch $@

.PHONY: FORCE
FORCE:

# =============================================================================
# Vectors of the patched copy
# =============================================================================

# The patched benches read their vectors from build/eco/vectors, so that the
# ECO's sign-off runs from the project's root beside release 1.0's vectors
ECO_VECTORS := $(ECO_BUILD)/vectors

.PHONY: eco-source eco-vectors
eco-source: $(ECO_STAMP)

eco-vectors: $(ECO_VECTORS)/.done

$(ECO_VECTORS)/.done: $(ECO_STAMP)
	rm -rf $(ECO_VECTORS)
	python3 $(ECO_SOURCE)/tests/gen_vectors.py --out $(ECO_VECTORS) --jobs 4
	touch $@

# =============================================================================
# Synthesis of the patched partition
# =============================================================================

# The ECO's equivalence check compares the changed layout with the patched
# RTL synthesized in the partition's own flow settings
ECO_CHANNEL_BUILD := $(ECO_BUILD)/dsc_channel
ECO_CHANNEL_SYNTH := $(ECO_CHANNEL_BUILD)/results/asap7/dsc_channel/base/1_2_yosys.v
ECO_CHANNEL_ORFS   = $(CHANNEL_ORFS) WORK_HOME=$(ECO_CHANNEL_BUILD) DSC_CHANNEL_RTL_DIR=$(ECO_SOURCE)/rtl

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/source.hash $(CHANNEL_SYNTH_INPUTS) FORCE
	@{ cat $(filter-out FORCE,$^); echo "$(ECO_CHANNEL_ORFS)"; } | sha256sum | cut -c1-16 >$@.new \
	  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(ECO_CHANNEL_SYNTH): $(ECO_BUILD)/synth.hash | $(ECO_STAMP)
	$(ECO_CHANNEL_ORFS) clean_synth
	$(ECO_CHANNEL_ORFS) synth

.PHONY: eco-synth
eco-synth: $(ECO_CHANNEL_SYNTH)

# =============================================================================
# Layout ECO of the partition
# =============================================================================

# The script edits release 1.0's routed partition, whose stages and hashes
# stay as they are, and writes the flow variant eco beside the patched
# synthesis. The flow's final report and GDS merge then run on the result.
ECO_CHANNEL_RESULTS := $(ECO_CHANNEL_BUILD)/results/asap7/dsc_channel/eco
ECO_CHANNEL_FINAL   := $(ECO_CHANNEL_BUILD)/final.gds

$(ECO_BUILD)/layout.hash: $(CHANNEL_BUILD)/final.hash $(ECO_ROOT)/eco/dsc_channel_eco.tcl FORCE
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo "$(ECO_CHANNEL_ORFS)"; } | sha256sum | cut -c1-16 >$@.new \
	  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(ECO_CHANNEL_FINAL): $(ECO_BUILD)/layout.hash | $(CHANNEL_FINAL)
	rm -rf $(ECO_CHANNEL_RESULTS)
	mkdir -p $(ECO_CHANNEL_RESULTS)
	cp $(CHANNEL_RESULTS)/6_final.odb $(ECO_CHANNEL_RESULTS)/6_0_start.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(ECO_CHANNEL_RESULTS)/6_0_start.sdc
	$(ECO_CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_ROOT)/eco/dsc_channel_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT=6_0_start.odb
	$(ECO_CHANNEL_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_CHANNEL_RESULTS)/6_final.gds $@

.PHONY: channel-eco
channel-eco: $(ECO_CHANNEL_FINAL)

# =============================================================================
# Sign-off of the partition's ECO
# =============================================================================

# The ECO's design file is the patched copy's, with its sources, bench,
# vectors, model and specification taken from the copy
ECO_DESIGN := $(ECO_BUILD)/design/dsc_channel.json

$(ECO_BUILD)/design/%.json: $(ECO_STAMP)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; \
	  copy = "build/eco/source/"; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda path: copy + path if path.split("/")[0] in ("rtl", "tb", "model", "doc") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = ["build/eco/vectors"]; \
	  design["spec"] = moved(design["spec"]); \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO_SOURCE)/designs/$*.json $@

.PHONY: signoff-channel-eco
signoff-channel-eco: eco-vectors $(ECO_DESIGN) $(ECO_CHANNEL_SYNTH) $(ECO_CHANNEL_FINAL)
	mkdir -p build/signoff
	rm -f build/signoff/dsc_channel_eco.verdict
	signoff run signoff/dsc_channel_eco.toml $(SIGNOFF_ARGS) && echo PASS >build/signoff/dsc_channel_eco.verdict \
	  || echo FAIL >build/signoff/dsc_channel_eco.verdict

# =============================================================================
# Top with the partition's ECO
# =============================================================================

# The top keeps release 1.0's netlist and layout. It takes the changed
# partition's timing views, written as the top's flow writes them, and its
# GDS is assembled again around the changed partition. The DEF is read where
# the flow wrote it, because the technology file finds its LEF files from
# the DEF's folder, and a copy elsewhere loses every wire and via.
ECO_TOP_BUILD   := $(ECO_BUILD)/avezzano_dsc
ECO_TOP_VIEWS   := $(ECO_TOP_BUILD)/channel_views
ECO_TOP_RESULTS := $(ECO_TOP_BUILD)/results
ECO_TOP_VIEWS_ORFS = $(TOP_VIEW_ORFS) WORK_HOME=$(ECO_TOP_BUILD)/work CHANNEL_VIEWS=$(ECO_TOP_VIEWS) \
                       CHANNEL_VIEW_DB=$(ECO_CHANNEL_RESULTS)/6_final.odb \
                       CHANNEL_VIEW_SPEF=$(ECO_CHANNEL_RESULTS)/6_final.spef

$(ECO_TOP_VIEWS)/dsc_channel.lef: $(ECO_CHANNEL_FINAL) $(TOP_VIEW_SCRIPTS)
	@mkdir -p $(@D)
	$(ECO_TOP_VIEWS_ORFS) run CHANNEL_CORNER=ss RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ss
	$(ECO_TOP_VIEWS_ORFS) run CHANNEL_CORNER=tt RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_tt
	$(ECO_TOP_VIEWS_ORFS) run CHANNEL_CORNER=ff RUN_SCRIPT=$(TOP_FLOW)/channel_views.tcl RUN_LOG_NAME_STEM=views_ff

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_CHANNEL_FINAL) $(TOP_GDS) $(TOP_FLOW)/gds_assemble.py
	@mkdir -p $(@D)
	cp $(addprefix $(TOP_ECO_RESULTS)/6_final,.odb .def .v .spef) $(@D)
	gds_files=$$($(TOP_ORFS) FLOW_VARIANT=eco ADDITIONAL_GDS=$(ECO_CHANNEL_RESULTS)/6_final.gds \
	  print-GDSOAS_FILES | cut -d: -f2-); \
	allow_empty=$$($(TOP_ORFS) FLOW_VARIANT=eco print-GDS_ALLOW_EMPTY | cut -d: -f2- | tr -d ' '); \
	klayout -zz -rd tech_file=$(TOP_BUILD)/objects/asap7/avezzano_dsc/eco/klayout.lyt -rd layer_map= \
	  -rd in_def=$(TOP_ECO_RESULTS)/6_final.def -rd design_name=avezzano_dsc \
	  -rd in_files="$$gds_files" -rd allow_empty="$$allow_empty" \
	  -rd out_file=$@ -r $(TOP_FLOW)/gds_assemble.py 2>&1 | tee $(@D)/6_2_assemble.log

.PHONY: top-eco-variant signoff-top-eco flat-timing-eco
top-eco-variant: $(ECO_TOP_VIEWS)/dsc_channel.lef $(ECO_TOP_RESULTS)/6_final.gds

# The top's levels check reads the partition ECO's sign-off report, so that
# sign-off runs first
signoff-top-eco: eco-vectors $(ECO_BUILD)/design/avezzano_dsc.json top-eco-variant signoff-channel-eco
	mkdir -p build/signoff
	rm -f build/signoff/avezzano_dsc_eco.verdict
	signoff run signoff/avezzano_dsc_eco.toml $(SIGNOFF_ARGS) && echo PASS >build/signoff/avezzano_dsc_eco.verdict \
	  || echo FAIL >build/signoff/avezzano_dsc_eco.verdict

# Both levels' netlists and parasitics in one timer, with the changed partition
FLAT_TIMING_ECO_RUN ?= $(SIGNOFF_RUN)-eco

flat-timing-eco: $(ECO_CHANNEL_FINAL)
	$(MAKE) flat-timing FLAT_TIMING_OUT=$(ECO_BUILD)/flat_timing \
	  FLAT_TIMING_CHANNEL_RESULTS=$(ECO_CHANNEL_RESULTS) FLAT_TIMING_RUN='$(FLAT_TIMING_ECO_RUN)'

# The changed partition inside the top's GDS must equal its own GDS
.PHONY: eco-gds-check
eco-gds-check: $(ECO_TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(ECO_ROOT)/tests/gds_partition/check_gds_partition.py --cell dsc_channel \
	  --top $< --partition $(ECO_CHANNEL_RESULTS)/6_final.gds | tee $(ECO_BUILD)/gds_check.txt

# The same check must fail when the partition's GDS is release 1.0's, which
# lacks the ECO's cell and wires: a difference (exit code 1) in the
# partition cell's instances and an XOR difference on the cell's layers
.PHONY: eco-gds-check-bad
eco-gds-check-bad: $(ECO_TOP_RESULTS)/6_final.gds
	status=0; \
	$(PYTHON_EXE) $(ECO_ROOT)/tests/gds_partition/check_gds_partition.py --cell dsc_channel \
	  --top $< --partition $(CHANNEL_RESULTS)/6_final.gds >$(ECO_BUILD)/gds_check_bad.txt || status=$$?; \
	cat $(ECO_BUILD)/gds_check_bad.txt; \
	test $$status -eq 1
	grep -q '^INSTS    dsc_channel has ' $(ECO_BUILD)/gds_check_bad.txt
	grep -q '^XOR      11/0: ' $(ECO_BUILD)/gds_check_bad.txt

# =============================================================================
# Own checks on the ECO's netlists and databases
# =============================================================================

# The checks that read the partition's layout or the RTL run again on the
# changed partition and the patched RTL, each in its own folder. The top's
# layout is release 1.0's, so the top's placement check is not repeated.
ECO_CHANNEL_NETLIST := $(ECO_CHANNEL_RESULTS)/6_final.v

# Both shift runs in one make, so that their cell models are written once
.PHONY: scan-shift-eco check-targets-eco reset-xstate-eco
scan-shift-eco: $(ECO_CHANNEL_FINAL)
	$(MAKE) scan-shift-channel scan-shift-top SCAN_SHIFT_BUILD=$(ECO_BUILD)/scan_shift \
	  SCAN_SHIFT_CHANNEL_NETLIST=$(ECO_CHANNEL_NETLIST)

check-targets-eco: $(ECO_CHANNEL_FINAL)
	$(MAKE) check-targets CHECK_TARGETS_BUILD=$(ECO_BUILD)/check_targets \
	  CHECK_TARGETS_CHANNEL_DB=$(ECO_CHANNEL_RESULTS)/6_final.odb

reset-xstate-eco: $(ECO_STAMP)
	$(MAKE) reset-xstate RESET_XSTATE_OUT=$(ECO_BUILD)/reset_xstate RESET_XSTATE_RTL_ROOT=$(ECO_SOURCE)

# =============================================================================
# Named mutants of the change
# =============================================================================

# Each mutant is a copy of the patched tree with one line of the subtractor
# changed: the qualifier dropped (release 1.0's rule), or the valid bit of
# the sample before (the output register's) or after (the input port's).
# The top bench, run by sign-off from the copy, must fail on each at the
# run out_sat_valid, and pass on an unchanged copy made the same way, so
# that a broken copy cannot count as a caught mutant. The sign-off
# configurations' own mutants are drawn at random and need not hit these.
ECO_MUTANT_FILE             := rtl/dsc_subtractor.sv
ECO_MUTANT_FROM             := assign saturated = valid \& (|clipped);
ECO_MUTANT_TO_no_valid      := assign saturated = |clipped;
ECO_MUTANT_TO_previous_valid := assign saturated = ser_valid \& (|clipped);
ECO_MUTANT_TO_next_valid    := assign saturated = adc_valid \& (|clipped);
ECO_MUTANTS                 := no_valid previous_valid next_valid

.PHONY: eco-mutants
eco-mutants: $(ECO_VECTORS)/.done
	rm -rf $(ECO_BUILD)/mutants
	for mutant in unchanged $(ECO_MUTANTS); do \
	  copy=$(ECO_BUILD)/mutants/$$mutant; \
	  mkdir -p $$copy/build/eco; \
	  tar -C $(ECO_SOURCE) --exclude=./.patched -cf - . | tar -C $$copy -xf -; \
	  ln -s $(ECO_VECTORS) $$copy/build/eco/vectors; \
	  to='$(ECO_MUTANT_FROM)'; \
	  case $$mutant in \
	    no_valid) to='$(ECO_MUTANT_TO_no_valid)';; \
	    previous_valid) to='$(ECO_MUTANT_TO_previous_valid)';; \
	    next_valid) to='$(ECO_MUTANT_TO_next_valid)';; \
	  esac; \
	  sed -i "s/^  $(ECO_MUTANT_FROM)\$$/  $$to/" $$copy/$(ECO_MUTANT_FILE); \
	  changed=$$(diff $(ECO_SOURCE)/$(ECO_MUTANT_FILE) $$copy/$(ECO_MUTANT_FILE) | grep -c '^>' || true); \
	  expected=1; [ $$mutant = unchanged ] && expected=0; \
	  test "$$changed" = $$expected \
	    || { echo "eco-mutants: $$mutant changed $$changed lines of $(ECO_MUTANT_FILE), not $$expected"; exit 1; }; \
	  status=0; \
	  (cd $$copy && signoff run signoff/dsc_channel.toml --only bench --out $$copy/build/bench) \
	    >$$copy/bench.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)  bench|fail run/' $$copy/bench.log | cut -c1-160; \
	  if [ $$mutant = unchanged ]; then \
	    test $$status -eq 0 && grep -q '^PASS  bench' $$copy/bench.log \
	      || { echo "eco-mutants: the unchanged copy fails its bench (exit $$status)"; exit 1; }; \
	    echo "eco-mutants: the unchanged copy passes its bench"; \
	  else \
	    test $$status -eq 1 && grep -q 'fail run/test=out_sat_valid: BENCH FAIL' $$copy/bench.log \
	      || { echo "eco-mutants: $$mutant survives (exit $$status)"; exit 1; }; \
	    echo "eco-mutants: $$mutant caught by out_sat_valid"; \
	  fi; \
	done

ECO_OWN_CHECKS = scan-shift-eco check-targets-eco reset-xstate-eco \
                 flat-timing-eco eco-gds-check eco-gds-check-bad eco-mutants
