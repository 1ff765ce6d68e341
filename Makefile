# ============================================================================
# Makefile
# Build, test and sign-off entry points of the demapper
# ============================================================================

PYTHON  ?= /usr/bin/python3
THREADS ?= 4
SIGNOFF ?= signoff

LEVELS := client_partition demapper

.PHONY: all test test-model test-function test-eco test-early test-flow cases \
        partition top flow signoff checks handoff views reports clean eco-src eco handoff-eco views-eco \
        signoff-eco checks-eco

all: flow

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: test-model test-function test-eco test-flow test-early

test-model:
	$(PYTHON) -m pytest -q tests

# The locked limits, the bench, its coverage and its mutants, for each level
test-function:
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 8 \
	        --out build/signoff/$$level.function || exit 1; \
	done

# The revision 1.1 ECO's lock, design and bench checks on the patched copy
test-eco: eco-src
	$(SIGNOFF) run signoff/demapper_eco.toml --only lock,design,bench -j 8 --out build/signoff/demapper_eco.function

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
	$(MAKE) signoff-eco THREADS=$(THREADS) || status=1; \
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

# ----------------------------------------------------------------------------
# Revision 1.1 ECO
# ----------------------------------------------------------------------------

# The frozen RTL and bench stay as release 1.0 has them. The ECO's changes
# are patches, applied here to a copy.
ECO_SRC     := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# The ECO on release 1.0's routed top, its hand-off package and views
ECO_HANDOFF := HANDOFF=build/handoff_eco TOP_FINAL=build/demapper_eco REPORTS=build/reports_eco \
               TIMING_SUMMARY=runs/timing_summary_eco.rst VIEWS_FOLDER=views/rev1.1

eco: eco-src flow handoff
	$(MAKE) -C flow eco THREADS=$(THREADS)

handoff-eco: eco
	$(MAKE) -C flow -j$(SESSIONS) handoff $(ECO_HANDOFF)

# The partition's views are release 1.0's, which views/ keeps.
views-eco: handoff-eco
	$(MAKE) -C flow views $(ECO_HANDOFF)
	rm -f views/rev1.1/client_partition*

# The partition's own sign-off is the one of release 1.0, run here where it
# has not passed yet.
signoff-eco: handoff-eco
	status=0; \
	grep -q '"verdict": *"PASS"' build/signoff/client_partition/report.json 2>/dev/null \
	    || $(SIGNOFF) run signoff/client_partition.toml || status=1; \
	$(SIGNOFF) run signoff/demapper_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-eco THREADS=$(THREADS) || status=1; \
	exit $$status

# The top's own checks on the ECO's database and sign-off views
ECO_CHECKS := CHECKS_OUT=build/checks_eco DB=build/demapper_eco/final.odb TOP_DB=build/demapper_eco/final.odb \
              TOP_NETLIST=build/signoff/demapper_eco/layout/final.v \
              TOP_SPEF=build/signoff/demapper_eco/parasitics/CORNER.spef RESET_DESIGN=eco/design.json \
              CHECKS="floorplan,demapper scan-shift,demapper reset-xcheck,demapper hold-buffers,demapper \
                      trunk,demapper clock-tree,demapper flat-timing,demapper"

checks-eco:
	$(MAKE) -f scripts/Makefile.checks all THREADS=$(THREADS) $(ECO_CHECKS)

clean:
	rm -rf build/client_partition build/demapper build/signoff build/grade
