# Own sign-off scripts

PYTHON ?= python3
OWN_DIR := build/own
OWN_DATABASE ?= $(or $(FLOW_BUILD),build/plaice_ie)/6_final.odb
OWN_SPEF ?= $(if $(filter %/6_final.odb,$(OWN_DATABASE)),$(OWN_DATABASE:.odb=.spef))
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 1800
OWN_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLOW_DESIGN=$(or $(FLOW_DESIGN),plaice_ie) \
  FLOW_BUILD=$(or $(FLOW_BUILD),build/plaice_ie) OWN_DATABASE=$(OWN_DATABASE) OWN_OUT=$(OWN_DIR) \
  OWN_SPEF=$(OWN_SPEF)
OWN_OPENROAD := timeout $(OWN_TIMEOUT) openroad -exit -no_splash -no_init -threads $(OWN_THREADS)
OWN_PROGRESS := awk '/^(scan-shift|xcheck|stall-report|check-targets|check-spares|port-slack|clock-breakdown):|^(SCAN SHIFT|XCHECK) / { print; fflush() }'

.PHONY: own-scripts scan-shift xcheck stall-report check-targets check-spares port-slack clock-breakdown

own-scripts: scan-shift xcheck stall-report check-targets check-spares clock-breakdown

# Run one script with its log, printing progress lines only
# $(1) is the log name, $(2) the command.
define own_run
	@mkdir -p $(OWN_DIR)/logs
	@echo "$(1): started, log in $(OWN_DIR)/logs/$(1).log"
	@set -o pipefail; start=$$(date +%s); { $(2); } 2>&1 | tee $(OWN_DIR)/logs/$(1).log | $(OWN_PROGRESS) \
	  || { echo "$(1): failed after $$(( $$(date +%s) - start )) s, see $(OWN_DIR)/logs/$(1).log"; exit 1; }; \
	  echo "$(1): passed in $$(( $$(date +%s) - start )) s"
endef

# Shift a pattern through every chain of the netlist written from the database
scan-shift: $(OWN_DATABASE)
	$(call own_run,scan-shift,$(OWN_ENV) SCAN_NETLIST=$(OWN_DIR)/scan_shift/plaice_ie.v $(OWN_OPENROAD) scripts/scan_shift.tcl \
	  && FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) timeout $(OWN_TIMEOUT) $(PYTHON) scripts/scan_shift.py \
	  --netlist $(OWN_DIR)/scan_shift/plaice_ie.v --out $(OWN_DIR)/scan_shift --jobs $(OWN_THREADS))

# No control output unknown after reset, in four-state simulation of the RTL
# OWN_XCHECK_ARGS points it at another copy of the sources, such as a patched one.
OWN_XCHECK_ARGS ?=
xcheck:
	$(call own_run,xcheck,timeout $(OWN_TIMEOUT) $(PYTHON) scripts/xcheck.py $(OWN_XCHECK_ARGS) --out $(OWN_DIR)/xcheck)

# Fanout, buffering and slack of every stall copy and stream broadcast, one corner in each session
stall-report: $(OWN_DATABASE) $(OWN_SPEF)
	$(call own_run,stall-report,$(OWN_ENV) $(OWN_OPENROAD) scripts/stall_report.tcl)

# Vt mix, clock skew and insertion delay
check-targets: $(OWN_DATABASE) $(OWN_SPEF)
	$(call own_run,check-targets,$(OWN_ENV) $(OWN_OPENROAD) scripts/check_targets.tcl)

# Spare groups, their share of the cells, their reach, and the spare flops' clock and scan
check-spares: $(OWN_DATABASE)
	$(call own_run,check-spares,$(OWN_ENV) $(OWN_OPENROAD) scripts/check_spares.tcl)

# Worst setup and hold slack of every port group, one corner in each session
port-slack: $(OWN_DATABASE) $(OWN_SPEF)
	$(call own_run,port-slack,for corner in SS TT FF; do \
	  $(OWN_ENV) PORT_SLACK_CORNER=$$corner $(OWN_OPENROAD) scripts/port_slack.tcl || exit 1; done)

# Clock network, arrivals and hold buffers by class, at the slow and the fast corner
# The power by role comes from the sign-off run's table of power by instance.
OWN_POWER_TABLE ?= build/signoff/plaice_ie/power/instances.tsv
clock-breakdown: $(OWN_DATABASE) $(OWN_SPEF)
	$(call own_run,clock-breakdown,for corner in SS FF; do \
	  $(OWN_ENV) BREAKDOWN_CORNER=$$corner BREAKDOWN_POWER=$(OWN_POWER_TABLE) $(OWN_OPENROAD) scripts/clock_breakdown.tcl || exit 1; done)
