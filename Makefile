# Whitchurch-HDR build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
BUILD ?= build/flow
RTL_DIR ?= rtl
PYTHON ?= python3

CONFIG := flow/config.mk
SDC := constraints/whitchurch_hdr.sdc
RESULTS := $(BUILD)/results/asap7/whitchurch_hdr/base
REPORTS := $(BUILD)/reports/asap7/whitchurch_hdr/base
STAMPS := $(BUILD)/stamps

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) $(ORFS_ARGS)

SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.sv)) $(SDC) $(CONFIG)
FLOORPLAN_INPUTS = $(SDC) $(CONFIG) flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.tcl \
	flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(SDC) flow/place.mk flow/post_global_place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/check_place.tcl

# Run a stage when the hash of its inputs and of the stage before it differs from its stamp
# $(1) stage, $(2) stage before, $(3) inputs, $(4) clean command, $(5) ORFS targets, $(6) result
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/$(2).sha256 2>/dev/null; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(6) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(6) kept"; \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1).sha256 && \
		$(4) && $(ORFS) $(5) && \
		echo $$hash > $(STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan place detail-place repair-place cts grt route eco eco-route clock-vt finish handoff handoff-sdc-selftest signoff placed-timing placed-odb check-floorplan \
	check-floorplan-selftest check-place-selftest picture ci clean

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),$(ORFS) clean_synth,synth,$(RESULTS)/1_synth.odb)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(ORFS) clean_floorplan,do-floorplan,$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),$(ORFS) clean_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb)

# Repair of slews and loads, then legal placement
detail-place: place
	$(call stage,detail-place,place,flow/place.mk flow/pre_resize.tcl flow/post_resize.tcl,rm -f $(RESULTS)/3_4_place_resized.odb $(RESULTS)/3_5_place_dp.odb,do-3_4_place_resized do-3_5_place_dp,$(RESULTS)/3_5_place_dp.odb)

# Timing repair on the legal placement: setup at the slow corner, hold at the fast one
repair-place: detail-place
	$(call stage,repair-place,detail-place,flow/place.mk,rm -f $(RESULTS)/3_6_place_repair_timing.odb,do-3_place do-3_place.sdc do-3_6_place_repair_timing,$(RESULTS)/3_6_place_repair_timing.odb)

# Clock trees, SRAM clock taps and the lite_clk delay, then timing repair with the SDC read for the tree
# The flow's clock-tree step reads 3_place.odb, which it copies from detailed placement, so the timing
# repair's database is copied there first.
CTS_INPUTS = $(SDC) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_taps.tcl flow/scan_reorder.tcl flow/eco_procs.tcl \
	flow/tree_report.tcl flow/clock_balance.tcl
cts: repair-place
	$(call stage,cts,repair-place,$(CTS_INPUTS),rm -f $(RESULTS)/4_*.odb && cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb,do-4_1_cts do-4_cts,$(RESULTS)/4_cts.odb)

# Global route with the flow's repair of slews, loads and timing, and antenna repair
GRT_INPUTS = flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl flow/tree_report.tcl flow/eco_procs.tcl flow/cts.mk
grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),rm -f $(RESULTS)/5_*.odb,do-5_1_grt,$(RESULTS)/5_1_grt.odb)

# Detailed route and fill cells
route: grt
	$(call stage,route,grt,flow/route.mk,rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb)

# ECO on the routed database, in two stages. eco: clock-pin slew, slew, load and hold repair on
# extracted parasitics, legalised with every other cell locked, and an incremental global route
# (flow/eco.tcl, which writes 5_4_eco.odb, unchanged when nothing needs repair). eco-route: the touched
# nets routed again, which writes 5_route.odb in place of the route stage's copy.
eco: route
	$(call stage,eco,route,flow/eco.tcl flow/eco_procs.tcl flow/eco_disturbed.tcl flow/eco_extract.tcl,rm -f $(RESULTS)/5_4_eco*,run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco,$(RESULTS)/5_4_eco.odb)

# The ECO route routes the whole block again from the ECO's guides (flow/eco_route.tcl). The incremental
# route that keeps the untouched wires (ECO_ROUTE_SCRIPT = flow/eco_route_incremental.tcl, with the pins
# that stop it on DRT-1231 in ECO_ROUTE_EXTRA_PINS) routed run 26's 26 hold buffers clean on its third
# attempt in 36 minutes of routing, against 42 for a full route, since every pass visits every tile.
ECO_ROUTE_SCRIPT ?= flow/eco_route.tcl
eco-route: eco
	$(call stage,eco-route,eco,$(ECO_ROUTE_SCRIPT),rm -f $(RESULTS)/5_5_eco*,run RUN_SCRIPT=$(abspath $(ECO_ROUTE_SCRIPT)) RUN_LOG_NAME_STEM=5_5_eco_route,$(RESULTS)/5_5_eco_route.odb)

# Vt balance of the ungated clk subtree on the routed database (flow/clock_vt.tcl): where the clk port
# registers lie over 40 ps from the mean of all clk registers at SS, the LVT buffers that clock only
# ungated registers become their SLVT twins (same outline and pins, so nothing is routed again). It
# reads 5_5_eco_route.odb and writes 5_6_clock_vt.odb and 5_route.odb; the clean step removes
# 5_route.odb, so that finishing fails if this stage does.
clock-vt: eco-route
	$(call stage,clock-vt,eco-route,flow/clock_vt.tcl flow/tree_report.tcl flow/eco_extract.tcl $(SDC),rm -f $(RESULTS)/5_6_clock_vt* $(RESULTS)/5_route.odb,run RUN_SCRIPT=$(abspath flow/clock_vt.tcl) RUN_LOG_NAME_STEM=5_6_clock_vt,$(RESULTS)/5_6_clock_vt.odb)

# Metal fill, the final database, netlist and parasitics, and the GDS, from the routed database
finish: clock-vt
	$(call stage,finish,clock-vt,flow/route.mk,rm -f $(RESULTS)/6_*,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(RESULTS)/6_final.gds)

# Hand-off views: GDS, abstract, a timing view for each corner, netlist, parasitics and constraints
HANDOFF := $(BUILD)/handoff
handoff: finish
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for corner in SS TT FF; do \
		ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(SDC) CORNER=$$corner OUT=$(HANDOFF) \
		LEF=$$([ $$corner = TT ] && echo 1 || echo 0) FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/handoff_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/whitchurch_hdr.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/whitchurch_hdr.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/whitchurch_hdr.spef
	for mode in func shift; do \
		{ echo "# Whitchurch-HDR constraints, $$mode mode (generated by make handoff from $(SDC))"; \
		  echo "# The views are of the routed block, so its clocks are propagated."; \
		  echo "set ::SIGNOFF_MODE $$mode"; echo "set ::clock_tree_built 1"; cat $(SDC); } > $(HANDOFF)/whitchurch_hdr_$$mode.sdc; \
		NETLIST=$(HANDOFF)/whitchurch_hdr.v SPEF=$(HANDOFF)/whitchurch_hdr.spef SDC=$(HANDOFF)/whitchurch_hdr_$$mode.sdc \
		FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/handoff_sdc_check.tcl \
		> $(HANDOFF)/sdc_check_$$mode.log 2>&1; status=$$?; grep -E '^Hand-off|propagated|FAIL' $(HANDOFF)/sdc_check_$$mode.log; \
		grep -q '^Hand-off constraints: pass' $(HANDOFF)/sdc_check_$$mode.log && [ $$status -eq 0 ] || exit 1; \
	done
	ODB=$(RESULTS)/6_final.odb OUT=$(HANDOFF) openroad -exit -no_init -threads $(NUM_CORES) scripts/pin_order_report.tcl \
		> $(HANDOFF)/pin_order.log 2>&1 || { tail -20 $(HANDOFF)/pin_order.log; exit 1; }
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF)/whitchurch_hdr_pin_order.csv > $(HANDOFF)/pin_order_check.log 2>&1; \
		status=$$?; cat $(HANDOFF)/pin_order_check.log; exit $$status
	ls -l $(HANDOFF)

# The hand-off constraints check, which must fail on a file that leaves the clocks ideal
handoff-sdc-selftest:
	{ echo "set ::SIGNOFF_MODE func"; cat $(SDC); } > $(HANDOFF)/selftest_ideal.sdc
	NETLIST=$(HANDOFF)/whitchurch_hdr.v SPEF=$(HANDOFF)/whitchurch_hdr.spef SDC=$(HANDOFF)/selftest_ideal.sdc \
	FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/handoff_sdc_check.tcl \
		> $(HANDOFF)/sdc_check_selftest.log 2>&1; status=$$?; grep -E '^Hand-off|propagated|FAIL' $(HANDOFF)/sdc_check_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^Hand-off constraints: FAIL' $(HANDOFF)/sdc_check_selftest.log; then \
		echo "handoff-sdc-selftest: the check failed on the ideal-clock file, as it must"; \
	else echo "handoff-sdc-selftest: the check did not fail on the ideal-clock file"; exit 1; fi

# Whole sign-off run on the final database, with the project's own checks (2 threads) and the scan shift
# simulation (1 thread) beside it on the other cores. Each part runs to its end even when another fails,
# their logs are printed after the sign-off run, and the target fails if any part did.
SIGNOFF_ARGS ?= --record
signoff: finish
	status=0; mkdir -p build; \
	OWN_CHECKS_THREADS=2 bash scripts/own_checks.sh > build/own_checks.log 2>&1 & own=$$!; \
	bash scripts/scan_shift_sim.sh > build/scan_shift_sim.log 2>&1 & scan=$$!; \
	signoff run signoff/whitchurch_hdr.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/whole || status=1; \
	wait $$own || status=1; cat build/own_checks.log; \
	wait $$scan || status=1; cat build/scan_shift_sim.log; \
	echo "make signoff: status $$status"; exit $$status

# Setup and hold at the slow corner before and after that repair, in func
placed-timing: repair-place
	ODB=$(RESULTS)/3_5_place_dp.odb SDC=$(SDC) REPORT_DIR=$(REPORTS)/placed_timing_dp FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing_dp.log
	ODB=$(RESULTS)/3_6_place_repair_timing.odb SDC=$(SDC) REPORT_DIR=$(REPORTS)/placed_timing FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing.log

placed-odb:
	@echo $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config $(CONFIG) \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb

check-floorplan-selftest:
	openroad -python -exit scripts/check_floorplan.py --config $(CONFIG) \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb --selftest

# The checks after global placement, each seen to fail on a fault put into the placed design
check-place-selftest:
	ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(SDC) OBJECTS_DIR=$(BUILD)/selftest FLOW_HOME=$(FLOW_HOME) SLVT_MAX_PCT=35 \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_place_selftest.tcl

# Layout picture of a database: make picture PICTURE_ODB=... PICTURE=...
PICTURE_ODB ?= $(RESULTS)/3_6_place_repair_timing.odb
PICTURE ?= $(REPORTS)/layout.png
PICTURE_VIEW ?= density
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(PICTURE_ODB) PICTURE=$(abspath $(PICTURE)) PICTURE_VIEW=$(PICTURE_VIEW) \
		openroad -no_init -exit scripts/layout_picture.tcl

# Functional ECOs, each in eco/NAME/: the patched copy, its synthesis and its bench
# The layout fragment of frame_done (eco/frame_done/layout.mk) was written for release 1.1's database
# and is not included.
include $(sort $(wildcard eco/*/eco.mk))

# Continuous integration: every check in turn, with a summary
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
