FLOW_DIR ?= build/flow
TECH_DIR ?= build/tech
TOP ?= qam_analyzer
SDC ?= constraints/qam_analyzer.sdc
NUM_THREADS ?= 8
CPUS ?= 0-7
REPORTS ?= $(FLOW_DIR)/reports
VIEWS ?= $(FLOW_DIR)/views
LOGS ?= $(FLOW_DIR)/logs
UTILIZATION_MAX ?= 70

export TECH_DIR TOP SDC NUM_THREADS REPORTS VIEWS

OPENROAD_RUN = taskset -c $(CPUS) openroad -threads $(NUM_THREADS) -no_splash -exit
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIEW_CORNERS = slow typ fast
CHECK_MODES = func shift

.PHONY: gds eco views backend-checks \
	check-clock-tree check-withdrawn check-topmetal2 check-utilization check-scan-shift check-reset-x

gds: $(FLOW_DIR)/9_final.gds
eco: $(FLOW_DIR)/10_eco.odb

$(FLOW_DIR)/chains.txt: $(FLOW_DIR)/5_scan.odb

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/9_final.odb

$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	@mkdir -p $(LOGS)
	lefs=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lef]' | tclsh) && \
	layouts=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$cell_gds $$macro_gds]' | tclsh) && \
	klayout -zz -r flow/stream_gds.py -rd design=$(TOP) -rd def_file=$< -rd lef_files="$$lefs" \
	  -rd gds_files="$$layouts" -rd layer_map=$(KIT_LAYER_MAP) -rd output=$@ > $(LOGS)/9_gds.log 2>&1 || \
	  { tail -5 $(LOGS)/9_gds.log; exit 1; }

# incremental repair on the routed database, outside the main flow
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_final.odb flow/eco.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	INPUT=$< OUTPUT=$@ $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/10_eco.log 2>&1 || { tail -5 $(LOGS)/10_eco.log; exit 1; }

# hand-off views, one session a corner for the timing models
views: $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
	$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP).gds

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) &: $(FLOW_DIR)/9_final.odb flow/extract.tcl
	@mkdir -p $(VIEWS)
	INPUT=$< $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/extract.log 2>&1 || { tail -5 $(LOGS)/extract.log; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(FLOW_DIR)/9_final.odb $(VIEWS)/$(TOP)_%.spef flow/timing_model.tcl $(SDC)
	INPUT=$< CORNER=$* $(OPENROAD_RUN) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || \
	  { tail -5 $(LOGS)/timing_model_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef: $(FLOW_DIR)/9_final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	INPUT=$< $(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { tail -5 $(LOGS)/abstract.log; exit 1; }

$(VIEWS)/$(TOP).v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).sdc: $(SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(FLOW_DIR)/9_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# the project's own checks on the finished block
backend-checks: check-clock-tree check-withdrawn check-topmetal2 check-utilization check-scan-shift check-reset-x

check-clock-tree: $(FLOW_DIR)/9_final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	@mkdir -p $(REPORTS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(VIEW_CORNERS); do \
	  CHECK_DB=$(FLOW_DIR)/9_final.odb CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(SDC) \
	  CHECK_SPEF=$(VIEWS)/$(TOP)_$$corner.spef $(OPENROAD_RUN) scripts/clock_tree.tcl \
	    > $(REPORTS)/clock_tree_$${mode}_$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|the SDC)' $(REPORTS)/clock_tree_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done; exit $$failed

check-withdrawn: $(FLOW_DIR)/final.v views
	scripts/withdrawn_macro.sh $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def \
	  $(TECH_DIR)/macros.txt $(VIEWS)/*

check-topmetal2: $(FLOW_DIR)/9_final.gds
	klayout -b -r scripts/topmetal2.py -rd gds=$<

check-utilization: $(FLOW_DIR)/9_final.odb
	CHECK_DB=$< UTILIZATION_MAX=$(UTILIZATION_MAX) $(OPENROAD_RUN) scripts/utilization.tcl

check-scan-shift: $(FLOW_DIR)/final.v $(FLOW_DIR)/chains.txt
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/chains.txt $(FLOW_DIR)/scan_shift

check-reset-x:
	scripts/reset_x.sh design.json $(FLOW_DIR)/reset_x
