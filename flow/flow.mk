# flow targets, included by the top Makefile; runs land in build/flow
ORFS := flow/orfs.sh
FLOW_VARIANT ?= base
export FLOW_VARIANT
LANE_RESULTS := build/flow/results/asap7/dve_lane/$(FLOW_VARIANT)
# the routed lane after its hold ECO, and after the threshold swaps that
# follow it, which the top and sign-off take
LANE_HOLD_VARIANT := $(FLOW_VARIANT)_hold
LANE_HOLD := build/flow/results/asap7/dve_lane/$(LANE_HOLD_VARIANT)
LANE_ECO_VARIANT := $(FLOW_VARIANT)_eco
LANE_FINAL := build/flow/results/asap7/dve_lane/$(LANE_ECO_VARIANT)
TOP_RESULTS := build/flow/results/asap7/dve/$(FLOW_VARIANT)
# the routed top after its ECO, as for the lane
TOP_ECO_VARIANT := $(FLOW_VARIANT)_eco
TOP_FINAL := build/flow/results/asap7/dve/$(TOP_ECO_VARIANT)
OPENROAD_CHECK := openroad -exit -no_init -threads $(NUM_CORES)

# the lane's database that early and the checks judge: placed, or globally placed in CI
LANE_STAGE ?= 3_place
LANE_DB := $(LANE_RESULTS)/$(LANE_STAGE).odb

platform:
	flow/setup_platform.sh

lane-synth: platform
	$(ORFS) dve_lane synth

lane-floorplan: lane-synth
	$(ORFS) dve_lane floorplan

lane-global-place: lane-floorplan
	$(ORFS) dve_lane $(CURDIR)/$(LANE_RESULTS)/3_3_place_gp.odb

lane-place: lane-floorplan
	$(ORFS) dve_lane place

lane-db: $(if $(filter 3_place,$(LANE_STAGE)),lane-place,lane-global-place)

# the routed lane, its GDS and the views for the top, one corner a session,
# or the fast view gets the slow clock-to-output
lane-final: lane-place
	$(ORFS) dve_lane finish
	mkdir -p $(LANE_HOLD) $(LANE_FINAL)
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_HOLD)/
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_FINAL)/
	$(ORFS) dve_lane run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold DVE_ECO_VARIANT=$(LANE_HOLD_VARIANT)
	cp $(LANE_HOLD)/6_1_fill.sdc $(LANE_HOLD)/6_final.sdc
	FLOW_VARIANT=$(LANE_HOLD_VARIANT) $(ORFS) dve_lane do-6_report
	FLOW_VARIANT=$(LANE_HOLD_VARIANT) $(ORFS) dve_lane run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt DVE_ECO_VARIANT=$(LANE_ECO_VARIANT)
	cp $(LANE_FINAL)/6_1_fill.sdc $(LANE_FINAL)/6_final.sdc
	FLOW_VARIANT=$(LANE_ECO_VARIANT) $(ORFS) dve_lane do-6_report do-gds

LANE_VIEW_STAGE ?= 6_final
lane-views: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-final,lane-place)
	for corner in slow typ fast; do \
	    FLOW_VARIANT=$(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_ECO_VARIANT),$(FLOW_VARIANT)) \
	    $(ORFS) dve_lane run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner \
	        DVE_VIEW_STAGE=$(LANE_VIEW_STAGE) || exit 1; \
	done

# The top's netlist needs only a timing view of the lane as a black box, and
# the lane's floorplan gives one; the placed views serve the top's layout.
LANE_NETLIST_VIEWS := $(LANE_RESULTS)/floorplan_views
lane-netlist-view: lane-floorplan
	for corner in slow typ fast; do \
	    $(ORFS) dve_lane run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_floorplan_$$corner \
	        DVE_VIEW_STAGE=2_floorplan DVE_VIEW_DIR=$(CURDIR)/$(LANE_NETLIST_VIEWS) || exit 1; \
	done

top-netlist: lane-netlist-view
	$(ORFS) dve $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v DVE_LANE_VIEWS=$(CURDIR)/$(LANE_NETLIST_VIEWS)

top-synth: lane-views
	$(ORFS) dve synth

top-place: top-synth
	$(ORFS) dve place

# The top's hold is repaired on its global route (flow/grt_hold.tcl), whose
# database the _eco variant routes in detail and finishes: a hold ECO after
# the detailed route routes every net again (top_s17h).
TOP_STAGE_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc \
    3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc clock_period.txt mem.json
top-final: top-synth
	$(ORFS) dve $(CURDIR)/$(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(TOP_FINAL)
	cd $(TOP_RESULTS) && cp $(TOP_STAGE_FILES) $(CURDIR)/$(TOP_FINAL)/
	$(ORFS) dve run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=grt_hold DVE_ECO_VARIANT=$(TOP_ECO_VARIANT)
	FLOW_VARIANT=$(TOP_ECO_VARIANT) $(ORFS) dve do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	    DVE_LANE_VIEWS=$(CURDIR)/$(LANE_FINAL)

# hand-off views of each level: GDS, LEF, Liberty (one session a corner),
# netlist, SPEF and SDC of the routed layout, gathered in build/handoff
top-views: top-final
	for corner in slow typ fast; do \
	    FLOW_VARIANT=$(TOP_ECO_VARIANT) $(ORFS) dve run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner \
	        DVE_VIEW_STAGE=6_final DVE_LANE_VIEWS=$(CURDIR)/$(LANE_FINAL) || exit 1; \
	done

HANDOFF := build/handoff
handoff: lane-views top-views
	scripts/handoff.sh dve_lane $(LANE_FINAL) $(HANDOFF)/dve_lane
	scripts/handoff.sh dve $(TOP_FINAL) $(HANDOFF)/dve

# the lane's clock tree and global route
lane-cts: lane-place
	$(ORFS) dve_lane cts

lane-grt: lane-cts
	$(ORFS) dve_lane $(CURDIR)/$(LANE_RESULTS)/5_1_grt.odb

early: early-lane early-top

early-lane: lane-db
	$(SIGNOFF) run signoff/dve_lane.toml --early $(LANE_DB) -j $(NUM_CORES)

# the lanes' floorplan views give the netlist's paths through the lanes
early-top: top-netlist
	$(SIGNOFF) run signoff/dve.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_NETLIST_VIEWS) -j $(NUM_CORES)

check-floorplan: lane-db
	$(OPENROAD_CHECK) -db $(LANE_DB) scripts/floorplan_check.tcl

check-floorplan-top: top-place
	$(OPENROAD_CHECK) -db $(TOP_RESULTS)/3_place.odb scripts/floorplan_check.tcl

check-slvt: lane-place
	$(OPENROAD_CHECK) -db $(LANE_RESULTS)/3_place.odb scripts/slvt_share.tcl

check-slvt-top: top-place
	$(OPENROAD_CHECK) -db $(TOP_RESULTS)/3_place.odb scripts/slvt_share.tcl

check-utilization: lane-place
	$(OPENROAD_CHECK) -db $(LANE_RESULTS)/3_place.odb scripts/lane_utilization.tcl

# scan shift through every chain, in simulation of the placed netlist
check-scan: lane-place
	$(PYTHON) scripts/scan_shift.py $(LANE_RESULTS)/3_place.odb --work build/scan_shift/lane --threads $(NUM_CORES)

check-scan-top: top-place
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/3_place.odb --lane $(LANE_RESULTS)/3_place.odb \
	    --work build/scan_shift/top --threads $(NUM_CORES)

# the proof behind the functional mode's false paths on the scan connections
# (the top's SDC), on each level's database; the test alters it and must fail
check-scan-paths: lane-place
	$(OPENROAD_CHECK) -db $(LANE_RESULTS)/3_place.odb scripts/scan_paths.tcl

check-scan-paths-top: top-place
	$(OPENROAD_CHECK) -db $(TOP_RESULTS)/3_place.odb scripts/scan_paths.tcl

test-scan-paths: lane-place
	tests/scan/scan_paths_bad.sh $(LANE_RESULTS)/3_place.odb $(NUM_CORES)

# CI takes the lane only through global placement, and runs the flow beside
# the test on threads of its own (FLOW_THREADS, from .ci/run)
FLOW_THREADS ?= 2
ci-flow:
	$(MAKE) THREADS=$(FLOW_THREADS) LANE_STAGE=3_3_place_gp early check-floorplan

# both levels from a clean checkout to GDS, every sign-off check, and the
# project's own checks on the routed databases
signoff: lane-final top-final
	status=0; \
	$(SIGNOFF) run signoff/dve_lane.toml -D variant=$(LANE_ECO_VARIANT) -j $(NUM_CORES) --out build/signoff/dve_lane-$(LANE_ECO_VARIANT) || status=1; \
	$(SIGNOFF) run signoff/dve.toml -D variant=$(TOP_ECO_VARIANT) -D lane_views=$(LANE_FINAL) -j $(NUM_CORES) --out build/signoff/dve-$(TOP_ECO_VARIANT) || status=1; \
	for db in $(LANE_FINAL)/6_final.odb $(TOP_FINAL)/6_final.odb; do \
	    $(OPENROAD_CHECK) -db $$db scripts/floorplan_check.tcl || status=1; \
	    $(OPENROAD_CHECK) -db $$db scripts/slvt_share.tcl || status=1; \
	    $(OPENROAD_CHECK) -db $$db scripts/scan_paths.tcl || status=1; \
	done; \
	$(OPENROAD_CHECK) -db $(LANE_FINAL)/6_final.odb scripts/lane_utilization.tcl || status=1; \
	$(PYTHON) scripts/scan_shift.py $(LANE_FINAL)/6_final.odb --work build/scan_shift/lane --threads $(NUM_CORES) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(TOP_FINAL)/6_final.odb --lane $(LANE_FINAL)/6_final.odb \
	    --work build/scan_shift/top --threads $(NUM_CORES) || status=1; \
	$(PYTHON) scripts/xcheck.py --work build/xcheck || status=1; \
	$(PYTHON) scripts/module_equiv.py $(LANE_RESULTS)/1_2_yosys.v --work build/module_equiv --threads $(NUM_CORES) || status=1; \
	$(MAKE) check-flat-sta || status=1; \
	$(MAKE) check-crossing || status=1; \
	exit $$status

# the lane's own checks on its routed database after the ECO, alone
check-lane-final:
	test -f $(LANE_FINAL)/6_final.odb
	status=0; \
	for script in floorplan_check slvt_share scan_paths lane_utilization; do \
	    $(OPENROAD_CHECK) -db $(LANE_FINAL)/6_final.odb scripts/$$script.tcl || status=1; \
	done; \
	$(PYTHON) scripts/scan_shift.py $(LANE_FINAL)/6_final.odb --work build/scan_shift/lane_final --threads $(NUM_CORES) || status=1; \
	exit $$status

.PHONY: check-lane-final lane-final top-final top-views handoff lane-floorplan lane-global-place lane-db lane-netlist-view top-netlist lane-cts lane-grt early-lane early-top ci-flow \
        check-floorplan-top check-slvt-top check-utilization check-scan check-scan-top \
        check-scan-paths check-scan-paths-top test-scan-paths

# flat timing of the block: each level's extracted layout from its sign-off
# run where one is there, else the flow's final netlist and parasitics
FLAT_LANE_VARIANT ?= $(LANE_ECO_VARIANT)
FLAT_TOP_VARIANT ?= $(TOP_ECO_VARIANT)
FLAT_LANE_RESULTS := build/flow/results/asap7/dve_lane/$(FLAT_LANE_VARIANT)
FLAT_TOP_RESULTS := build/flow/results/asap7/dve/$(FLAT_TOP_VARIANT)
LANE_SIGNOFF := build/signoff/dve_lane-$(FLAT_LANE_VARIANT)
TOP_SIGNOFF := build/signoff/dve-$(FLAT_TOP_VARIANT)
FLAT_LANE_NETLIST ?= $(if $(wildcard $(LANE_SIGNOFF)/layout/final.v),$(LANE_SIGNOFF)/layout/final.v,$(FLAT_LANE_RESULTS)/6_final.v)
FLAT_LANE_SPEF ?= $(if $(wildcard $(LANE_SIGNOFF)/layout/final.v),$(LANE_SIGNOFF)/parasitics/{signoff_corner}.spef,$(FLAT_LANE_RESULTS)/6_final.spef)
FLAT_TOP_NETLIST ?= $(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),$(TOP_SIGNOFF)/layout/final.v,$(FLAT_TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF ?= $(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),$(TOP_SIGNOFF)/parasitics/{signoff_corner}.spef,$(FLAT_TOP_RESULTS)/6_final.spef)
FLAT_STA_JOBS ?= 2
FLAT_STA_ALLOWANCE ?= 0
FLAT_STA_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
    --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef '$(FLAT_LANE_SPEF)' --allowance $(FLAT_STA_ALLOWANCE)

check-flat-sta:
	$(PYTHON) scripts/flat_sta.py $(FLAT_STA_INPUTS) --jobs $(FLAT_STA_JOBS) --work build/flat_sta \
	    --run "lane $(FLAT_LANE_VARIANT), top $(FLAT_TOP_VARIANT)"

# make signoff fails with the flat timing check alone
test-signoff-recipe:
	tests/flat_sta/signoff_recipe.sh

# the check stops on a cut SPEF, an unknown cell, an unconstrained register
# input that no lock-up latch drives, and a missing file
test-flat-sta:
	tests/flat_sta/bad_inputs.sh $(FLAT_TOP_NETLIST) '$(FLAT_TOP_SPEF)' $(FLAT_LANE_NETLIST) '$(FLAT_LANE_SPEF)' $(FLAT_STA_ALLOWANCE)

# substitution table of the lane's planned arrays, from the routed lane by default
SUBSTITUTION_STAGE ?= 6_final
SUBSTITUTION_DB ?= $(LANE_FINAL)/$(SUBSTITUTION_STAGE).odb
SUBSTITUTION_SPEF ?= $(wildcard $(LANE_FINAL)/$(SUBSTITUTION_STAGE).spef)
substitution:
	SUBSTITUTION_DB=$(SUBSTITUTION_DB) SUBSTITUTION_SPEF=$(SUBSTITUTION_SPEF) SUBSTITUTION_TABLE=build/substitution/table.rst \
	    $(OPENROAD_CHECK) scripts/substitution.tcl

# the lane's modules against its synthesized netlist, in place of sign-off's
# rtl check, which pairs the registers of widened arrays by name
check-module-equiv: lane-synth
	$(PYTHON) scripts/module_equiv.py $(LANE_RESULTS)/1_2_yosys.v --work build/module_equiv --threads $(NUM_CORES)

# the same with the RTL's inverters made buffers, which must fail
test-module-equiv: lane-synth
	! $(PYTHON) scripts/module_equiv.py $(LANE_RESULTS)/1_2_yosys.v --work build/module_equiv_fault --threads $(NUM_CORES) --fault not

.PHONY: check-flat-sta test-flat-sta test-signoff-recipe substitution check-module-equiv test-module-equiv
