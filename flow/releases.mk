# earlier releases, rebuilt from the commits they were made from
# Release 1.0 is commit 9e43e0e. Release 1.1 is commit a22463a, whose scripts and configuration are those of
# 8da04cb and whose runs/signoff.csv holds the figures that its release bars compare. Release 2.0 is
# commit d051faf. Release 2.1 is commit e133666, a metal-only ECO on release 2.0's routed database, which its own
# release target rebuilds inside its tree. Release 3.0 is commit 0fc1a50, whose later commits changed documents
# and records only. Release 3.1 is commit cf38ad3. Release 3.2 is commit bc8d4bf, whose later commits changed
# documents, records and tests only up to 9feb0b0.
RELEASES_DIR ?= build/releases
RELEASE_1_0_COMMIT = 9e43e0e6c436f01429f36605f2e906381d779d96
RELEASE_1_1_COMMIT = a22463a364bd66f7c491466f33f92f3b55cf00a1
RELEASE_2_0_COMMIT = d051faf55acaa65fe748d03c9b222fb23817d758
RELEASE_2_1_COMMIT = e133666e3a8a92854eee81d66a37f4d8e193784e
RELEASE_3_0_COMMIT = 0fc1a508e26a8f88eca81b4989326b78070bf50c
RELEASE_3_1_COMMIT = cf38ad3e853d4de13372c24a546f5c59e0e28663
RELEASE_3_2_COMMIT = bc8d4bf034e26bae4f9eb5dd80a20153ff78c651

# this make's flags and the settings that this Makefile exports, which a release's Makefile would take over
RELEASE_UNSET = MAKEFLAGS MFLAGS TOP TECH_DIR SDC REPORTS CLOCK_PERIOD_PS CLOCK_GATE_MODULE CLOCK_GATE_PORTS

# release tree and build
# Each release is cloned into a folder of its own at its commit and runs its own release target there, with its own
# build folder under it and this make's NUM_THREADS and CPUS. A release needs an empty build folder, so the
# rebuild removes what an earlier rebuild left in that folder. The release's make is called by name rather
# than as $(MAKE), so that make -n here prints it instead of starting the release's sign-off.
# A clone rather than an extract, since release 2.0's port comparison reads release 1.1's RTL from the history.
# The sign-off's lock check finds no locked limits beside the cloned tree and is not applicable there, as
# in the release runs themselves. Each release is judged against the limits committed with it.
define release_rebuild
.PHONY: release-$(1)

release-$(1):
	@git cat-file -e $(2)^{commit} 2>/dev/null || \
	  { echo "release $(1): commit $(2) is not in this clone, which needs the full history"; exit 1; }
	rm -rf $(RELEASES_DIR)/$(1)
	mkdir -p $(RELEASES_DIR)
	git clone --quiet --no-checkout . $(RELEASES_DIR)/$(1)
	git -C $(RELEASES_DIR)/$(1) checkout --quiet --detach $(2)
	cd $(RELEASES_DIR)/$(1) && env $(addprefix -u ,$(RELEASE_UNSET)) \
	  make --no-print-directory $(3) NUM_THREADS=$(NUM_THREADS) CPUS=$(CPUS)
endef

$(eval $(call release_rebuild,1.0,$(RELEASE_1_0_COMMIT),release))
$(eval $(call release_rebuild,1.1,$(RELEASE_1_1_COMMIT),release-evm-limit))
$(eval $(call release_rebuild,2.0,$(RELEASE_2_0_COMMIT),release))
$(eval $(call release_rebuild,2.1,$(RELEASE_2_1_COMMIT),release))
$(eval $(call release_rebuild,3.0,$(RELEASE_3_0_COMMIT),release))
$(eval $(call release_rebuild,3.1,$(RELEASE_3_1_COMMIT),release))
$(eval $(call release_rebuild,3.2,$(RELEASE_3_2_COMMIT),release))

# release 2.1's routed database timed at release 3.0's clocks, every corner and mode, with the sign-off's and
# the kit's standard-cell Liberty
# Release 2.1's own constraints with the new periods, where its SDC names 8.51 and 17.02 ns. The database and
# parasitics are those of make release-2.1.
MEASURE_DIR ?= build/measure_2_1
MEASURE_TREE = $(RELEASES_DIR)/2.1
MEASURE_CORNERS = slow fast

.PHONY: measure-2.1

measure-2.1:
	@test -f $(MEASURE_TREE)/build/flow/13_eco.odb || { echo "measure-2.1: run make release-2.1 first"; exit 1; }
	mkdir -p $(MEASURE_DIR)
	git show $(RELEASE_2_1_COMMIT):constraints/qam_analyzer.sdc | \
	  sed -e 's/core_period 8\.51$$/core_period 7.407/' -e 's/axi_period 17\.02$$/axi_period 14.814/' \
	    -e 's/-ignore_clock_latency 8\.51 /-ignore_clock_latency 7.407 /' > $(MEASURE_DIR)/constraints.sdc
	@test $$(grep -c '8\.51\|17\.02' $(MEASURE_DIR)/constraints.sdc) -eq 0 || { echo "measure-2.1: a period was left"; exit 1; }
	for library in signoff kit; do for mode in $(CHECK_MODES); do for corner in $(MEASURE_CORNERS); do \
	  name=$(MEASURE_DIR)/classes_$${library}_$${mode}_$$corner; \
	  directory=$$([ $$library = signoff ] && echo $(SIGNOFF_CELL_LIB_DIR) || echo $(KIT_CELL_LIB_DIR)); \
	  INPUT=$(MEASURE_TREE)/build/flow/13_eco.odb SPEF=$(MEASURE_TREE)/build/flow/views/$(TOP)_$$corner.spef TREE=1 \
	    CORNER=$$corner MODE=$$mode SDC=$(MEASURE_DIR)/constraints.sdc OUTPUT=$$name.txt CELL_LIB_DIR=$$directory \
	    $(OPENROAD_RUN) scripts/timing_classes.tcl > $$name.log 2>&1 || exit 1; \
	  echo "$$library library:"; head -40 $$name.txt; \
	done; done; done
