# release 1.1: the EVM limit test as an ECO on release 1.0's routed database
EVM_LIMIT_DIR ?= build/evm_limit
EVM_LIMIT_SOURCE = $(EVM_LIMIT_DIR)/source
EVM_LIMIT_PATCHES = eco/evm_limit/rtl.patch eco/evm_limit/bench.patch

.PHONY: evm-limit-source

evm-limit-source: $(EVM_LIMIT_SOURCE)/patched

# The inner make that builds release 1.1's views reads none of these rules.
ifndef EVM_LIMIT_VIEWS

# patched copy of the released RTL and bench
# patch -F0 takes no fuzz, so a patch that no longer fits the released files fails here.
$(EVM_LIMIT_SOURCE)/patched: $(EVM_LIMIT_PATCHES) $(wildcard rtl/*.sv) tb/qam_analyzer_tb.sv
	rm -rf $(EVM_LIMIT_SOURCE)
	mkdir -p $(EVM_LIMIT_SOURCE)
	cp -r rtl tb $(EVM_LIMIT_SOURCE)/
	for file in $(EVM_LIMIT_PATCHES); do \
	  patch -d $(EVM_LIMIT_SOURCE) -p1 -F0 --no-backup-if-mismatch --quiet < $$file || exit 1; \
	done
	touch $@

# the patched RTL synthesized by the released script, the equivalence reference
EVM_LIMIT_FILES = $(addprefix $(EVM_LIMIT_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(EVM_LIMIT_DIR)/1_synth.v: $(EVM_LIMIT_SOURCE)/patched flow/synth.tcl $(TECH_DIR)/kit.tcl
	@mkdir -p $(EVM_LIMIT_DIR)/logs $(EVM_LIMIT_DIR)/reports
	RTL_FILES="$(EVM_LIMIT_FILES)" OUTPUT=$@ REPORTS=$(EVM_LIMIT_DIR)/reports $(YOSYS) -l $(EVM_LIMIT_DIR)/logs/synth.log -c flow/synth.tcl
	cat $(EVM_LIMIT_DIR)/reports/synth_units.txt

# the logic that the patch adds, taken from that netlist
$(EVM_LIMIT_DIR)/patch.tcl: $(EVM_LIMIT_DIR)/1_synth.v $(FINAL).v eco/evm_limit/cones.py
	set -o pipefail; python3 eco/evm_limit/cones.py $(EVM_LIMIT_DIR)/1_synth.v $(FINAL).v $@ | tee $(EVM_LIMIT_DIR)/reports/cones.txt

# the functional ECO on release 1.0's routed database and its extracted parasitics
EVM_LIMIT_CHANGE = $(EVM_LIMIT_DIR)/13_eco
EVM_LIMIT_FINAL = $(EVM_LIMIT_DIR)/14_eco
EVM_LIMIT_EXTRACTED = $(EVM_LIMIT_DIR)/extracted

$(EVM_LIMIT_CHANGE).odb $(EVM_LIMIT_DIR)/chains.txt $(EVM_LIMIT_DIR)/reports/evm_limit_cells.txt \
	$(EVM_LIMIT_DIR)/reports/evm_limit_nets.txt &: $(FINAL).odb \
	$(EVM_LIMIT_DIR)/patch.tcl eco/evm_limit/eco.tcl flow/wires.tcl $(FLOW_DIR)/chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	@mkdir -p $(EVM_LIMIT_DIR)/logs $(EVM_LIMIT_DIR)/reports
	INPUT=$(FINAL).odb OUTPUT=$(EVM_LIMIT_CHANGE).odb VIEWS=$(VIEWS) PATCH=$(EVM_LIMIT_DIR)/patch.tcl \
	  CHAINS_IN=$(FLOW_DIR)/chains.txt CHAINS_OUT=$(EVM_LIMIT_DIR)/chains.txt REPORTS=$(EVM_LIMIT_DIR)/reports \
	  $(OPENROAD_RUN) eco/evm_limit/eco.tcl > $(EVM_LIMIT_DIR)/logs/13_eco.log 2>&1 || \
	  { tail -5 $(EVM_LIMIT_DIR)/logs/13_eco.log; exit 1; }

# design and hold repair of the patch's own nets on the extracted result
$(foreach corner,$(VIEW_CORNERS),$(EVM_LIMIT_EXTRACTED)/$(TOP)_$(corner).spef) &: $(EVM_LIMIT_CHANGE).odb flow/extract.tcl
	@mkdir -p $(EVM_LIMIT_EXTRACTED)
	INPUT=$< VIEWS=$(EVM_LIMIT_EXTRACTED) $(OPENROAD_RUN) flow/extract.tcl > $(EVM_LIMIT_DIR)/logs/extract_13.log 2>&1 || \
	  { tail -5 $(EVM_LIMIT_DIR)/logs/extract_13.log; exit 1; }

$(EVM_LIMIT_FINAL).odb $(EVM_LIMIT_FINAL).def $(EVM_LIMIT_FINAL).v &: $(EVM_LIMIT_CHANGE).odb eco/evm_limit/eco_timing.tcl \
	flow/wires.tcl $(EVM_LIMIT_DIR)/reports/evm_limit_cells.txt $(EVM_LIMIT_DIR)/reports/evm_limit_nets.txt \
	$(foreach corner,$(VIEW_CORNERS),$(EVM_LIMIT_EXTRACTED)/$(TOP)_$(corner).spef)
	INPUT=$(EVM_LIMIT_CHANGE).odb OUTPUT=$(EVM_LIMIT_FINAL).odb VIEWS=$(EVM_LIMIT_EXTRACTED) REPORTS=$(EVM_LIMIT_DIR)/reports \
	  $(OPENROAD_RUN) eco/evm_limit/eco_timing.tcl > $(EVM_LIMIT_DIR)/logs/14_eco.log 2>&1 || \
	  { tail -5 $(EVM_LIMIT_DIR)/logs/14_eco.log; exit 1; }

endif

# GDS, views and checks of release 1.1
# The released rules serve with the ECO's folder as the flow folder. Its database, netlist,
# synthesis and chains are named as old files, so that make never looks for release 1.0's stages there.
EVM_LIMIT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(EVM_LIMIT_DIR) FINAL=$(EVM_LIMIT_FINAL) EVM_LIMIT_VIEWS=1 \
	-o $(EVM_LIMIT_FINAL).odb -o $(EVM_LIMIT_FINAL).def -o $(EVM_LIMIT_FINAL).v -o $(EVM_LIMIT_DIR)/chains.txt \
	-o $(EVM_LIMIT_DIR)/1_synth.v

.PHONY: evm-limit evm-limit-views evm-limit-checks signoff-evm-limit release-evm-limit

evm-limit: $(EVM_LIMIT_FINAL).odb
	$(EVM_LIMIT_MAKE) gds views picture review-timing

evm-limit-views: evm-limit

# the own checks on release 1.1, the four-state reset on the patched RTL, and its models against the block
evm-limit-checks: evm-limit
	@failed=0; \
	$(EVM_LIMIT_MAKE) -k check-clock-tree check-withdrawn check-topmetal2 check-utilization check-scan-shift || failed=1; \
	$(EVM_LIMIT_MAKE) -j 3 compare-models || failed=1; \
	scripts/reset_x.sh eco/evm_limit/design.json $(EVM_LIMIT_DIR)/reset_x || failed=1; \
	exit $$failed

EVM_LIMIT_CONFIG = signoff/qam_analyzer_evm_limit.toml
EVM_LIMIT_FLAGS ?= -j 8 -D flow=$(FLOW_DIR) -D eco=$(EVM_LIMIT_DIR)

signoff-evm-limit: evm-limit
	@$(MAKE) --no-print-directory -k evm-limit-checks; checks=$$?; \
	signoff run $(EVM_LIMIT_CONFIG) $(EVM_LIMIT_FLAGS); verdict=$$?; \
	echo "own checks exit $$checks, signoff exit $$verdict"; \
	[ $$checks -eq 0 ] && [ $$verdict -eq 0 ]

# release 1.1 from an empty build folder: release 1.0's database, the ECO, its views and sign-off
release-evm-limit:
	@$(MAKE) --no-print-directory signoff-evm-limit EVM_LIMIT_FLAGS="$(EVM_LIMIT_FLAGS) --release"
