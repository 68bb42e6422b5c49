SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

export NUM_CORES := $(THREADS)

.PHONY: all test ci cases check-cases model platform lane-synth lane-place lane-views \
        top-synth top-place early check-floorplan check-slvt check-x check-crossing check-crossing-second-reset test-crossing test-crossing-faults signoff clean

all: test

# the test command: design rules, bench and mutants on the RTL
test:
	$(SIGNOFF) run signoff/dve.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test

# generated bench vectors
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --output build/cases
	diff -r --exclude=flow tests/cases build/cases

model:
	$(MAKE) -f murphi/model.mk model

# no control output unknown after both resets, in Icarus
check-x:
	$(PYTHON) scripts/xcheck.py --work build/xcheck

# the crossing unit proved with synchronizers that resolve a cycle early or
# late, and the same with the fabric's pointers cleared on its own reset,
# which must end in a counterexample
CROSSING_PROOF ?= tests/crossing/crossing_proof.sh
CROSSING_FAULTS := reset_clear reset_counted gray_late reset_anytime clear_early read_half binary_sent pointer_back error_word \
                   settle_short restart_skipped restart_early restart_request round_ends
check-crossing:
	$(CROSSING_PROOF)

test-crossing:
	tests/crossing/crossing_proof.sh reset_clear

# the same proof with one main reset more, falling in the request or release
# state of a round
check-crossing-second-reset:
	tests/crossing/crossing_proof.sh second_reset

# each planted fault of the proof script in turn
test-crossing-faults:
	status=0; for fault in $(CROSSING_FAULTS); do tests/crossing/crossing_proof.sh $$fault || status=1; done; exit $$status

-include flow/flow.mk

ci: test check-cases check-x ci-flow test-signoff-recipe

clean:
	rm -rf build/flow build/signoff build/cases
