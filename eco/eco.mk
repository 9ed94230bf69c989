# ECO 1.1: the L5 pairing fix as a change of the 1.0 layout
# The 1.0 sources, flow scripts and stage rules stay as released. The ECO
# patches a copy of the RTL and the bench, synthesizes it with the 1.0
# settings, and edits the 1.0 final database into build/eco/final.odb.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_ORFS := $(abspath $(ECO_BUILD))/orfs
ECO_PATCHES := eco/l5_pairing_rtl.patch eco/l5_pairing_tb.patch eco/noise_scale_tb.patch
ECO_CONFIG := signoff/karajo_acq_eco.toml
ECO_OUT ?= $(BUILD)/signoff/karajo_acq_eco
ECO_COPIED := $(RTL) $(sort $(wildcard tb/*.sv)) $(shell find tests/cases tests/xcheck -type f | sort)

ECO_THREADS ?= 4

ECO_STAGE = cd $(CURDIR) && FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
  -log $(ECO_BUILD)/$(2).log $(1)

.PHONY: eco-src eco-synth eco-layout eco-gds eco-checks eco-scan-flush eco-sources eco-clock-report \
  eco-views-check eco-xcheck eco-signoff

$(ECO_BUILD)/.exists: | $(BUILD)/.exists
	mkdir -p $(ECO_BUILD)
	touch $@

# content stamps, as for the 1.0 stages
$(ECO_BUILD)/%.inputs: FORCE | $(ECO_BUILD)/.exists
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

$(ECO_BUILD)/src.inputs: $(ECO_PATCHES) eco/design.json $(ECO_COPIED)
$(ECO_BUILD)/layout.inputs: eco/layout.tcl eco/cone_copy.py $(SETUP) $(CONSTRAINTS)

# Patched copy of the RTL, the bench and the files that the bench and the
# four-state run read. Its design.json is eco/design.json with the paths
# taken from the copy's root, so that scripts/xcheck.sh runs in it.
$(ECO_SRC)/.patched: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases tests/xcheck $(ECO_SRC)/tests/
	sed -e 's|"build/eco/src/|"|' eco/design.json > $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@cat $(ECO_SRC)/rtl/*.sv | md5sum > $(ECO_BUILD)/rtl.inputs.new
	@if cmp -s $(ECO_BUILD)/rtl.inputs.new $(ECO_BUILD)/rtl.inputs; then rm $(ECO_BUILD)/rtl.inputs.new; \
	  else mv $(ECO_BUILD)/rtl.inputs.new $(ECO_BUILD)/rtl.inputs; echo "eco rtl inputs changed"; fi
	touch $@

# Synthesis follows the bytes of the patched RTL alone, so that a change of
# the bench does not build the layout again.
$(ECO_BUILD)/rtl.inputs: $(ECO_SRC)/.patched
	@test -f $@

eco-src: $(ECO_SRC)/.patched

# synthesis of the copy with the 1.0 settings
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.inputs flow/config.mk
	rm -rf $(ECO_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(abspath $(ECO_SRC))/rtl \
	  WORK_HOME=$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) synth
	cp $(ECO_ORFS)/results/ihp-sg13g2/karajo_acq/base/1_2_yosys.v $@
	cp $(ECO_ORFS)/reports/ihp-sg13g2/karajo_acq/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt

eco-synth: $(ECO_BUILD)/synth.v

# Changed cones copied into the 1.0 final database, placed and routed with
# every other cell locked
$(ECO_BUILD)/route.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/layout.inputs
	export ECO_START=$(FLOW_BUILD)/final.odb ECO_OLD_NETLIST=$(FLOW_BUILD)/synth.v ECO_NEW_NETLIST=$(ECO_BUILD)/synth.v; \
	  $(call ECO_STAGE,eco/layout.tcl,layout)

# Last repair on extracted parasitics, the 1.0 ECO stage on the ECO build
$(ECO_BUILD)/eco1.odb: $(ECO_BUILD)/route.odb $(FLOW_BUILD)/eco.inputs
	export FLOW_CORNERS="slow typ fast" EXTRACT_STAGE=route; $(call ECO_STAGE,flow/scripts/extract.tcl,extract_route)
	export FLOW_CORNERS="slow typ fast" ECO_ROUND=1; $(call ECO_STAGE,flow/scripts/eco.tcl,eco1)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco1.odb
	export FLOW_CORNERS="slow typ fast" EXTRACT_STAGE=eco1; $(call ECO_STAGE,flow/scripts/extract.tcl,extract_eco1)
	export FLOW_CORNERS="slow typ fast" ECO_ROUND=2; $(call ECO_STAGE,flow/scripts/eco.tcl,eco2)

eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	cd $(CURDIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=karajo_acq \
	  -rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/stream.log 2>&1

eco-gds: $(ECO_BUILD)/final.gds

# the project's own checks on the ECO layout
# The floorplan check reads a placed database, as in the 1.0 flow: it takes
# every cell for logic and every wire for a signal route, so the ECO layout
# goes to it without fill and signal wires.
$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/final.odb eco/placed.tcl
	export ECO_FINAL=$(ECO_BUILD)/final.odb ECO_PLACED=$@; $(call ECO_STAGE,eco/placed.tcl,placed)

eco-checks: $(ECO_BUILD)/placed.odb
	export CHECK_DB=$(ECO_BUILD)/placed.odb; $(call ECO_STAGE,flow/scripts/checks.tcl,checks)
	export CHECK_DB=$(ECO_BUILD)/placed.odb; $(call ECO_STAGE,scripts/check_floorplan.tcl,check_floorplan)

eco-scan-flush: $(ECO_BUILD)/final.odb
	cd $(CURDIR) && BUILD=$(ECO_BUILD) bash scripts/scan_flush.sh $(ECO_BUILD)/final.v

eco-sources: $(ECO_BUILD)/final.odb
	cd $(CURDIR) && DB=$(ECO_BUILD)/final.odb OUT=$(ECO_BUILD)/sources.toml $(OPENROAD) -exit -no_init \
	  scripts/power_sources.tcl > $(ECO_BUILD)/power_sources.log 2>&1
	tail -n +2 $(ECO_BUILD)/sources.toml | diff -q - <(tail -n +2 signoff/karajo_acq.sources.toml)

ECO_CLOCK_REPORT = cd $(CURDIR) && FLOW_BUILD=$(ECO_BUILD) CLOCK_MODE=$(1) \
  CLOCK_SPEF=$(ECO_OUT)/parasitics/slow_1p08V_125C.spef $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
  -log $(ECO_BUILD)/clock_report_$(1).log scripts/clock_report.tcl

eco-clock-report: | $(ECO_BUILD)/.exists
	rm -f $(ECO_BUILD)/clock_report.rpt $(ECO_BUILD)/clock_report_func.rpt $(ECO_BUILD)/clock_report_shift.rpt
	status=0; \
	$(call ECO_CLOCK_REPORT,func) || status=1; \
	$(call ECO_CLOCK_REPORT,shift) || status=1; \
	cat $(ECO_BUILD)/clock_report_func.rpt $(ECO_BUILD)/clock_report_shift.rpt > $(ECO_BUILD)/clock_report.rpt \
	  || { rm -f $(ECO_BUILD)/clock_report.rpt; status=1; }; \
	exit $$status

# The 1.0 view rules, pointed at the ECO layout. Its GDS is made first, so
# that they find it newer than the DEF and take it as it is.
eco-views-check: $(ECO_BUILD)/final.gds
	$(MAKE) FLOW_BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) views-check

# four-state run on the patched RTL, from the copy's root
eco-xcheck: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && BUILD=$(abspath $(ECO_BUILD)) bash $(CURDIR)/scripts/xcheck.sh

# Sign-off of the ECO after the 1.0 steps of make signoff. Every step runs,
# and the target fails at the end if any of them failed.
eco-signoff: $(ECO_BUILD)/final.gds
	status=0; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-scan-flush || status=1; \
	$(MAKE) eco-sources || status=1; \
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --out $(ECO_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	$(MAKE) eco-views-check || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	exit $$status
