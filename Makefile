# ============================================================================
# Makefile
# Build, test and sign-off entry points of the demapper
# ============================================================================

PYTHON  ?= /usr/bin/python3
THREADS ?= 4
SIGNOFF ?= signoff

LEVELS := client_partition demapper

.PHONY: all test test-model test-function test-early test-flow cases \
        partition top flow signoff checks handoff views reports clean

all: flow

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: test-model test-function test-flow test-early

test-model:
	$(PYTHON) -m pytest -q tests

# The locked limits, the bench, its coverage and its mutants, for each level
test-function:
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 8 \
	        --out build/signoff/$$level.function || exit 1; \
	done

# Through global placement of the partition, with the floorplan held to its targets
test-flow:
	$(MAKE) -C flow ci THREADS=$(THREADS)

# Constraints and taps of each level before routing
test-early:
	$(MAKE) -C flow grade
	$(SIGNOFF) run signoff/client_partition.toml --early build/client_partition/global_place.odb \
	    --out build/signoff/client_partition.early
	$(MAKE) -C flow top-synth THREADS=$(THREADS)
	$(SIGNOFF) run signoff/demapper.toml --early build/demapper/synth.v \
	    --out build/signoff/demapper.early

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/generate_case.py --seed 1 --out tests/cases

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

partition:
	$(MAKE) -C flow partition THREADS=$(THREADS)

top:
	$(MAKE) -C flow top THREADS=$(THREADS)

flow: partition top

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

# The hand-off comes first, because each sign-off compares the committed
# views with it. The own checks read the sign-off runs' netlists and
# parasitics, so they come last, and every one of them and the timing
# reports run before the target fails.
signoff: flow handoff
	status=0; \
	$(SIGNOFF) run signoff/client_partition.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/demapper.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -f scripts/Makefile.checks all THREADS=$(THREADS) || status=1; \
	$(MAKE) reports || status=1; \
	exit $$status

checks:
	$(MAKE) -f scripts/Makefile.checks all THREADS=$(THREADS)

# Timing sessions are single-threaded, and this many run at once.
SESSIONS ?= 3

handoff: flow
	$(MAKE) -C flow -j$(SESSIONS) handoff

# Copies of the hand-off's LEF and Liberty views, to be committed
views: handoff
	$(MAKE) -C flow views

reports: handoff
	$(MAKE) -C flow -j$(SESSIONS) reports

clean:
	rm -rf build/client_partition build/demapper build/signoff build/grade
