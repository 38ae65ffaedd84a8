SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
TOP ?= qam_analyzer
NUM_THREADS ?= 8
TECH_DIR ?= build/tech
FLOW_DIR ?= build/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports

OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys -q

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
CLOCK_PERIOD_PS ?= 7407
CLOCK_GATE_MODULE ?= clock_gate
CLOCK_GATE_PORTS ?= enable:clock:gated_clock:test_enable
SDC ?= constraints/qam_analyzer.sdc
SDC_FILES := constraints/qam_analyzer.sdc

# stage scripts after placement
SCAN_SCRIPT ?= flow/scan_stitch.tcl
CTS_SCRIPT ?= flow/cts.tcl
GRT_SCRIPT ?= flow/global_route.tcl
ROUTE_SCRIPT ?= flow/detail_route.tcl
FINAL_SCRIPT ?= flow/finish.tcl

export TOP NUM_THREADS TECH_DIR SDC CLOCK_PERIOD_PS CLOCK_GATE_MODULE CLOCK_GATE_PORTS
export QT_QPA_PLATFORM := offscreen

.PHONY: all tech synth floorplan power place scan cts grt route final ci-flow check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: final

tech: $(TECH_DIR)/kit.tcl
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
power: $(FLOW_DIR)/3_power.odb
place: $(FLOW_DIR)/4_place.odb
scan: $(FLOW_DIR)/5_scan.odb
cts: $(FLOW_DIR)/6_cts.odb
grt: $(FLOW_DIR)/7_grt.odb
route: $(FLOW_DIR)/8_route.odb
final: $(FLOW_DIR)/9_final.odb

# content stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that hash changes, so a
# stage reruns when its inputs' content changes and not when their dates do.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,tech,flow/technology.tcl,$(PDK_ROOT)))
$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES) $(TECH_DIR)/kit.tcl,$(TOP) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_MODULE) $(CLOCK_GATE_PORTS)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/load.tcl $(FLOW_DIR)/1_synth.v $(TECH_DIR)/kit.tcl $(TECH_DIR)/tracks.tcl,$(TOP)))
$(eval $(call stamp,power,flow/power.tcl flow/load.tcl $(FLOW_DIR)/2_floorplan.odb,))
$(eval $(call stamp,place,flow/place.tcl flow/spare_cells.tcl flow/load.tcl $(FLOW_DIR)/3_power.odb $(SDC_FILES) $(TECH_DIR)/rc.tcl,$(SDC)))
$(eval $(call stamp,scan,$(SCAN_SCRIPT) flow/load.tcl $(FLOW_DIR)/4_place.odb $(SDC_FILES),$(SDC)))
$(eval $(call stamp,cts,$(CTS_SCRIPT) flow/repair.tcl flow/load.tcl $(FLOW_DIR)/5_scan.odb $(SDC_FILES),$(SDC)))
$(eval $(call stamp,grt,$(GRT_SCRIPT) flow/repair.tcl flow/load.tcl $(FLOW_DIR)/6_cts.odb $(SDC_FILES),$(SDC)))
$(eval $(call stamp,route,$(ROUTE_SCRIPT) flow/wires.tcl flow/load.tcl $(FLOW_DIR)/7_grt.odb $(SDC_FILES),$(SDC)))
$(eval $(call stamp,final,$(FINAL_SCRIPT) flow/load.tcl $(FLOW_DIR)/8_route.odb $(SDC_FILES),$(SDC)))

# kit set-up
$(TECH_DIR)/kit.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/rc.tcl &: $(STAMPS)/tech.sha
	tclsh flow/technology.tcl $(TECH_DIR)

# synthesis
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	RTL_FILES="$(RTL_FILES)" OUTPUT=$@ REPORTS=$(REPORTS) $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl
	ln -sf 1_synth.v $(FLOW_DIR)/synth.v
	cat $(REPORTS)/synth_units.txt

# floorplan, macros, pins and scan flops
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT=$(FLOW_DIR)/1_synth.v OUTPUT=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# power grid
$(FLOW_DIR)/3_power.odb: $(STAMPS)/power.sha
	@mkdir -p $(LOGS)
	INPUT=$(FLOW_DIR)/2_floorplan.odb OUTPUT=$@ $(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/3_power.log; test $${PIPESTATUS[0]} -eq 0

# placement
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT=$(FLOW_DIR)/3_power.odb OUTPUT=$@ REPORTS=$(REPORTS) IMAGE=$(REPORTS)/place.png $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log; test $${PIPESTATUS[0]} -eq 0

# stages after placement, one script each
define stage
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(2).sha
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT=$(FLOW_DIR)/$(3).odb OUTPUT=$$@ REPORTS=$(REPORTS) $(OPENROAD) $(4) 2>&1 | tee $(LOGS)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call stage,5_scan,scan,4_place,$(SCAN_SCRIPT)))
$(eval $(call stage,6_cts,cts,5_scan,$(CTS_SCRIPT)))
$(eval $(call stage,7_grt,grt,6_cts,$(GRT_SCRIPT)))
$(eval $(call stage,8_route,route,7_grt,$(ROUTE_SCRIPT)))
$(eval $(call stage,9_final,final,8_route,$(FINAL_SCRIPT)))

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# continuous integration: the flow through placement
ci-flow: $(FLOW_DIR)/4_place.odb check-floorplan
	@! grep -E '\[WARNING STA-[0-9]+\].*(not found|matched no|no objects)' $(LOGS)/4_place.log
	@grep -q '^unconstrained endpoints 0$$' $(REPORTS)/place_checks.txt || { cat $(REPORTS)/place_checks.txt; false; }
	@awk '/^Warning/ && !/unconstrained endpoints/ && !/unclocked register/ { print; bad = 1 } END { exit bad }' $(REPORTS)/check_setup.txt
	@grep -q '^unclocked register pins 0$$' $(REPORTS)/place_checks.txt || { cat $(REPORTS)/place_checks.txt; false; }
	@grep -q '^unconnected supply pins 0$$' $(REPORTS)/place_checks.txt || { cat $(REPORTS)/place_checks.txt; false; }
	@! grep -E '\[(ERROR|WARNING) DPL-' $(LOGS)/4_place.log
	@echo "ci-flow: placement, constraints, macros and supplies pass"

clean-flow:
	rm -rf $(FLOW_DIR) $(TECH_DIR)

FORCE:

# GDS, hand-off views and the checks on the finished block
-include flow/backend.mk

# releases 1.0, 1.1, 2.0, 2.1 and 3.0, rebuilt from their commits
include flow/releases.mk

# the capture banks' two-cycle read, proved and simulated with a slow read port
include tests/proof/capture_read.mk

# workload power of a placed database, activity from the bench on the synthesized netlist, with the kit's
# typical Liberty, which the sign-off's power check reads too
# 1_synth.v is no prerequisite, so that its content stamp doesn't start a synthesis; the driver checks it.
DATABASE ?= $(FLOW_DIR)/4_place.odb
KIT_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

power-estimate: $(TECH_DIR)/kit.tcl
	@mkdir -p $(REPORTS)
	CELL_LIB_DIR=$(KIT_CELL_LIB_DIR) python3 scripts/power_estimate.py --netlist $(FLOW_DIR)/1_synth.v \
	  --database $(DATABASE) --work $(FLOW_DIR)/power_estimate --report $(REPORTS)/power_estimate.txt

.PHONY: power-estimate

# every bench test on this RTL and on release 3.0's, output ports compared cycle by cycle
# Release 3.2 keeps release 3.0's function at every port in every cycle until one of its repairs acts, which
# the design's monitor reports; only differences from that cycle on are accepted.
PORT_TRACE_REFERENCE ?= 0fc1a50

check-port-trace:
	@mkdir -p build/port_trace
	set -o pipefail; bash scripts/port_trace.sh build/port_trace $(PORT_TRACE_REFERENCE) | tee build/port_trace/summary.txt
	@grep -qE 'accepted differences: ID 0, STATUS.OVER_LIMIT 0, IRQ_STATUS.OVER_LIMIT 0, irq 0, repairs [0-9]+$$' \
	  build/port_trace/summary.txt || \
	  { echo "port trace: release 3.2 accepts no difference from release 3.0 before a repair acts"; exit 1; }

.PHONY: check-port-trace

# the README's test command: function checks and the flow through placement side by side
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_OUT := build/signoff/ci

ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-flow NUM_THREADS=8 > $(CI_OUT)/flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory check-port-trace > $(CI_OUT)/port_trace.log 2>&1 & trace=$$!; \
	$(MAKE) --no-print-directory check-seams > $(CI_OUT)/seams.log 2>&1 & seams=$$!; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/function; function=$$?; \
	wait $$trace; traced=$$?; \
	tail -3 $(CI_OUT)/port_trace.log; \
	wait $$seams; seamed=$$?; \
	tail -1 $(CI_OUT)/seams.log; \
	wait $$flow; placed=$$?; \
	tail -3 $(CI_OUT)/flow.log; \
	early=1; \
	if [ $$placed -eq 0 ]; then signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb --out $(CI_OUT)/early; early=$$?; fi; \
	passed=0; failed=0; \
	for status in $$function $$traced $$seamed $$placed $$early; do if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci

# the full sign-off: every stage to GDS, the project's own checks, then the command
SIGNOFF_FLAGS ?= -j 8 -D flow=$(FLOW_DIR)

# The command runs even when an own check fails, and the target fails if either did. The own checks run
# beside the command, with their output kept in a log that is printed when they end.
signoff: $(FLOW_DIR)/1_synth.v $(FINAL).gds review-timing picture
	@mkdir -p $(REPORTS)
	@$(MAKE) --no-print-directory -k -j 3 backend-checks > $(REPORTS)/backend_checks.log 2>&1 & checks_job=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) --no-print-directory correlate; correlated=$$?; \
	wait $$checks_job; checks=$$?; \
	cat $(REPORTS)/backend_checks.log; \
	echo "own checks exit $$checks, correlation exit $$correlated, signoff exit $$verdict"; \
	[ $$checks -eq 0 ] && [ $$correlated -eq 0 ] && [ $$verdict -eq 0 ]

.PHONY: signoff

# the last ECO stage's own view beside the sign-off's, endpoint by endpoint
# It reads the tables that a sign-off run leaves, so it runs after one.
CORRELATE_SIGNOFF ?= build/signoff/$(TOP)/timing/func

correlate:
	python3 scripts/correlate_endpoints.py --flow $(REPORTS)/12_eco_endpoints.tsv \
	  --signoff $(CORRELATE_SIGNOFF) --report $(REPORTS)/correlation.txt

.PHONY: correlate

# release: the full sign-off under the command's release bars, from an empty build folder
# The release bars compare the figures with runs/signoff.csv, which a run of its own records
# (make signoff SIGNOFF_FLAGS="-j 8 -D flow=build/flow --record").
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="-j 8 -D flow=$(FLOW_DIR) --release"

.PHONY: release
