FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES = 8

# DFFHQx4 has no scan equivalent, and SLVT is kept for the clock tree, which
# places its cells itself. The platform overwrites DONT_USE_CELLS, so the
# whole list is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# the constraints source their parts relative to the repository root, so
# OpenROAD-flow-scripts runs from here
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The flow copies its SDC at synthesis and tracks only the top file, so a
# change to any constraint file drops the recorded clock period, which
# restarts the flow from synthesis.
FLOW_CONSTRAINTS = $(FLOW_WORK)/constraints.stamp

$(FLOW_CONSTRAINTS): $(wildcard constraints/*.sdc)
	mkdir -p $(FLOW_WORK)
	rm -f $(FLOW_WORK)/results/asap7/bms/base/clock_period.txt
	touch $@

.PHONY: synth floorplan place cts route final flow handoff flow-ci

synth: $(FLOW_CONSTRAINTS)
	$(ORFS) synth

floorplan: $(FLOW_CONSTRAINTS)
	$(ORFS) floorplan

place: $(FLOW_CONSTRAINTS)
	$(ORFS) place

cts: $(FLOW_CONSTRAINTS)
	$(ORFS) cts

route: $(FLOW_CONSTRAINTS)
	$(ORFS) route

# fill, extraction, the final report and the GDS
final: $(FLOW_CONSTRAINTS)
	$(ORFS) finish

flow: final

# Hand-off views of both revisions, one folder each. handoff-views writes them
# from the databases already built, and so does each revision's own target.
# Each Liberty view is written in a session with its own corner alone, since
# with both loaded the fast view takes the slow clock-to-output times.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_REVISIONS = base eco
HANDOFF_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# the ECO keeps the chains of the base, so both are held to its stitch list
HANDOFF_STITCHED = $(FLOW_WORK)/reports/asap7/bms/base/scan_chains.txt

HANDOFF_ORFS_base = $(ORFS)
HANDOFF_ODB_base = $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF_base = $(FLOW_RESULTS)/6_final.spef
HANDOFF_GDS_base = $(FLOW_RESULTS)/6_final.gds
HANDOFF_PERIOD_base = 1000.0
HANDOFF_FUNC_SDC_base = constraints/bms_func.sdc

# the ECO is timed as its own recipe times it, at 961.5 ps with its uncertainty
HANDOFF_ORFS_eco = $(ORFS) FLOW_VARIANT=eco
HANDOFF_ODB_eco = $(CURDIR)/$(ECO_OUT)/6_final.odb
HANDOFF_SPEF_eco = $(CURDIR)/$(ECO_OUT)/6_final.spef
HANDOFF_GDS_eco = $(CURDIR)/$(ECO_OUT)/6_final.gds
HANDOFF_PERIOD_eco = 961.5
HANDOFF_FUNC_SDC_eco = constraints/bms_func.sdc eco/clk_l2_uncertainty.sdc

.PHONY: handoff-views $(HANDOFF_REVISIONS:%=handoff-views-%)
.PHONY: handoff-check $(HANDOFF_REVISIONS:%=handoff-check-%) handoff-check-fault handoff-check-arcs-fault

handoff: final
	$(MAKE) eco
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_REVISIONS:%=handoff-views-%)

$(HANDOFF_REVISIONS:%=handoff-views-%): handoff-views-%:
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_abstract \
		HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_DIR=$(HANDOFF)/$*
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_mode.tcl RUN_LOG_NAME_STEM=views_func \
		HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_SPEF=$(HANDOFF_SPEF_$*) HANDOFF_DIR=$(HANDOFF)/$* \
		CLK_L2_PERIOD=$(HANDOFF_PERIOD_$*) VIEW_MODE=func VIEW_SDC="$(HANDOFF_FUNC_SDC_$*)"
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_mode.tcl RUN_LOG_NAME_STEM=views_shift \
		HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_SPEF=$(HANDOFF_SPEF_$*) HANDOFF_DIR=$(HANDOFF)/$* \
		CLK_L2_PERIOD=$(HANDOFF_PERIOD_$*) VIEW_MODE=shift VIEW_SDC=constraints/bms_shift.sdc
	for corner in slow fast; do \
		$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_corner.tcl RUN_LOG_NAME_STEM=views_$$corner \
			HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_DIR=$(HANDOFF)/$* CORNERS=$$corner \
			CLK_L2_PERIOD=$(HANDOFF_PERIOD_$*) VIEW_SDC="$(HANDOFF_FUNC_SDC_$*)" || exit 1; \
	done
	python3 scripts/scan_description.py $(HANDOFF)/$*/bms.v --stitched $(HANDOFF_STITCHED) \
		--liberty-dir $(HANDOFF_LIBERTY) --output $(HANDOFF)/$*/bms_scan.txt
	cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*/bms.gds

# Each view read back in a fresh session: the abstract and the timing models
# as a macro in an empty top, the netlist with its parasitics and each mode's
# constraints, the scan description against the netlist, every port group of
# the models beside the routed block's derated timing and the layout against
# the abstract.
HANDOFF_CHECK = $(CURDIR)/build/checks/handoff

handoff-check: $(HANDOFF_REVISIONS:%=handoff-check-%)

$(HANDOFF_REVISIONS:%=handoff-check-%): handoff-check-%:
	mkdir -p $(HANDOFF_CHECK)/$*
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_macro.tcl RUN_LOG_NAME_STEM=handoff_macro \
		HANDOFF_DIR=$(HANDOFF)/$* CHECK_DIR=$(HANDOFF_CHECK)/$* CLK_L2_PERIOD=$(HANDOFF_PERIOD_$*)
	for mode in func shift; do \
		$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist_$$mode \
			HANDOFF_DIR=$(HANDOFF)/$* VIEW_MODE=$$mode || exit 1; \
	done
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_model_ports.tcl RUN_LOG_NAME_STEM=handoff_model_ports \
		HANDOFF_DIR=$(HANDOFF)/$* CHECK_DIR=$(HANDOFF_CHECK)/$*
	$(HANDOFF_ORFS_$*) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_arcs.tcl RUN_LOG_NAME_STEM=handoff_arcs \
		HANDOFF_ODB=$(HANDOFF_ODB_$*) HANDOFF_DIR=$(HANDOFF)/$* CHECK_DIR=$(HANDOFF_CHECK)/$*
	klayout -b -r scripts/handoff_gds.py -rd handoff=$(HANDOFF)/$*

# the read-back must fail on an abstract cut short
handoff-check-fault:
	rm -rf $(HANDOFF_CHECK)/fault
	mkdir -p $(HANDOFF_CHECK)/fault/views
	cp $(HANDOFF)/base/bms_slow.lib $(HANDOFF)/base/bms_fast.lib $(HANDOFF_CHECK)/fault/views/
	head -c 100000 $(HANDOFF)/base/bms.lef > $(HANDOFF_CHECK)/fault/views/bms.lef
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_macro.tcl RUN_LOG_NAME_STEM=handoff_macro_fault \
		HANDOFF_DIR=$(HANDOFF_CHECK)/fault/views CHECK_DIR=$(HANDOFF_CHECK)/fault CLK_L2_PERIOD=$(HANDOFF_PERIOD_base) \
		> $(HANDOFF_CHECK)/fault/check.log 2>&1; then \
		echo "handoff_macro passed a truncated abstract"; exit 1; fi
	grep -E '^\[ERROR ODB-0292\] LEF data from .*/bms.lef is discarded' $(HANDOFF_CHECK)/fault/check.log

# The arc check must fail on a slow model written as write_timing_model leaves
# it, without the block's derates. The other views are the base's own.
ARCS_FAULT = $(HANDOFF_CHECK)/arcs_fault
handoff-check-arcs-fault:
	rm -rf $(ARCS_FAULT)
	mkdir -p $(ARCS_FAULT)/views
	cp $(addprefix $(HANDOFF)/base/,bms.lef bms_func.sdc bms_fast.lib bms_fast_min.lib bms_fast.spef) $(ARCS_FAULT)/views/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_corner.tcl RUN_LOG_NAME_STEM=views_slow_fault \
		HANDOFF_ODB=$(HANDOFF_ODB_base) HANDOFF_DIR=$(ARCS_FAULT)/views CORNERS=slow \
		CLK_L2_PERIOD=$(HANDOFF_PERIOD_base) VIEW_SDC="$(HANDOFF_FUNC_SDC_base)" VIEW_DERATE=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_model_ports.tcl RUN_LOG_NAME_STEM=handoff_model_ports_fault \
		HANDOFF_DIR=$(ARCS_FAULT)/views CHECK_DIR=$(ARCS_FAULT)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_arcs.tcl RUN_LOG_NAME_STEM=handoff_arcs_fault \
		HANDOFF_ODB=$(HANDOFF_ODB_base) HANDOFF_DIR=$(ARCS_FAULT)/views CHECK_DIR=$(ARCS_FAULT) \
		> $(ARCS_FAULT)/check.log 2>&1; then \
		echo "handoff_arcs passed a model without derates"; exit 1; fi
	grep -E '^ARC differs by more than 5.0 ps: slow ev setup ' $(ARCS_FAULT)/check.log

# through global placement, then the placed database is held to its constraints
flow-ci: $(FLOW_CONSTRAINTS)
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# sign-off and the project's own checks
SIGNOFF_CONFIG = signoff/bms.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?= --release

include scripts/checks.mk

.PHONY: ci bench early check-floorplan check-floorplan-fault check-scan-shift signoff pin-table hold-cells picture

# The goals are left to the whole run, because the die-area goal needs the
# routed layout, which CI does not build.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

check-floorplan:
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk \
		SCAN_CHAINS=$(FLOW_WORK)/reports/asap7/bms/base/scan_chains.txt \
		openroad -exit -no_init -no_splash -threads $(FLOW_CORES) scripts/check_floorplan.tcl

check-scan-shift:
	python3 scripts/scan_shift_check.py $(FLOW_RESULTS)/6_final.v \
		$(FLOW_WORK)/reports/asap7/bms/base/scan_chains.txt --build build/checks/scan_shift

ci: bench flow-ci early check-floorplan check-floorplan-fault

# the floorplan check must fail on a macro that faces the wrong way
check-floorplan-fault:
	mkdir -p build/checks/floorplan_fault
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb OUTPUT=build/checks/floorplan_fault/turned.odb \
		openroad -exit -no_init -no_splash scripts/turn_macro.tcl
	if ODB=build/checks/floorplan_fault/turned.odb FLOW_CONFIG=flow/config.mk \
		SCAN_CHAINS=$(FLOW_WORK)/reports/asap7/bms/base/scan_chains.txt \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/checks/floorplan_fault/check.log 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; fi
	grep -E '^FAIL .* is placed R0, MX expected' build/checks/floorplan_fault/check.log

# the pin table of the integration notes, from the routed base
pin-table:
	ODB=$(FLOW_RESULTS)/6_final.odb OUTPUT=doc/pin_table.rst \
		openroad -exit -no_init -no_splash scripts/pin_table.tcl

# Hold cells of the base by the class of endpoint that they serve, with the
# slack that each had with its cells taken out, once after the tree and once
# routed. An analysis, not a check: it runs on the databases already built.
HOLD_CELLS = $(CURDIR)/build/hold_cells
hold-cells:
	mkdir -p $(HOLD_CELLS)
	for stage in 4_cts 6_final; do \
		$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/hold_cell_classes.tcl RUN_LOG_NAME_STEM=hold_cells_$$stage \
			HOLD_ODB=$(FLOW_RESULTS)/$$stage.odb HOLD_MODE=flow HOLD_TABLE=$(HOLD_CELLS)/$$stage.tsv \
			SCAN_CHAINS=$(HANDOFF_STITCHED) || exit 1; \
	done
	python3 scripts/hold_cell_table.py $(HOLD_CELLS)/6_final.tsv $(HOLD_CELLS)/4_cts.tsv > $(HOLD_CELLS)/table.rst

# Functional setup on the legal placement, ideal clocks, at the slow corner:
# within 5% of the period before the tree is built. The fault run asks for
# an 800 ps clock, which the placement cannot meet.
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLACED_TIMING = $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/check_placed_timing.tcl PLACED_ODB=$(PLACED_ODB)
.PHONY: check-placed-timing check-placed-timing-fault
check-placed-timing:
	$(PLACED_TIMING) PLACED_PERIOD=1000 RUN_LOG_NAME_STEM=check_placed_timing

check-placed-timing-fault:
	if $(PLACED_TIMING) PLACED_PERIOD=800 RUN_LOG_NAME_STEM=check_placed_timing_fault; then \
		echo "check_placed_timing passed an 800 ps clock"; exit 1; fi
	grep -q '^FAIL setup slack' $(FLOW_WORK)/logs/asap7/bms/base/check_placed_timing_fault.log

# the README's picture, from the latest database given
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
picture:
	mkdir -p build/checks
	ODB=$(PICTURE_ODB) BOXES=build/checks/layout_boxes.txt \
		openroad -exit -no_init -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/checks/layout_boxes.txt runs/layout.png

# Every stage from a clean checkout to both revisions and their hand-off
# views, then sign-off of both revisions and the project's own checks. Each
# step runs even when an earlier check fails, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) final
	status=0; \
	$(MAKE) eco || status=1; \
	$(MAKE) -k handoff-views || status=1; \
	$(MAKE) -k handoff-check handoff-check-fault handoff-check-arcs-fault || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/base || status=1; \
	$(MAKE) ir-case-base || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) check-scan-shift check-placed-timing || status=1; \
	$(MAKE) checks-fault check-floorplan-fault check-scan-shift-fault check-placed-timing-fault || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Timing ECO to the 1.04 GHz revision on a copy of the routed base. Its
# repairs may use SLVT cells, within the specification's cap.
ECO_OUT = build/eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/bms/eco
ECO_CORES ?= $(FLOW_CORES)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) \
	DONT_USE_CELLS="$(filter-out *_ASAP7_75t_SL,$(FLOW_DONT_USE))"
ECO_TIMING = ECO_ODB=$(CURDIR)/$(ECO_OUT)/6_final.odb ECO_SPEF=$(CURDIR)/$(ECO_OUT)/6_final.spef \
	ECO_REPORT=$(CURDIR)/$(ECO_OUT)/eco_report.txt $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/mode_timing.tcl

.PHONY: eco eco-signoff signoff-record

# The ECO routes again only the nets that it changed and their neighbours'.
# Should the detailed router still stop, the ECO runs once more and routes
# every signal net outside the clock tree again on its guides. Its session
# loads both corners and has read setup up to 0.7 ps kinder than sign-off,
# so it repairs setup to 1 ps over the 5 ps aim.
ECO_RUN = ECO_BASE_ODB=$(CURDIR)/$(ECO_OUT)/work/base.odb ECO_BASE_SPEF=$(CURDIR)/$(ECO_OUT)/work/base.spef \
	ECO_WORK=$(CURDIR)/$(ECO_OUT)/work \
	ECO_REPORT=$(CURDIR)/$(ECO_OUT)/eco_report.txt \
	ECO_TOUCHED_PCT=3 ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=5 \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco.tcl

eco: $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_OUT) $(ECO_RESULTS)
	mkdir -p $(ECO_OUT)/work $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_OUT)/work/base.odb
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_OUT)/work/base.spef
	$(ECO_RUN) ECO_REROUTE=changed RUN_LOG_NAME_STEM=6_0_timing_eco || \
		$(ECO_RUN) ECO_REROUTE=all RUN_LOG_NAME_STEM=6_0_timing_eco_reroute
	$(ECO_ORFS) do-6_report do-gds
	cp $(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef def) $(ECO_OUT)/
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_OUT)/6_final.sdc
	printf '\nfinal database, one mode and corner a session\n' >> $(ECO_OUT)/eco_report.txt
	ECO_MODE=func ECO_SDC="constraints/bms_func.sdc eco/clk_l2_uncertainty.sdc" $(ECO_TIMING) RUN_LOG_NAME_STEM=6_9_timing_func
	ECO_MODE=shift ECO_SDC=constraints/bms_shift.sdc $(ECO_TIMING) RUN_LOG_NAME_STEM=6_9_timing_shift
	cat $(ECO_OUT)/eco_report.txt

# Renews runs/signoff.csv from the databases of a release run, outside CI.
# A release run compares the record and cannot write it.
signoff-record:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/base-record
	signoff run $(SIGNOFF_CONFIG) -D variant=eco --record --out $(SIGNOFF_OUT)/eco-record

eco-signoff:
	ODB=$(CURDIR)/$(ECO_OUT)/6_final.odb START_ODB=$(FLOW_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) ir-case-eco || status=1; \
	exit $$status

# The specification's IR case: every macro brought to 3 mW on top of the
# workload at the slow corner, judged by sign-off's power and ir checks and
# the goal on the block's share of the drop. The added macro power would count
# against the workload's power goal, so that goal is left to the main run, and
# the checks that give the other goals' figures run here too.
IR_CASE_CHECKS_base = bench,placement,power,ir,goals
IR_CASE_CHECKS_eco = bench,placement,frozen,power,ir,goals
.PHONY: ir-case-base ir-case-eco
ir-case-base ir-case-eco: ir-case-%:
	signoff run $(SIGNOFF_CONFIG) -D variant=$* -D load=ir -D suffix=-ir --only $(IR_CASE_CHECKS_$*) --out $(SIGNOFF_OUT)/$*-ir

# the shift check must fail on a chain with one link broken
check-scan-shift-fault:
	if python3 scripts/scan_shift_check.py $(FLOW_RESULTS)/6_final.v \
		$(FLOW_WORK)/reports/asap7/bms/base/scan_chains.txt --build build/checks/scan_shift_fault \
		--break-link 7:250 > build/checks/scan_shift_fault.log 2>&1; then \
		echo "scan_shift_check passed a broken chain"; exit 1; fi
	grep -E '^FAIL chain 7 ' build/checks/scan_shift_fault.log

# Per-layer wire resistance and capacitance of the routed base, fitted to
# its extraction over every routed net. The fast corner's figures in
# flow/scripts/layer_rc.tcl come from this fit (runs/estimate-compare.rst).
LAYER_FIT = $(CURDIR)/build/checks/layer_fit
.PHONY: layer-fit
layer-fit:
	mkdir -p $(LAYER_FIT)
	$(ORFS) NUM_CORES=2 CORNERS=fast run RUN_SCRIPT=$(CURDIR)/scripts/wire_layers.tcl RUN_LOG_NAME_STEM=layer_fit \
		RC_ODB=$(FLOW_RESULTS)/6_final.odb RC_ROUTE=detailed_route RC_OUT=$(LAYER_FIT)/routed
	$(PYTHON_EXE) scripts/layer_fit.py $(FLOW_RESULTS)/6_final.spef $(LAYER_FIT)/routed.csv $(LAYER_FIT)/routed.clock
