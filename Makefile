# plaice-ie build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/plaice_ie.toml

.PHONY: all test ci model cases proof cycles signoff-function signoff-early signoff signoff-base clean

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

# Release 1.3.2: the release 1.3 base from a clean checkout to GDS, the patches onto its
# spare cells, the whole sign-off run of the patched layout and the own scripts on it
# The own scripts run even when the sign-off run fails, so that every miss is listed.
# signoff-base signs off the base alone, as release 1.3 did.
ECO_OWN := OWN_DATABASE=$(ECO_FLOW_BUILD)/6_final.odb OWN_DIR=$(ECO_BUILD)/own \
  OWN_POWER_TABLE=build/signoff/plaice_ie_eco/power/instances.tsv \
  OWN_XCHECK_ARGS="--design $(ECO_BUILD)/design.json --models $(ECO_SOURCE)/tb/models --testbench $(ECO_SOURCE)/tests/xcheck_tb.sv"
signoff:
	$(MAKE) final views
	$(MAKE) eco-layout
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 || status=1; \
	$(MAKE) -k own-scripts $(ECO_OWN) || status=1; \
	$(MAKE) eco-report || status=1; \
	sha256sum $(FLOW_BUILD)/6_final.odb $(ECO_FLOW_BUILD)/6_final.odb || status=1; \
	exit $$status

signoff-base:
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
