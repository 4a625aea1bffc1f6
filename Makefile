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

# =============================================================================
# Own checks
# =============================================================================

include tests/reset_xstate.mk
include tests/scan_shift.mk
include tests/check_targets.mk

# =============================================================================
# Continuous integration
# =============================================================================

# The command that CI runs on every landing
test: function channel-place check early

function: vectors
	signoff run $(SIGNOFF_TOP) --only lock,design,bench,mutants -j $(MUTANT_JOBS) --out build/signoff/function_top
	signoff run $(SIGNOFF_CHANNEL) --only lock,design,bench,mutants -j $(MUTANT_JOBS) --out build/signoff/function_channel

check: channel-check-floorplan reset-xstate reset-xstate-bad

early: $(CHANNEL_PLACED) $(TOP_SYNTH)
	signoff run $(SIGNOFF_CHANNEL) --early $(CHANNEL_PLACED) --out build/signoff/early_channel
	signoff run $(SIGNOFF_TOP) --early $(TOP_SYNTH) -D channel_views=build/avezzano_dsc/channel_views_placed \
	  --out build/signoff/early_top

# =============================================================================
# Sign-off of every level
# =============================================================================

signoff:
	signoff run $(SIGNOFF_CHANNEL)
	signoff run $(SIGNOFF_TOP)

clean:
	rm -rf build/*
