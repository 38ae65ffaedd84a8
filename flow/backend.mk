FLOW_DIR ?= build/flow
TECH_DIR ?= build/tech
TOP ?= qam_analyzer
SDC ?= constraints/qam_analyzer.sdc
NUM_THREADS ?= 8
CPUS ?= 0-7
REPORTS ?= $(FLOW_DIR)/reports
VIEWS ?= $(FLOW_DIR)/views
LOGS ?= $(FLOW_DIR)/logs
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 1

export TECH_DIR TOP SDC NUM_THREADS REPORTS

OPENROAD_RUN = taskset -c $(CPUS) openroad -threads $(NUM_THREADS) -no_splash -exit
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
VIEW_CORNERS = slow typ fast
CHECK_MODES = func shift

# the signed-off database is the clock ECO's, after two repair passes on the routed and filled block
FIRST_ECO = $(FLOW_DIR)/10_eco
SECOND_ECO = $(FLOW_DIR)/11_eco
CLOCK_ECO = $(FLOW_DIR)/12_eco
FINAL ?= $(CLOCK_ECO)
CHAINS ?= $(FLOW_DIR)/chains.txt
ROUTED_VIEWS = $(FLOW_DIR)/routed
ECO_VIEWS = $(FLOW_DIR)/eco_views
CLOCK_ECO_VIEWS = $(FLOW_DIR)/clock_eco_views

.PHONY: gds eco views picture backend-checks review-timing compare-models \
	check-clock-tree check-withdrawn check-topmetal2 check-utilization check-scan-shift check-reset-x \
	check-abstract check-adders adder-depth check-unit-equivalence check-front-units check-back-units check-seams check-open-records skew-paths

gds: $(FINAL).gds
eco: $(FINAL).odb

$(FLOW_DIR)/chains.txt: $(FLOW_DIR)/5_scan.odb

# parasitics of the routed block, which the ECO repairs against
$(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/$(TOP)_$(corner).spef) &: $(FLOW_DIR)/9_final.odb flow/extract.tcl
	@mkdir -p $(ROUTED_VIEWS) $(LOGS)
	INPUT=$< VIEWS=$(ROUTED_VIEWS) $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/extract_routed.log 2>&1 || \
	  { tail -5 $(LOGS)/extract_routed.log; exit 1; }

# ECO: repair on the extracted layout, then the block routed again from its guides
$(FIRST_ECO).odb $(FIRST_ECO).def $(FIRST_ECO).v &: $(FLOW_DIR)/9_final.odb flow/eco.tcl flow/wires.tcl flow/endpoints.tcl \
	$(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/$(TOP)_$(corner).spef)
	INPUT=$< OUTPUT=$(FIRST_ECO).odb VIEWS=$(ROUTED_VIEWS) $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/10_eco.log 2>&1 || \
	  { tail -5 $(LOGS)/10_eco.log; exit 1; }

# second ECO pass
# The first pass repairs the nets that its own design repair splits on estimated parasitics. In
# route_4 that left a 0.2 ns hold miss at an SRAM address, so the same script runs again on the
# extracted result.
$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef) &: $(FIRST_ECO).odb flow/extract.tcl
	@mkdir -p $(ECO_VIEWS) $(LOGS)
	INPUT=$< VIEWS=$(ECO_VIEWS) $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/extract_eco.log 2>&1 || \
	  { tail -5 $(LOGS)/extract_eco.log; exit 1; }

$(SECOND_ECO).odb $(SECOND_ECO).def $(SECOND_ECO).v &: $(FIRST_ECO).odb flow/eco.tcl flow/wires.tcl flow/endpoints.tcl \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef)
	INPUT=$< OUTPUT=$(SECOND_ECO).odb VIEWS=$(ECO_VIEWS) $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/11_eco.log 2>&1 || \
	  { tail -5 $(LOGS)/11_eco.log; exit 1; }

# clock ECO: the core clock's late gated branches made earlier on the extracted layout
$(foreach corner,$(VIEW_CORNERS),$(CLOCK_ECO_VIEWS)/$(TOP)_$(corner).spef) &: $(SECOND_ECO).odb flow/extract.tcl
	@mkdir -p $(CLOCK_ECO_VIEWS) $(LOGS)
	INPUT=$< VIEWS=$(CLOCK_ECO_VIEWS) $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/extract_clock_eco.log 2>&1 || \
	  { tail -5 $(LOGS)/extract_clock_eco.log; exit 1; }

$(CLOCK_ECO).odb $(CLOCK_ECO).def $(CLOCK_ECO).v &: $(SECOND_ECO).odb flow/eco_clock.tcl flow/wires.tcl flow/endpoints.tcl \
	$(foreach corner,$(VIEW_CORNERS),$(CLOCK_ECO_VIEWS)/$(TOP)_$(corner).spef)
	INPUT=$< OUTPUT=$(CLOCK_ECO).odb VIEWS=$(CLOCK_ECO_VIEWS) $(OPENROAD_RUN) flow/eco_clock.tcl > $(LOGS)/12_eco.log 2>&1 || \
	  { tail -5 $(LOGS)/12_eco.log; exit 1; }

$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	@mkdir -p $(LOGS)
	lefs=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lef]' | tclsh) && \
	layouts=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$cell_gds $$macro_gds]' | tclsh) && \
	klayout -zz -r flow/stream_gds.py -rd design=$(TOP) -rd def_file=$< -rd lef_files="$$lefs" \
	  -rd gds_files="$$layouts" -rd layer_map=$(KIT_LAYER_MAP) -rd output=$@ > $(LOGS)/gds.log 2>&1 || \
	  { tail -5 $(LOGS)/gds.log; exit 1; }

# hand-off views
# The timing model of each corner comes as a late one, for setup, and an early one, for hold.
MODEL_SIDES = late early
VIEW_FILES = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pins.csv $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP).gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach side,$(MODEL_SIDES),$(VIEWS)/$(TOP)_$(corner)_$(side).lib)) \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

views: $(VIEW_FILES)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) &: $(FINAL).odb flow/extract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	INPUT=$< VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/extract.log 2>&1 || { tail -5 $(LOGS)/extract.log; exit 1; }

# timing models and resolved constraints, one session a corner and mode
# A session with several corners loaded gives every model the delays of the first. The functional session
# writes the models of both modes from the block's own figures, which flow/port_timing.tcl times on the
# routed netlist in a session of its own for each mode. The shift session writes its constraints only.
$(VIEWS)/$(TOP)_%_late.lib $(VIEWS)/$(TOP)_%_early.lib $(VIEWS)/$(TOP)_func_%.sdc: $(FINAL).odb $(FINAL).v \
	$(VIEWS)/$(TOP)_%.spef flow/timing_model.tcl flow/port_timing.tcl $(SDC)
	@mkdir -p $(LOGS)
	INPUT=$< NETLIST=$(FINAL).v MODE=func CORNER=$* VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/timing_model.tcl \
	  > $(LOGS)/timing_model_$*.log 2>&1 || { tail -5 $(LOGS)/timing_model_$*.log; exit 1; }

$(VIEWS)/$(TOP)_shift_%.sdc: $(FINAL).odb $(VIEWS)/$(TOP)_%.spef flow/timing_model.tcl $(SDC)
	INPUT=$< MODE=shift CORNER=$* VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/timing_model.tcl > $(LOGS)/constraints_shift_$*.log 2>&1 || \
	  { tail -5 $(LOGS)/constraints_shift_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef: $(FINAL).odb flow/abstract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	INPUT=$< VIEWS=$(VIEWS) $(OPENROAD_RUN) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { tail -5 $(LOGS)/abstract.log; exit 1; }

$(VIEWS)/$(TOP)_pins.csv: $(FINAL).odb flow/pin_order.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	INPUT=$< OUTPUT=$@ $(OPENROAD_RUN) flow/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 || { tail -5 $(LOGS)/pin_order.log; exit 1; }

$(VIEWS)/$(TOP).v: $(FINAL).v
	@mkdir -p $(VIEWS)
	cp $< $@

# the source constraints of both modes, which need the sign-off machine's clock arrival procedures
$(VIEWS)/$(TOP).sdc: $(SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# layout picture of the signed-off database
picture: $(REPORTS)/final.png

$(REPORTS)/final.png: $(FINAL).odb flow/picture.tcl
	@mkdir -p $(REPORTS)
	INPUT=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || \
	  { tail -5 $(LOGS)/picture.log; exit 1; }

# block slacks, worst paths and the review's path figures, one corner and standard-cell Liberty a session
# The sign-off command times with its reference flow's copy of the standard-cell Liberty, and the flow with the
# kit's own, a later revision, so the block is timed with each. A Liberty of another revision than the one
# named here fails, so that no figure is given under a wrong revision.
SIGNOFF_CELL_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
SIGNOFF_CELL_REVISION ?= 0.1.3
KIT_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_CELL_REVISION ?= 0.1.4
REVIEW_CORNERS = slow fast
REVIEW_LIBRARIES = signoff kit

review-timing: $(REPORTS)/review_timing.txt

# the slack lines of every session in one table
$(REPORTS)/review_timing.txt: $(foreach library,$(REVIEW_LIBRARIES),$(foreach corner,$(REVIEW_CORNERS),\
	$(REPORTS)/review_timing_$(corner)_$(library).txt))
	awk 'FNR == 1 { corner = $$5 } FNR == 2 { revision = $$4; sub(/,$$/, "", revision) } \
	  /^(setup|hold) +worst slack/ { printf "%-6s %-5s revision %-6s %s\n", $$1, corner, revision, substr($$0, 8); found++ } \
	  END { if (found != 2 * (ARGC - 1)) { print "review timing: a report lacks its slack lines" > "/dev/stderr"; exit 1 } }' $^ > $@
	@cat $@

define review_timing
$(REPORTS)/review_timing_%_$(1).txt: $(FINAL).odb $(VIEWS)/$(TOP)_%.spef flow/review_timing.tcl $(SDC)
	@mkdir -p $(REPORTS) $(LOGS)
	INPUT=$$< CORNER=$$* VIEWS=$(VIEWS) CELL_LIB_DIR=$(2) CELL_REVISION=$(3) OUTPUT=$$@ \
	  $(OPENROAD_RUN) flow/review_timing.tcl > $(LOGS)/review_timing_$$*_$(1).log 2>&1 || \
	  { tail -5 $(LOGS)/review_timing_$$*_$(1).log; exit 1; }
endef

$(eval $(call review_timing,signoff,$(SIGNOFF_CELL_LIB_DIR),$(SIGNOFF_CELL_REVISION)))
$(eval $(call review_timing,kit,$(KIT_CELL_LIB_DIR),$(KIT_CELL_REVISION)))

# timing models against the block's own timing at every port, input transition and load, one corner and
# mode a session
# A figure on the optimistic side, or one that either side can't time, fails.
compare-models: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/compare_$(mode)_$(corner).txt))

define compare_models
$(REPORTS)/compare_$(1)_%.txt: $(foreach side,$(MODEL_SIDES),$(VIEWS)/$(TOP)_%_$(side).lib) $(VIEWS)/$(TOP)_%.spef \
	$(VIEWS)/$(TOP)_pins.csv $(FINAL).v scripts/compare_timing_model.tcl flow/port_timing.tcl $(SDC)
	@mkdir -p $(REPORTS)
	CORNER=$$* MODE=$(1) LATE_MODEL=$(VIEWS)/$(TOP)_$$*_late.lib EARLY_MODEL=$(VIEWS)/$(TOP)_$$*_early.lib \
	  PINS=$(VIEWS)/$(TOP)_pins.csv SPEF=$(VIEWS)/$(TOP)_$$*.spef NETLIST=$(FINAL).v WORK=$(FLOW_DIR)/compare \
	  taskset -c $(CPUS) sta -no_splash -exit scripts/compare_timing_model.tcl > $$@.log || { tail -9 $$@.log; exit 1; }
	@mv $$@.log $$@
	@tail -1 $$@
endef

$(foreach mode,$(CHECK_MODES),$(eval $(call compare_models,$(mode))))

# the project's own checks on the finished block
# The models are compared with the block here too, so that no release ships models that nothing compared.
backend-checks: check-clock-tree check-withdrawn check-topmetal2 check-utilization check-scan-shift check-reset-x \
  check-abstract check-port-trace compare-models check-adders check-unit-equivalence check-front-units check-back-units \
  check-seams check-capture-read adder-depth \
  skew-paths trial-eco

check-clock-tree: $(FINAL).odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	@mkdir -p $(REPORTS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(VIEW_CORNERS); do \
	  CHECK_DB=$(FINAL).odb CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(SDC) \
	  CHECK_SPEF=$(VIEWS)/$(TOP)_$$corner.spef $(OPENROAD_RUN) scripts/clock_tree.tcl \
	    > $(REPORTS)/clock_tree_$${mode}_$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|the SDC)' $(REPORTS)/clock_tree_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done; exit $$failed

# every view by name, so that a missing one fails
check-withdrawn: $(FINAL).v $(VIEW_FILES)
	scripts/withdrawn_macro.sh $(FLOW_DIR)/1_synth.v $(FINAL).odb $(FINAL).v $(FINAL).def \
	  $(TECH_DIR)/macros.txt $(VIEW_FILES)

check-topmetal2: $(FINAL).gds
	klayout -b -r scripts/topmetal2.py -rd gds=$<

# outline, pins and supply straps of the abstract against release 2.1's, which equals release 2.0's, so that the
# block stays a drop-in
# Obstructions follow the routing inside the block, so they are summarised and not compared.
check-abstract: $(VIEWS)/$(TOP).lef scripts/abstract_summary.py runs/abstract_2_0.txt
	@mkdir -p $(REPORTS)
	python3 scripts/abstract_summary.py --output $(REPORTS)/abstract.txt --compare runs/abstract_2_0.txt $<

check-utilization: $(FINAL).odb
	CHECK_DB=$< UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(OPENROAD_RUN) scripts/utilization.tcl

check-scan-shift: $(FINAL).v $(CHAINS)
	scripts/scan_shift.sh $(FINAL).v $(CHAINS) $(FLOW_DIR)/scan_shift

check-reset-x:
	scripts/reset_x.sh design.json $(FLOW_DIR)/reset_x

# the prefix adder against a plain sum, by proof at each width that the RTL uses
check-adders:
	scripts/adder_proof.sh rtl/prefix_adder.sv $(FLOW_DIR)/adder_proof

# the worst setup paths with their clock arrivals and loss to skew, slow corner, extracted
skew-paths: $(FINAL).odb $(VIEWS)/$(TOP)_slow.spef scripts/skew_paths.tcl $(SDC)
	@mkdir -p $(REPORTS)
	INPUT=$< SPEF=$(VIEWS)/$(TOP)_slow.spef CORNER=slow COUNT=50 OUTPUT=$(REPORTS)/skew_paths_slow.txt \
	  $(OPENROAD_RUN) scripts/skew_paths.tcl > $(LOGS)/skew_paths.log 2>&1 || { tail -5 $(LOGS)/skew_paths.log; exit 1; }
	@head -21 $(REPORTS)/skew_paths_slow.txt

# the units whose sums moved into prefix adders, register for register against release 3.0's RTL
# The timing recovery left the list with release 3.2's repairs and the carrier loop with release 3.3's, which
# change their function; the front-end and back-end unit cases hold them to the model instead.
UNIT_REFERENCE ?= 0fc1a50
EQUIVALENT_UNITS ?= matched_filter

check-unit-equivalence:
	scripts/unit_equivalence.sh $(UNIT_REFERENCE) $(FLOW_DIR)/unit_equivalence $(EQUIVALENT_UNITS)

# the front-end units against the model, case by case, symbol by symbol
check-front-units:
	BUILD=$(FLOW_DIR)/front_units sh tests/unit/run_front.sh

# the carrier loop and equalizer against the model, case by case, symbol by symbol
BACK_UNITS_DIR ?= $(FLOW_DIR)/back_units

check-back-units:
	BUILD=$(BACK_UNITS_DIR) sh tests/unit/run_back.sh

# the seam cases at 25 taps, on the top level built with that filter length; the sign-off's offsets run has
# them at 13
SEAMS_DIR ?= build/seams

check-seams:
	scripts/seam_run.sh $(SEAMS_DIR) 25

# records that the RTL still reads outside their windows, a known miss kept out of backend-checks and make ci
check-open-records:
	scripts/seam_run.sh $(SEAMS_DIR)_open 25 open_records

# mapped depth, cells and delay of each prefix adder, from the netlist that synthesis writes of them
adder-depth: $(FLOW_DIR)/1_synth.v scripts/adder_depth.tcl
	ADDERS=$(REPORTS)/synth_adders.v REPORT=$(REPORTS)/adder_depth.txt $(YOSYS) -c scripts/adder_depth.tcl
	@cat $(REPORTS)/adder_depth.txt

# metal-only ECO trial on the signed-off database
# eco/trial/patch.tcl rewires three spare cells, which changes no function. The stage routes only the nets
# that the patch touches, holds every clock net's wires through the detailed route, and fails when any clock
# net's wires change. The masks that changed are then held to the layers of the patch's own nets, and the
# sign-off's frozen check compares the result with the signed-off database.
TRIAL = $(FLOW_DIR)/trial/13_trial
TRIAL_REPORTS = $(FLOW_DIR)/trial
TRIAL_SIGNOFF = build/signoff/trial_eco

.PHONY: trial-eco

$(TRIAL).odb $(TRIAL).def &: $(FINAL).odb eco/trial/eco.tcl eco/trial/patch.tcl flow/wires.tcl flow/rule_wires.tcl
	@mkdir -p $(TRIAL_REPORTS) $(LOGS)
	INPUT=$< OUTPUT=$(TRIAL).odb PATCH=eco/trial/patch.tcl REPORTS=$(TRIAL_REPORTS) $(OPENROAD_RUN) eco/trial/eco.tcl \
	  > $(LOGS)/13_trial.log 2>&1 || { tail -20 $(LOGS)/13_trial.log; exit 1; }

$(TRIAL).gds: $(TRIAL).def flow/stream_gds.py
	lefs=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lef]' | tclsh) && \
	layouts=$$(echo 'source $(TECH_DIR)/kit.tcl; puts [concat $$cell_gds $$macro_gds]' | tclsh) && \
	klayout -zz -r flow/stream_gds.py -rd design=$(TOP) -rd def_file=$< -rd lef_files="$$lefs" \
	  -rd gds_files="$$layouts" -rd layer_map=$(KIT_LAYER_MAP) -rd output=$@ > $(LOGS)/trial_gds.log 2>&1 || \
	  { tail -5 $(LOGS)/trial_gds.log; exit 1; }

trial-eco: $(TRIAL).gds $(FINAL).gds scripts/compare_masks.py scripts/trial_layers.py signoff/trial_eco.toml
	@grep -E '^(PASS|FAIL)|FLW-0(127|130|134|136)' $(LOGS)/13_trial.log
	python3 scripts/compare_masks.py --before $(FINAL).gds --after $(TRIAL).gds --report $(TRIAL_REPORTS)/masks.txt
	python3 scripts/trial_layers.py --masks $(TRIAL_REPORTS)/masks.txt --nets $(TRIAL_REPORTS)/trial_nets.txt
	signoff run signoff/trial_eco.toml --only frozen -v -D flow=$(FLOW_DIR) --out $(TRIAL_SIGNOFF)
