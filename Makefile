# Whitchurch-HDR build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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
	flow/macro_place.tcl flow/pdn.tcl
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

.PHONY: synth floorplan place detail-place repair-place placed-timing placed-odb check-floorplan check-floorplan-selftest \
	check-place-selftest picture ci clean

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
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(PICTURE_ODB) PICTURE=$(abspath $(PICTURE)) \
		openroad -no_init -exit scripts/layout_picture.tcl

# Continuous integration: every check in turn, with a summary
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
