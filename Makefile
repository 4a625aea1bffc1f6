# -----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export TMPDIR    ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SIGNOFF_CHANNEL := signoff/dsc_channel.toml
SIGNOFF_TOP     := signoff/avezzano_dsc.toml
MUTANT_JOBS     ?= 6

.PHONY: all test lint function early check signoff clean

all: channel-place top-place

# =============================================================================
# Stages of each level
# =============================================================================

include tests/vectors.mk
include flow/dsc_channel.mk
include flow/avezzano_dsc.mk
include flow/views.mk

# =============================================================================
# Own checks
# =============================================================================

include tests/reset_xstate.mk
include tests/scan_shift.mk
include tests/check_targets.mk
include tests/flat_timing.mk

# =============================================================================
# Functional ECO on a patched copy
# =============================================================================

include eco/eco.mk

# =============================================================================
# Continuous integration
# =============================================================================

# The command that CI runs on every landing
test: function channel-place check early

function: vectors
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants,coverage -j $(MUTANT_JOBS) --out build/signoff/function_top
	signoff run $(SIGNOFF_CHANNEL) --only lock,design,bench,mutants,coverage -j $(MUTANT_JOBS) --out build/signoff/function_channel

check: channel-check-floorplan reset-xstate reset-xstate-bad

early: $(CHANNEL_PLACED) $(TOP_SYNTH)
	signoff run $(SIGNOFF_CHANNEL) --early $(CHANNEL_PLACED) --out build/signoff/early_channel
	signoff run $(SIGNOFF_TOP) --early $(TOP_SYNTH) -D channel_views=build/avezzano_dsc/channel_views_placed \
	  --out build/signoff/early_top

# =============================================================================
# Sign-off of every level
# =============================================================================

# Every level of release 1.0 from its sources to GDS, the top through its
# ECO stage, then ECO-1 on the partition and the top with the changed
# partition (release 1.1), the command on each of the four, then the
# project's own checks on both releases and release 1.1's hand-off views.
# Each sign-off starts as soon as its level is built, so that with make -j2
# the partition and its ECO are signed off while the top is built. A verdict
# is kept in a file and the last step reads all four, so that each part runs
# whatever the others give.
# SIGNOFF_ARGS adds options to each level's run, such as --record on the
# run whose figures are committed to runs/signoff.csv
SIGNOFF_ARGS ?=

# Name of the run that the own checks' reports quote, such as the flat
# timing report and its budget table
SIGNOFF_RUN ?= signoff-$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

OWN_CHECKS = scan-shift-channel scan-shift-top scan-shift-bad \
             reset-xstate reset-xstate-bad \
             check-targets check-targets-bad top-check \
             flat-timing flat-timing-bad

.PHONY: signoff-channel signoff-top
signoff-channel: vectors $(CHANNEL_FINAL)
	mkdir -p build/signoff
	rm -f build/signoff/dsc_channel.verdict
	signoff run $(SIGNOFF_CHANNEL) $(SIGNOFF_ARGS) && echo PASS >build/signoff/dsc_channel.verdict \
	  || echo FAIL >build/signoff/dsc_channel.verdict

signoff-top: vectors $(TOP_GDS)
	mkdir -p build/signoff
	rm -f build/signoff/avezzano_dsc.verdict
	signoff run $(SIGNOFF_TOP) $(SIGNOFF_ARGS) && echo PASS >build/signoff/avezzano_dsc.verdict \
	  || echo FAIL >build/signoff/avezzano_dsc.verdict

signoff: signoff-channel signoff-top signoff-channel-eco signoff-top-eco
	status=0; \
	for level in dsc_channel avezzano_dsc dsc_channel_eco avezzano_dsc_eco; do \
	  verdict=$$(cat build/signoff/$$level.verdict 2>/dev/null || echo MISSING); \
	  echo "$$level: $$verdict"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	$(MAKE) -k own-checks views FLAT_TIMING_RUN='$(SIGNOFF_RUN)' || status=1; \
	exit $$status

# Release 1.0's checks, then those of ECO-1 (eco/eco.mk)
.PHONY: own-checks
own-checks: $(OWN_CHECKS) $(ECO_OWN_CHECKS)

# Short excerpts of each level's routing and sign-off reports for runs/
.PHONY: excerpts
excerpts:
	python3 flow/report_excerpts.py --logs build/dsc_channel/logs/asap7/dsc_channel/base \
	  --signoff build/signoff/dsc_channel --out runs/excerpts/dsc_channel.txt
	python3 flow/report_excerpts.py --logs build/avezzano_dsc/logs/asap7/avezzano_dsc/base \
	  --signoff build/signoff/avezzano_dsc --out runs/excerpts/avezzano_dsc.txt

clean:
	rm -rf build/*
