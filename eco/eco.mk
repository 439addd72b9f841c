# Release 1.3.2 ECO sources

# Each change applies its patches and writes its gates in this order, on the one before.
ECO_CHANGES    := eco/no_cutoff eco/bridge_status eco/scan_enable_hold
ECO_BUILD      := build/eco
ECO_SOURCE     := $(ECO_BUILD)/src
ECO_PATCHES    ?= $(abspath $(foreach change,$(ECO_CHANGES),$(sort $(wildcard $(change)/*.patch))))
ECO_GATES      := $(abspath $(addsuffix /eco.tcl,$(ECO_CHANGES)))
ECO_VIEWS      := eco/bridge_status/views
ECO_CONFIG     := signoff/plaice_ie_eco.toml

.PHONY: eco-source eco-model eco-bench eco-function

# Copy the frozen sources and apply every patch in name order
# A hunk that needs fuzz, is already applied or is rejected fails the target,
# so that a patch never lands on sources it was not written for.
eco-source:
	@echo "eco-source: copying rtl model tb tests design.json to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -R rtl model tb tests design.json $(ECO_SOURCE)/
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in $(ECO_CHANGES)"; exit 1; }
	@for file in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$file"; \
	  log=$$(patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --fuzz=0 -r - \
	    -i $$file < /dev/null 2>&1); code=$$?; \
	  echo "$$log" | sed 's/^/    /'; \
	  if [ $$code -ne 0 ] || echo "$$log" | grep -q -i -E 'fuzz|FAILED|reject|Skipping'; then \
	    echo "eco-source: FAIL $$file does not apply cleanly"; exit 1; \
	  fi; \
	done
	@sed -E 's#(["=])(rtl|tb|tests|model)/#\1$(ECO_SOURCE)/\2/#g' $(ECO_SOURCE)/design.json > $(ECO_BUILD)/design.json
	@if grep -n -E '["= ](rtl|tb|tests|model)/' $(ECO_BUILD)/design.json; then \
	  echo "eco-source: FAIL $(ECO_BUILD)/design.json still names the frozen sources"; exit 1; \
	fi
	@$(PYTHON) -c 'import json, sys; json.load(open(sys.argv[1]))' $(ECO_BUILD)/design.json \
	  || { echo "eco-source: FAIL $(ECO_BUILD)/design.json is not valid JSON"; exit 1; }
	@echo "eco-source: wrote $(ECO_BUILD)/design.json with $$(grep -c '$(ECO_SOURCE)/' $(ECO_BUILD)/design.json) lines into $(ECO_SOURCE)"

# Prove the coarse check, see the proof fail on a wrong check, and recheck every case
eco-model: eco-source
	@echo "eco-model: coarse check proof"
	@cd $(ECO_SOURCE) && $(PYTHON) model/coarse_proof.py
	@if (cd $(ECO_SOURCE) && $(PYTHON) model/coarse_proof.py --wrong) > $(ECO_BUILD)/coarse_proof_wrong.log 2>&1; then \
	  echo "eco-model: the proof passed a wrong coarse check"; exit 1; \
	else \
	  echo "eco-model: the proof rejects the wrong coarse check, as it must"; \
	fi
	@echo "eco-model: case files against the generator"
	@cd $(ECO_SOURCE) && $(PYTHON) model/make_cases.py --check --out tests/cases
	@echo "eco-model: model on every case file"
	@cd $(ECO_SOURCE) && $(PYTHON) model/plaice_model.py tests/cases/*.txt

# Run the copy's own bench makefile, so that a bench patch can add runs
eco-bench: eco-source
	@echo "eco-bench: bench of $(ECO_SOURCE) in $(ECO_BUILD)/bench"
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_BUILD)/bench

# Sign-off groups that need only the sources
eco-function: eco-source
	@echo "eco-function: sign-off of $(ECO_CONFIG) in build/signoff/eco_function"
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function

# Synthesize the patched RTL with the frozen design's synthesis script
# The run is skipped when the patched sources and the script hash as the last run did.
ECO_FLOW_BUILD := $(ECO_BUILD)/$(FLOW_DESIGN)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(FLOW_RTL))

.PHONY: eco-synth
eco-synth: eco-source
	@mkdir -p $(ECO_FLOW_BUILD)/stamps $(ECO_FLOW_BUILD)/logs
	@sha256sum $(ECO_RTL) flow/synth.tcl $(FLOW_SETTINGS) | sed 's#$(ECO_SOURCE)/##' > $(ECO_FLOW_BUILD)/stamps/synth.sha.new
	@if [ -f $(ECO_FLOW_BUILD)/synth.v ] && cmp -s $(ECO_FLOW_BUILD)/stamps/synth.sha $(ECO_FLOW_BUILD)/stamps/synth.sha.new; then \
	  rm $(ECO_FLOW_BUILD)/stamps/synth.sha.new; echo "eco-synth: $(ECO_FLOW_BUILD)/synth.v is up to date"; \
	else \
	  echo "eco-synth: synthesizing $(ECO_SOURCE), log in $(ECO_FLOW_BUILD)/logs/1_synth.log"; \
	  set -o pipefail; FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(FLOW_DESIGN) FLOW_BUILD=$(ECO_FLOW_BUILD) \
	    RTL_FILES="$(ECO_RTL)" SYNTH_NETLIST=$(ECO_FLOW_BUILD)/synth.v.partial TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 \
	    | tee $(ECO_FLOW_BUILD)/logs/1_synth.log | $(FLOW_PROGRESS) || { echo "eco-synth: FAIL"; exit 1; }; \
	  mv $(ECO_FLOW_BUILD)/synth.v.partial $(ECO_FLOW_BUILD)/synth.v; \
	  mv $(ECO_FLOW_BUILD)/stamps/synth.sha.new $(ECO_FLOW_BUILD)/stamps/synth.sha; \
	fi

# Write the patch onto the spare cells of the frozen final database and route it
# The base is built first if it is missing. The layout, its GDS and its views land in
# build/eco, and the frozen database is only read.
ECO_OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(FLOW_DESIGN) FLOW_BUILD=$(ECO_FLOW_BUILD) \
  openroad -exit -no_splash -no_init -threads $(FLOW_THREADS)

.PHONY: eco-layout eco-gds
eco-layout: eco-synth $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_FLOW_BUILD)/logs
	@echo "eco-layout: patch and routing on $(FLOW_BUILD)/6_final.odb, log in $(ECO_FLOW_BUILD)/logs/5_eco.log"
	@set -o pipefail; ECO_DATABASE=$(FLOW_BUILD)/6_final.odb ECO_GATES="$(ECO_GATES)" $(ECO_OPENROAD) eco/no_cutoff/route.tcl 2>&1 \
	  | tee $(ECO_FLOW_BUILD)/logs/5_eco.log | $(FLOW_PROGRESS) || { echo "eco-layout: FAIL in routing"; exit 1; }
	@echo "eco-layout: final stage, log in $(ECO_FLOW_BUILD)/logs/6_final.log"
	@set -o pipefail; $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_FLOW_BUILD)/logs/6_final.log | $(FLOW_PROGRESS) \
	  || { echo "eco-layout: FAIL in the final stage"; exit 1; }
	@$(MAKE) --no-print-directory eco-gds FLOW_BUILD=$(ECO_FLOW_BUILD)
	@$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD)/views VIEW_FINAL=$(ECO_FLOW_BUILD)

eco-gds:
	$(call flow_gds,$(FLOW_BUILD))

# Spares used, metal changed by layer, the patch's paths at each corner, and the picture
# The tables and the picture land in build/eco/report. The base's DEF and the patched one
# are the final stage's; the paths are timed on the patched layout's SPEF, one corner and
# one mode in each session.
ECO_REPORT := $(ECO_BUILD)/report
ECO_IMAGE_COLORS := logic=404850 free_spares=2f8f4f patch_wires=ffd000 patch_cells=ff3030

.PHONY: eco-report
eco-report: $(ECO_FLOW_BUILD)/6_final.odb $(ECO_FLOW_BUILD)/6_final.def $(ECO_FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.def
	@rm -rf $(ECO_REPORT) && mkdir -p $(ECO_REPORT)
	IMAGE_DATABASE=$(ECO_FLOW_BUILD)/objects/final_image/3_place.odb IMAGE_BOXES=$(ECO_REPORT)/eco.boxes \
	  $(ECO_OPENROAD) eco/no_cutoff/image.tcl
	$(PYTHON) eco/no_cutoff/report.py --base $(FLOW_BUILD)/6_final.def --eco $(ECO_FLOW_BUILD)/6_final.def \
	  --out $(ECO_REPORT) --boxes $(ECO_REPORT)/eco.boxes
	BOXES=$(ECO_REPORT)/eco.boxes IMAGE=$(ECO_REPORT)/plaice_ie_eco.png IMAGE_COLORS="$(ECO_IMAGE_COLORS)" \
	  klayout -zz -r flow/image.py
	@set -o pipefail; for corner in SS TT FF; do for mode in func shift; do \
	  PATHS_DATABASE=$(ECO_FLOW_BUILD)/6_final.odb PATHS_SPEF=$(ECO_FLOW_BUILD)/6_final.spef PATHS_OUT=$(ECO_REPORT) \
	    PATHS_CORNER=$$corner PATHS_MODE=$$mode $(ECO_OPENROAD) eco/no_cutoff/paths.tcl | grep '^eco-paths:' || exit 1; \
	done; done

# Copy the patched layout's abstract and timing models into the committed folder
# Sign-off of the ECO compares them with the ones that eco-layout builds.
.PHONY: eco-views-refresh
eco-views-refresh:
	@mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_BUILD)/views/views/$(FLOW_DESIGN),.lef _ss.lib _ff.lib) $(ECO_VIEWS)/
	@echo "eco: copied the abstract and timing models to $(ECO_VIEWS)"
