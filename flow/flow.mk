# plaice_ie physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_DESIGN := plaice_ie
FLOW_BUILD := build/$(FLOW_DESIGN)
FLOW_THREADS ?= 8
FLOW_RTL := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/func.sdc constraints/common.sdc
FLOW_SETTINGS := flow/lib.tcl flow/$(FLOW_DESIGN)/setup.tcl
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(FLOW_DESIGN) FLOW_BUILD=$(FLOW_BUILD)
FLOW_OPENROAD := $(FLOW_ENV) openroad -exit -no_splash -no_init -threads $(FLOW_THREADS)
FLOW_PROGRESS := awk '/^(flow|synth|scan|floorplan|place|cts|route|final|eco|views|report|image|check):/ { print; fflush() }'

.PHONY: synth floorplan place cts route eco final views congestion check-floorplan check-grid flow-force

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.png $(FLOW_BUILD)/reports/3_congestion.rpt
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png
views: $(FLOW_BUILD)/views/$(FLOW_DESIGN).lef

# Record the hash of a stage's inputs, and touch the record only when it changes
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage tool with its log, printing progress lines only
# $(1) is the log name, $(2) the command.
define flow_run
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1) started, log in $(FLOW_BUILD)/logs/$(1).log"
	@set -o pipefail; $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | $(FLOW_PROGRESS) \
	  || { tail -n 25 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed"; exit 1; }
endef

$(FLOW_BUILD)/stamps/synth.sha: $(FLOW_RTL) flow/synth.tcl $(FLOW_SETTINGS) flow-force
	$(flow_stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.sha
	$(call flow_run,1_synth,$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" SYNTH_NETLIST=$@.partial TMPDIR=/tmp yosys -c flow/synth.tcl)
	@mv $@.partial $@

$(FLOW_BUILD)/stamps/floorplan.sha: $(FLOW_BUILD)/synth.v $(FLOW_SDC) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan.tcl \
  $(addprefix flow/$(FLOW_DESIGN)/,floorplan.tcl grid.tcl pins.tcl) flow-force
	$(flow_stamp)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call flow_run,2_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/stamps/place.sha: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/mirror.tcl flow/report.tcl \
  $(addprefix flow/$(FLOW_DESIGN)/,pins.tcl spares.tcl) flow-force
	$(flow_stamp)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/place.sha
	$(call flow_run,3_place,$(FLOW_OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/stamps/image.sha: $(FLOW_BUILD)/3_place.odb flow/image.tcl flow/image.py flow-force
	$(flow_stamp)

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/stamps/image.sha
	$(call flow_run,3_image,{ $(FLOW_OPENROAD) flow/image.tcl && BOXES=$(FLOW_BUILD)/3_place.boxes IMAGE=$@ klayout -zz -r flow/image.py; })

$(FLOW_BUILD)/stamps/congestion.sha: $(FLOW_BUILD)/3_place.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/congestion.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/reports/3_congestion.rpt: $(FLOW_BUILD)/stamps/congestion.sha
	$(call flow_run,3_congestion,$(FLOW_OPENROAD) flow/congestion.tcl)

congestion: $(FLOW_BUILD)/reports/3_congestion.rpt

$(FLOW_BUILD)/stamps/cts.sha: $(FLOW_BUILD)/3_place.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/cts.tcl flow/clock_lib.tcl flow/scan.tcl flow/mirror.tcl \
  flow/report.tcl flow/$(FLOW_DESIGN)/clock.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/stamps/cts.sha
	$(call flow_run,4_cts,$(FLOW_OPENROAD) flow/cts.tcl)

check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DATABASE=$(FLOW_BUILD)/3_place.odb $(FLOW_ENV) timeout 900 openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# Estimate the static drop on the placed database, with the workload's RAM power
check-grid: $(FLOW_BUILD)/3_place.odb
	$(call flow_run,3_grid_drop,$(FLOW_ENV) GRID_DATABASE=$(FLOW_BUILD)/3_place.odb timeout 900 openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) flow/grid_drop.tcl)

$(FLOW_BUILD)/stamps/grt.sha: $(FLOW_BUILD)/4_cts.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/global_route.tcl flow/report.tcl \
  flow/$(FLOW_DESIGN)/clock.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/grt.sha
	$(call flow_run,5_1_grt,$(FLOW_OPENROAD) flow/global_route.tcl)

$(FLOW_BUILD)/stamps/route.sha: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/route.tcl flow/report.tcl \
  flow/$(FLOW_DESIGN)/clock.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/stamps/route.sha
	$(call flow_run,5_2_route,$(FLOW_OPENROAD) flow/route.tcl)

$(FLOW_BUILD)/stamps/eco.sha: $(FLOW_BUILD)/5_route.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/report.tcl \
  flow/clock_lib.tcl $(addprefix flow/$(FLOW_DESIGN)/,eco.tcl clock.tcl) flow-force
	$(flow_stamp)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/stamps/eco.sha
	$(call flow_run,5_3_eco,$(FLOW_OPENROAD) flow/$(FLOW_DESIGN)/eco.tcl)

$(FLOW_BUILD)/stamps/final.sha: $(FLOW_BUILD)/5_eco.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/finish.tcl flow/report.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final.sha
	$(call flow_run,6_final,$(FLOW_OPENROAD) flow/finish.tcl)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

# Stream the layout, with the cells' GDS from the platform
# The RAMs have no GDS in the platform, so they stay empty cells, as in the stock flow.
$(FLOW_BUILD)/stamps/gds.sha: $(FLOW_BUILD)/6_final.def flow-force
	$(flow_stamp)

# $(1) is the folder that holds 6_final.def and the final stage's objects.
define flow_gds
	$(call flow_run,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(FLOW_DESIGN) \
	  -rd in_def=$(1)/6_final.def -rd in_files="$$(cat $(1)/objects/gds_files)" -rd seal_file= \
	  -rd out_file=$(1)/6_final.partial.gds -rd tech_file=$(1)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@mv $(1)/6_final.partial.gds $(1)/6_final.gds
	@echo "flow: wrote $(1)/6_final.gds"
endef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/gds.sha
	$(call flow_gds,$(FLOW_BUILD))

# Picture the final layout with the placement picture's scripts, on the copy that the final stage writes
$(FLOW_BUILD)/stamps/final_image.sha: $(FLOW_BUILD)/6_final.odb flow/image.tcl flow/image.py flow-force
	$(flow_stamp)

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/stamps/final_image.sha
	$(call flow_run,6_image,{ $(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD)/objects/final_image \
	  openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) flow/image.tcl \
	  && BOXES=$(FLOW_BUILD)/objects/final_image/3_place.boxes IMAGE=$@ klayout -zz -r flow/image.py; })

# Hand-off views, one corner and one mode in each session
# The views are collected in a folder of their own and replace the old set only once all are written.
# VIEW_FINAL is the folder of the final database. Point it at another build to write that build's
# views into a scratch FLOW_BUILD without running the flow there.
VIEW_FINAL ?= $(FLOW_BUILD)
VIEW_COMMITTED := views
VIEW_HEADER := generated by flow/views.tcl via make views
FLOW_VIEW_SESSION := $(FLOW_ENV) VIEW_FINAL=$(VIEW_FINAL) VIEW_DIR=$(FLOW_BUILD)/views.partial \
  timeout 1800 openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) flow/views.tcl

$(FLOW_BUILD)/stamps/views.sha: $(VIEW_FINAL)/6_final.odb $(VIEW_FINAL)/6_final.spef $(VIEW_FINAL)/6_final.v \
  $(VIEW_FINAL)/6_final.gds constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(FLOW_SETTINGS) flow/views.tcl flow-force
	$(flow_stamp)

$(FLOW_BUILD)/views/$(FLOW_DESIGN).lef: $(FLOW_BUILD)/stamps/views.sha
	@rm -rf $(FLOW_BUILD)/views.partial
	$(call flow_run,7_views_func,VIEW_PART=constraints VIEW_CORNER=SS VIEW_MODE=func $(FLOW_VIEW_SESSION))
	$(call flow_run,7_views_shift,VIEW_PART=constraints VIEW_CORNER=SS VIEW_MODE=shift $(FLOW_VIEW_SESSION))
	$(call flow_run,7_views_ss,VIEW_PART=timing VIEW_CORNER=SS VIEW_MODE=func $(FLOW_VIEW_SESSION))
	$(call flow_run,7_views_ff,VIEW_PART=timing VIEW_CORNER=FF VIEW_MODE=func $(FLOW_VIEW_SESSION))
	@sed -i '1i # $(FLOW_DESIGN) abstract, $(VIEW_HEADER)' $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN).lef
	@sed -i '1i /* $(FLOW_DESIGN) slow corner timing model, $(VIEW_HEADER) */' $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN)_ss.lib
	@sed -i '1i /* $(FLOW_DESIGN) fast corner timing model, $(VIEW_HEADER) */' $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN)_ff.lib
	cp $(VIEW_FINAL)/6_final.v $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN).v
	cp $(VIEW_FINAL)/6_final.spef $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN).spef
	cp $(VIEW_FINAL)/6_final.gds $(FLOW_BUILD)/views.partial/$(FLOW_DESIGN).gds
	@rm -rf $(FLOW_BUILD)/views && mv $(FLOW_BUILD)/views.partial $(FLOW_BUILD)/views
	@echo "flow: wrote $(FLOW_BUILD)/views"

# Copy the abstract and the timing models into the committed folder, which sign-off compares with the built ones
.PHONY: views-refresh
views-refresh: $(FLOW_BUILD)/views/$(FLOW_DESIGN).lef
	@mkdir -p $(VIEW_COMMITTED)
	cp $(addprefix $(FLOW_BUILD)/views/$(FLOW_DESIGN),.lef _ss.lib _ff.lib) $(VIEW_COMMITTED)/
	@echo "flow: copied the abstract and timing models to $(VIEW_COMMITTED)"

flow-force:
