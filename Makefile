# plaice-ie build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/plaice_ie.toml

.PHONY: all test ci model cases proof cycles signoff-function signoff-early signoff clean

all: place

include tb/bench.mk
include flow/flow.mk
include scripts/own.mk
include eco/eco.mk

# Reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

proof:
	$(PYTHON) model/coarse_proof.py

cycles:
	$(PYTHON) model/cycle_model.py

# Prove the coarse check, see the proof fail on a wrong check, and recheck every case
model: proof
	@if $(PYTHON) model/coarse_proof.py --wrong > build/coarse_proof_wrong.log 2>&1; then \
	  echo "model: the proof passed a wrong coarse check"; exit 1; \
	else \
	  echo "model: the proof rejects the wrong coarse check, as it must"; \
	fi
	$(PYTHON) model/make_cases.py --check --out tests/cases
	$(PYTHON) model/plaice_model.py tests/cases/*.txt

# Sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Constraints and taps on the placed database
signoff-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb -j 4 --out build/signoff/early

# Every level from a clean checkout to GDS, the whole sign-off run and the own scripts
# The own scripts run even when the sign-off run fails, so that every miss is listed.
signoff:
	$(MAKE) final views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) -k own-scripts || status=1; \
	exit $$status

# Everything that CI runs
test: model xcheck signoff-function place check-floorplan check-grid signoff-early

ci: test

clean:
	rm -rf build/*
