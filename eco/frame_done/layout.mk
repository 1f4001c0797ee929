# frame_done ECO layout

# The patched block's folders, beside its synthesis
FRAME_DONE_BUILD ?= build/eco/frame_done
FRAME_DONE_FLOW = $(FRAME_DONE_BUILD)/flow
FRAME_DONE_RESULTS = $(FRAME_DONE_FLOW)/results/asap7/whitchurch_hdr/base
FRAME_DONE_LOGS = $(FRAME_DONE_FLOW)/logs/asap7/whitchurch_hdr/base
FRAME_DONE_REPORTS = $(FRAME_DONE_FLOW)/reports/asap7/whitchurch_hdr/base/frame_done
FRAME_DONE_STAMPS = $(FRAME_DONE_FLOW)/stamps

# What the ECO starts from: the release's final database and both synthesised netlists
FRAME_DONE_START_ODB ?= $(RESULTS)/6_final.odb
FRAME_DONE_START_SDC ?= $(RESULTS)/6_final.sdc
FRAME_DONE_START_DEF ?= $(RESULTS)/6_final.def
FRAME_DONE_START_SPEF ?= $(RESULTS)/6_final.spef
FRAME_DONE_FROZEN_NETLIST ?= $(RESULTS)/1_2_yosys.v
FRAME_DONE_NETLIST ?= $(FRAME_DONE_RESULTS)/1_2_yosys.v
FRAME_DONE_REGISTERS ?= $(FRAME_DONE_BUILD)/changed_registers.txt
# A copy of a release build, whose frozen stages must not run again, is taken with FRAME_DONE_START_DEPS empty
FRAME_DONE_START_DEPS ?= finish frame-done-synth

# Threads: the router repeats exactly only at one count, so its count is fixed apart from the others
FRAME_DONE_THREADS ?= 3
FRAME_DONE_ROUTE_THREADS ?= $(NUM_CORES)
FRAME_DONE_ROUTE_ATTEMPTS ?= 4
FRAME_DONE_CLOCK_SLEW_PS ?= 60
FRAME_DONE_HOLD_MARGIN_PS ?= 12

FRAME_DONE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(FRAME_DONE_FLOW)) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(FRAME_DONE_THREADS) $(ORFS_ARGS)
FRAME_DONE_ENV = FRAME_DONE_REPORTS=$(abspath $(FRAME_DONE_REPORTS)) FRAME_DONE_LOGS=$(abspath $(FRAME_DONE_LOGS)) \
	FRAME_DONE_RESULTS=$(abspath $(FRAME_DONE_RESULTS)) FRAME_DONE_THREADS=$(FRAME_DONE_THREADS) \
	FRAME_DONE_ROUTE_THREADS=$(FRAME_DONE_ROUTE_THREADS) FRAME_DONE_ROUTE_ATTEMPTS=$(FRAME_DONE_ROUTE_ATTEMPTS) \
	FRAME_DONE_CLOCK_SLEW_PS=$(FRAME_DONE_CLOCK_SLEW_PS) FRAME_DONE_HOLD_MARGIN_PS=$(FRAME_DONE_HOLD_MARGIN_PS) \
	FRAME_DONE_START_ODB=$(abspath $(FRAME_DONE_START_ODB)) FRAME_DONE_START_DEF=$(abspath $(FRAME_DONE_START_DEF)) \
	FRAME_DONE_START_SPEF=$(abspath $(FRAME_DONE_START_SPEF)) FRAME_DONE_REGISTERS=$(abspath $(FRAME_DONE_REGISTERS)) \
	FRAME_DONE_FROZEN_NETLIST=$(abspath $(FRAME_DONE_FROZEN_NETLIST)) FRAME_DONE_NETLIST=$(abspath $(FRAME_DONE_NETLIST)) \
	FRAME_DONE_SDC=$(abspath $(SDC)) FLOW_HOME=$(FLOW_HOME)

# One OpenROAD session of the flow's run target, timed: $(1) log name, $(2) script
frame_done_run = mkdir -p $(FRAME_DONE_LOGS) $(FRAME_DONE_REPORTS) && $(FRAME_DONE_ENV) \
	/usr/bin/time -v -o $(FRAME_DONE_LOGS)/$(1).time \
	$(FRAME_DONE_ORFS) run RUN_SCRIPT=$(abspath eco/frame_done/$(2)) RUN_LOG_NAME_STEM=$(1)

# Run an ECO step when the hash of its inputs and of the step before it differs from its stamp
# $(1) step, $(2) step before, $(3) inputs, $(4) command, $(5) result
define frame_done_step
	@mkdir -p $(FRAME_DONE_STAMPS)
	@for input in $(3); do [ -f $$input ] || { echo "$(1): input $$input not found"; exit 1; }; done
	@hash=$$( { cat $(FRAME_DONE_STAMPS)/$(2).sha256 2>/dev/null; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FRAME_DONE_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(5) kept"; \
	else \
		echo "$(1): running"; \
		rm -f $(FRAME_DONE_STAMPS)/$(1).sha256 $(5) && \
		$(4) && [ -f $(5) ] && \
		echo $$hash > $(FRAME_DONE_STAMPS)/$(1).sha256; \
	fi
endef

FRAME_DONE_PROCS = eco/frame_done/procs.tcl

.PHONY: frame-done-layout frame-done-patch frame-done-place frame-done-clock frame-done-scan frame-done-grt \
	frame-done-hold frame-done-route frame-done-finish frame-done-report

# New and changed registers' cones copied from the patched netlist, dead gates removed
frame-done-patch: $(FRAME_DONE_START_DEPS)
	$(call frame_done_step,frame-done-patch,,$(FRAME_DONE_START_ODB) $(FRAME_DONE_FROZEN_NETLIST) \
		$(FRAME_DONE_NETLIST) $(FRAME_DONE_REGISTERS) eco/frame_done/patch.tcl eco/frame_done/cones.py \
		$(FRAME_DONE_PROCS),$(call frame_done_run,eco_1_patch,patch.tcl),$(FRAME_DONE_RESULTS)/eco_1_patch.odb)

# New cells legalised into free sites beside their logic, every other cell locked
frame-done-place: frame-done-patch
	$(call frame_done_step,frame-done-place,frame-done-patch,eco/frame_done/place.tcl $(FRAME_DONE_PROCS),$(call \
		frame_done_run,eco_2_place,place.tcl),$(FRAME_DONE_RESULTS)/eco_2_place.odb)

# New registers on the nearest leaf net of their own clock
frame-done-clock: frame-done-place
	$(call frame_done_step,frame-done-clock,frame-done-place,eco/frame_done/clock.tcl $(FRAME_DONE_PROCS) $(SDC),$(call \
		frame_done_run,eco_3_clock,clock.tcl),$(FRAME_DONE_RESULTS)/eco_3_clock.odb)

# New registers into the scan chains, so that every chain has the same length again
frame-done-scan: frame-done-clock
	$(call frame_done_step,frame-done-scan,frame-done-clock,eco/frame_done/scan.tcl $(FRAME_DONE_PROCS),$(call \
		frame_done_run,eco_4_scan,scan.tcl),$(FRAME_DONE_RESULTS)/eco_4_scan.odb)

# Wires of changed and disturbed nets removed, and their guides from an incremental global route
frame-done-grt: frame-done-scan
	$(call frame_done_step,frame-done-grt,frame-done-scan,eco/frame_done/global_route.tcl flow/eco_disturbed.tcl \
		$(FRAME_DONE_PROCS) $(SDC),$(call frame_done_run,eco_5_grt,global_route.tcl),$(FRAME_DONE_RESULTS)/eco_5_grt.odb)

# Buffers ahead of the changed paths' register inputs that miss hold on the global route
frame-done-hold: frame-done-grt
	$(call frame_done_step,frame-done-hold,frame-done-grt,eco/frame_done/hold.tcl flow/eco_disturbed.tcl \
		$(FRAME_DONE_PROCS) $(SDC),$(call frame_done_run,eco_6_hold,hold.tcl),$(FRAME_DONE_RESULTS)/eco_6_hold.odb)

# Incremental detailed route, with the nets that stop it on DRT-1231 removed between attempts
frame-done-route: frame-done-hold
	$(call frame_done_step,frame-done-route,frame-done-hold,eco/frame_done/route.tcl eco/frame_done/route.sh \
		$(FRAME_DONE_PROCS),$(FRAME_DONE_ENV) FRAME_DONE_ORFS_RUN="$(FRAME_DONE_ORFS) run" \
		bash eco/frame_done/route.sh,$(FRAME_DONE_RESULTS)/eco_7_route.odb)

# The flow's own finishing steps on the ECO's routed database: final database, netlist, parasitics, GDS
frame-done-finish: frame-done-route
	$(call frame_done_step,frame-done-finish,frame-done-route,flow/route.mk $(FRAME_DONE_START_SDC),rm -f \
		$(FRAME_DONE_RESULTS)/6_* && cp $(FRAME_DONE_RESULTS)/eco_7_route.odb $(FRAME_DONE_RESULTS)/5_route.odb && \
		cp $(FRAME_DONE_START_SDC) $(FRAME_DONE_RESULTS)/5_route.sdc && /usr/bin/time -v -o \
		$(FRAME_DONE_LOGS)/eco_8_finish.time $(FRAME_DONE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
		do-6_report do-gds,$(FRAME_DONE_RESULTS)/6_final.gds)

# Frozen figures, step times and timing on the extracted final database
frame-done-report: frame-done-finish
	$(call frame_done_step,frame-done-report,frame-done-finish,eco/frame_done/report.sh eco/frame_done/timing.tcl \
		eco/frame_done/figures.py $(FRAME_DONE_PROCS) $(FRAME_DONE_START_DEF) $(FRAME_DONE_START_SPEF) \
		scripts/scan_shift_sim.sh $(SDC),$(FRAME_DONE_ENV) \
		bash eco/frame_done/report.sh,$(FRAME_DONE_REPORTS)/summary.txt)

frame-done-layout: frame-done-report
	@cat $(FRAME_DONE_REPORTS)/summary.txt
