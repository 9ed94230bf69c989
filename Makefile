# Karajo-ACQ build

SHELL := /bin/bash

THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_BUILD := $(BUILD)/flow
ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/karajo_acq/base

RTL := rtl/karajo_pkg.sv $(filter-out rtl/karajo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/scripts/setup.tcl flow/scripts/wire_rc.tcl

RUN_STAGE = cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) SYNTH_NETLIST=$(FLOW_BUILD)/synth.v $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(FLOW_BUILD)/$(or $(2),$(1)).log flow/scripts/$(1).tcl

.PHONY: all synth floorplan place cts route eco gds views views-check clock-report checks ci-flow clean-flow FORCE
all: place

# The CI machine has no build link, so the output root is made here.
$(BUILD)/.exists:
	test -d $(BUILD) || mkdir -p $(BUILD)
	mkdir -p $(FLOW_BUILD)
	touch $@

# Content stamps: a stage reruns only when the bytes of its inputs change,
# not when a checkout merely touches them.
$(FLOW_BUILD)/%.inputs: FORCE | $(BUILD)/.exists
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# The SDC is copied by synthesis but not read: ABC takes its period from config.mk.
$(FLOW_BUILD)/synth.inputs: $(RTL) flow/config.mk
$(FLOW_BUILD)/floorplan.inputs: $(SETUP) flow/scripts/floorplan.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/macros.inputs: $(SETUP) flow/scripts/macros.tcl
$(FLOW_BUILD)/io.inputs: $(SETUP) flow/scripts/io.tcl
$(FLOW_BUILD)/scan.inputs: $(SETUP) flow/scripts/scan.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/pdn.inputs: $(SETUP) flow/scripts/pdn.tcl
$(FLOW_BUILD)/place.inputs: $(SETUP) flow/scripts/place.tcl flow/scripts/scan_chains.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/cts.inputs: $(SETUP) flow/scripts/cts.tcl flow/scripts/clock_ports.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/sram_clocks.tcl flow/scripts/clock_fanout.tcl \
  flow/scripts/scan_clock.tcl flow/scripts/clock_sizing.tcl flow/scripts/scan_order.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/port_hold.inputs: $(SETUP) flow/scripts/port_hold.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/grt.inputs: $(SETUP) flow/scripts/grt.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/drt.inputs: $(SETUP) flow/scripts/drt.tcl
$(FLOW_BUILD)/eco.inputs: $(SETUP) flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_repair.tcl \
  flow/scripts/eco_ports.tcl flow/scripts/clock_rebalance.tcl $(CONSTRAINTS)
$(FLOW_BUILD)/checks.inputs: $(SETUP) flow/scripts/checks.tcl flow/scripts/timing.tcl \
  scripts/check_floorplan.tcl $(CONSTRAINTS)

# synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/karajo_acq/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

synth: $(FLOW_BUILD)/synth.v

# physical stages, each from the database of the one before
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/floorplan.inputs
	$(call RUN_STAGE,floorplan)

$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/macros.inputs
	$(call RUN_STAGE,macros)

$(FLOW_BUILD)/io.odb: $(FLOW_BUILD)/macros.odb $(FLOW_BUILD)/io.inputs
	$(call RUN_STAGE,io)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/io.odb $(FLOW_BUILD)/scan.inputs
	$(call RUN_STAGE,scan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/pdn.inputs
	$(call RUN_STAGE,pdn)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/place.inputs
	$(call RUN_STAGE,place)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.inputs
	$(call RUN_STAGE,cts)

$(FLOW_BUILD)/port_hold.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/port_hold.inputs
	$(call RUN_STAGE,port_hold)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/port_hold.odb $(FLOW_BUILD)/grt.inputs
	$(call RUN_STAGE,grt)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/drt.inputs
	$(call RUN_STAGE,drt)

# Last repair on extracted parasitics, from the routed database to the final
# database, DEF and netlist, in three rounds, each on the extraction of the
# database before it. The typical corner is loaded too, because the SRAM
# input slew limit is tightest there.
$(FLOW_BUILD)/eco1.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.inputs
	export FLOW_CORNERS="slow typ fast" EXTRACT_STAGE=route; $(call RUN_STAGE,extract,extract_route)
	export FLOW_CORNERS="slow typ fast" ECO_ROUND=1; $(call RUN_STAGE,eco,eco1)

$(FLOW_BUILD)/eco2.odb: $(FLOW_BUILD)/eco1.odb
	export FLOW_CORNERS="slow typ fast" EXTRACT_STAGE=eco1; $(call RUN_STAGE,extract,extract_eco1)
	export FLOW_CORNERS="slow typ fast" ECO_ROUND=2; $(call RUN_STAGE,eco,eco2)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco2.odb
	export FLOW_CORNERS="slow typ fast" EXTRACT_STAGE=eco2; $(call RUN_STAGE,extract,extract_eco2)
	export FLOW_CORNERS="slow typ fast" ECO_ROUND=3; $(call RUN_STAGE,eco,eco3)

eco: $(FLOW_BUILD)/final.odb

# GDS streamed by KLayout from the final DEF with the SRAM and cell layouts.
# The technology's LEF paths are written absolute, since KLayout reads them
# relative to the DEF otherwise and drops the vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The SRAM views place a few empty bit-cell corners.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(BUILD)/.exists
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $< > $@

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	cd $(CURDIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=karajo_acq \
	  -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/stream.log 2>&1

# hand-off views
# They follow the bytes of the final database, DEF, netlist and GDS rather
# than the chain of stages, so that they can be written on a routed layout
# copied from another build. A missing layout is built, and a GDS older
# than the DEF is streamed again.
VIEWS := $(FLOW_BUILD)/views
VIEW_LAYOUT := $(addprefix $(FLOW_BUILD)/,final.odb final.def final.v final.gds)
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_SESSION = cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) $(2) $(OPENROAD) -exit -no_init -threads $(THREADS) \
  -log $(FLOW_BUILD)/views_$(1).log flow/scripts/views.tcl

$(FLOW_BUILD)/views.inputs: FORCE $(SETUP) flow/scripts/views.tcl $(CONSTRAINTS) | $(BUILD)/.exists
	test -f $(FLOW_BUILD)/final.odb || $(MAKE) $(FLOW_BUILD)/final.odb
	test $(FLOW_BUILD)/final.gds -nt $(FLOW_BUILD)/final.def || \
	  { rm -f $(FLOW_BUILD)/final.gds; $(MAKE) -o $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds; }
	@cat $(VIEW_LAYOUT) $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views inputs changed"; fi

# The GDS is the streamed one, which sign-off checked. Its boundary is
# already the die's L.
$(VIEWS)/karajo_acq.gds: $(FLOW_BUILD)/views.inputs
	mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.gds $@

# netlist, abstract and parasitics
$(VIEWS)/karajo_acq.v $(VIEWS)/karajo_acq.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/karajo_acq_$(corner).spef) &: \
  $(FLOW_BUILD)/views.inputs
	$(call VIEW_SESSION,layout,VIEW=layout)

# constraints by mode, and a timing model for each corner in a session of its
# own, since a session with several corners mixes their clock-to-output delays
$(VIEWS)/karajo_acq_%.sdc: $(VIEWS)/karajo_acq_slow.spef
	$(call VIEW_SESSION,$*,VIEW=sdc VIEW_MODE=$* FLOW_CORNERS="$(VIEW_CORNERS)")

$(VIEWS)/karajo_acq_%.lib: $(VIEWS)/karajo_acq_slow.spef
	$(call VIEW_SESSION,$*,VIEW=lib VIEW_CORNER=$* FLOW_CORNERS=$*)

VIEW_FILES := $(addprefix $(VIEWS)/karajo_acq,.gds .v .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(VIEW_FILES)

# each view read back in a fresh session; fails on any failed read-back
PYTHON_EXE ?= python3

views-check: $(VIEW_FILES)
	cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) PYTHON_EXE=$(PYTHON_EXE) bash scripts/views_check.sh

floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
gds: $(FLOW_BUILD)/final.gds

# insertion and skew of every tree on the routed layout, with the slow-corner
# parasitics that signoff run extracted from it. It builds nothing, and fails
# on a miss or when the parasitics are missing or older than the layout.
SIGNOFF_OUT ?= $(BUILD)/signoff/karajo_acq
CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_REPORT = cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) CLOCK_MODE=$(1) CLOCK_SPEF=$(CLOCK_SPEF) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_BUILD)/clock_report_$(1).log scripts/clock_report.tcl

clock-report: | $(BUILD)/.exists
	rm -f $(FLOW_BUILD)/clock_report.rpt $(FLOW_BUILD)/clock_report_func.rpt $(FLOW_BUILD)/clock_report_shift.rpt
	status=0; \
	$(call CLOCK_REPORT,func) || status=1; \
	$(call CLOCK_REPORT,shift) || status=1; \
	cat $(FLOW_BUILD)/clock_report_func.rpt $(FLOW_BUILD)/clock_report_shift.rpt > $(FLOW_BUILD)/clock_report.rpt \
	  || { rm -f $(FLOW_BUILD)/clock_report.rpt; status=1; }; \
	exit $$status

# checks on the placed design; any failure stops CI
$(FLOW_BUILD)/checks.ok: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/checks.inputs
	rm -f $@
	$(call RUN_STAGE,checks)
	cd $(CURDIR) && FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	$(call RUN_STAGE,timing)
	touch $@

checks: $(FLOW_BUILD)/checks.ok
ci-flow: checks

clean-flow:
	rm -rf $(FLOW_BUILD)

# scan shift through every chain of a gate-level netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: scan-flush
scan-flush:
	cd $(CURDIR) && BUILD=$(BUILD) bash scripts/scan_flush.sh $(SCAN_NETLIST)

# bench run lanes32 on a copy of the RTL with 32 lanes, which the sign-off
# bench cannot build since it overrides no parameter
.PHONY: lanes32
lanes32:
	cd $(CURDIR) && BUILD=$(BUILD) bash scripts/lanes32.sh

# ring node alone with the end toggle one ring_clk sample behind the busy
# level, a skew that no zero-delay run of the whole block shows
.PHONY: ring-node-end
ring-node-end:
	cd $(CURDIR) && BUILD=$(BUILD) bash scripts/ring_node_end.sh

# antenna ratios on the GDS with the SRAMs' own metal and gates, which
# check_antennas does not see; the kit's deck takes half an hour or more
.PHONY: antenna-strict
antenna-strict: $(FLOW_BUILD)/final.gds
	cd $(CURDIR) && BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds

# whole sign-off from the routed layout; takes hours, so it runs outside CI.
# Every step runs, and the target fails at the end if any of them failed.
# The strict antenna run, the longest, goes alongside the others on two
# threads. It calls the script rather than make, since two makes that check
# the same stamps at once can each see the other's half-written one and
# rebuild the layout.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(FLOW_BUILD)/final.gds
	status=0; \
	BUILD=$(BUILD) THREADS=2 bash scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds > $(FLOW_BUILD)/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	$(MAKE) checks || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) lanes32 || status=1; \
	cd $(CURDIR) && DB=$(FLOW_BUILD)/pdn.odb OUT=$(FLOW_BUILD)/sources.toml $(OPENROAD) -exit -no_init \
	  scripts/power_sources.tcl > $(FLOW_BUILD)/power_sources.log 2>&1 || status=1; \
	tail -n +2 $(FLOW_BUILD)/sources.toml | diff -q - <(tail -n +2 signoff/karajo_acq.sources.toml) || status=1; \
	signoff run signoff/karajo_acq.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	python3 scripts/goals.py --netlist $(FLOW_BUILD)/final.v --clock-report $(FLOW_BUILD)/clock_report.rpt || status=1; \
	$(MAKE) views-check || status=1; \
	bash scripts/xcheck.sh || status=1; \
	wait $$antenna || status=1; \
	cat $(FLOW_BUILD)/antenna_strict.log; \
	exit $$status
