# celery_hsum implementation

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

PLATFORM_DIR := $(CURDIR)/build/platform/asap7
FLOW_DIR := $(CURDIR)/build/flow
RESULTS := $(FLOW_DIR)/results/asap7/celery_hsum/base
LOGS := $(FLOW_DIR)/logs/asap7/celery_hsum/base
STAMPS := $(FLOW_DIR)/stamps
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(wildcard $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_[RLS]*_1x_220121a.lef \
  $(KIT)/lef/fakeram_256x*.lef $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_[STF][SF]_nldm_2*.lib* $(KIT)/lib/NLDM/fakeram_256x*.lib \
  $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules)
PLATFORM_INPUTS := $(wildcard flow/platform/*) $(KIT_FILES)
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/celery_hsum.func.sdc
FLOORPLAN_HOOKS := flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_HOOKS := flow/pins.tcl flow/spare_cells.tcl flow/place_repair.tcl
CTS_HOOKS := flow/clock_tree.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/useful_skew.tcl
ROUTE_HOOKS := flow/route_layers.tcl
FINAL_HOOKS := flow/final_rc.tcl signoff/celery_hsum.toml signoff/celery_hsum.limits.toml
ECO_RESULTS := $(FLOW_DIR)/results/asap7/celery_hsum/eco
ECO = $(ORFS) FLOW_VARIANT=eco
VIEWS := $(CURDIR)/build/views

.PHONY: platform synth floorplan place cts grt route final eco signoff views ci-flow check-floorplan port-arrivals ci FORCE
FORCE:

# Stamps hold a hash of each stage's inputs and change only when the content does
$(STAMPS)/platform.hash: FORCE
	@scripts/stamp.sh $@ $(PLATFORM_INPUTS)

$(STAMPS)/synth.hash: $(STAMPS)/platform.hash FORCE
	@scripts/stamp.sh $@ $(RTL) flow/config.mk $(STAMPS)/platform.hash

$(STAMPS)/floorplan.hash: $(RESULTS)/1_synth.odb FORCE
	@scripts/stamp.sh $@ $(RESULTS)/1_2_yosys.v $(SDC) flow/config.mk $(FLOORPLAN_HOOKS) $(STAMPS)/platform.hash

$(STAMPS)/global_place.hash: $(RESULTS)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/floorplan.hash flow/pins.tcl flow/scan_stitch.tcl

$(STAMPS)/place.hash: $(RESULTS)/3_3_place_gp.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/global_place.hash $(PLACE_HOOKS)

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.hash $(CTS_HOOKS)

$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/cts.hash $(ROUTE_HOOKS)

$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/grt.hash

$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(STAMPS)/route.hash $(FINAL_HOOKS)

$(STAMPS)/eco.hash: $(RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ $(STAMPS)/final.hash flow/eco.tcl flow/port_buffers.tcl flow/useful_skew.tcl

# Technology set-up
platform: $(PLATFORM_DIR)/GENERATED

# The platform is compared with the kit at once; GENERATED goes if they differ unexpectedly
$(PLATFORM_DIR)/GENERATED: $(STAMPS)/platform.hash
	tclsh flow/platform/setup.tcl $(KIT) $(PLATFORM_DIR)
	tclsh scripts/platform_diff.tcl $(PLATFORM_DIR) $(KIT) || { rm -f $(PLATFORM_DIR)/GENERATED; exit 1; }

.PHONY: platform-diff
platform-diff: $(PLATFORM_DIR)/GENERATED
	tclsh scripts/platform_diff.tcl $(PLATFORM_DIR) $(KIT)

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash $(PLATFORM_DIR)/GENERATED
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, taps, power grid and scan swap
floorplan: $(RESULTS)/2_floorplan.odb

# The scan swap replaces every flop, which drops the exceptions that name them from the
# session's constraints, so later steps read the source SDC again instead of the written one.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	cp $(SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan
	cp $(SDC) $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with pins
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Timing repair and detailed placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call RUN,flow/report_place.tcl,3_6_report_place)

# Clock tree, with setup and hold repair against the built tree
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts
	$(call RUN,flow/report_clock.tcl,4_2_report_cts) REPORT_STAGE=4_cts

# Global route with repair, detailed route and fill
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call RUN,flow/report_clock.tcl,6_3_report_final) REPORT_STAGE=6_final

# Scripted ECO on the routed database, streamed again as its own flow variant
eco: $(ECO_RESULTS)/6_final.gds

# One round of flow/eco.tcl on the extracted database in $(1), as step $(2), logged as $(3)
define eco_round
cp $(1)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
cp $(1)/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
cp $(1)/6_final.spef $(ECO_RESULTS)/6_eco_input.spef
$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_STEP=$(2)
cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
$(ECO) do-6_report
endef

# Clock buffers first, then two repair rounds, each on the previous round's extracted result, and
# a third repair round only if the second one's extraction misses the flow's margins
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.hash
	mkdir -p $(ECO_RESULTS)
	$(call eco_round,$(RESULTS),clock,6_eco)
	$(call eco_round,$(ECO_RESULTS),repair,6_eco_2)
	$(call eco_round,$(ECO_RESULTS),repair,6_eco_3)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_3_check ECO_STEP=check \
	  || { $(MAKE) --no-print-directory eco-round ECO_ROUND_LOG=6_eco_4; }
	$(ECO) do-gds
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=6_3_report_final REPORT_STAGE=6_final

# One more repair round on the timing ECO's last extracted result (called by the recipe above)
.PHONY: eco-round
eco-round:
	$(call eco_round,$(ECO_RESULTS),repair,$(ECO_ROUND_LOG))

# Whole sign-off of the timing ECO's final database, followed by the project's own checks: the
# flow's setup and hold margins on the extracted result, scan shift, four-state reset and metrics
# (SIGNOFF_ARGS=--record writes the configuration's rows of runs/signoff.csv)
CHECKS := signoff eco_margins scan_shift_check reset_xcheck metrics
CHAINS := $(FLOW_DIR)/reports/asap7/celery_hsum/base/3_scan_chains.rpt
RECORD = 2>&1 | tee build/$(1).log; test $${PIPESTATUS[0]} -eq 0 && echo PASS > build/$(1).result || echo FAIL > build/$(1).result

# The command exits 0 on SIGNOFF OPEN too, so its result is the verdict word of its last line
VERDICT = 2>&1 | tee build/$(1).log; verdict=$$(tail -n 1 build/$(1).log | awk '$$1 == "SIGNOFF" {print $$2}'); \
  echo $${verdict:-FAIL} > build/$(1).result

signoff: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/celery_hsum.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) $(call VERDICT,signoff)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_check ECO_STEP=check $(call RECORD,eco_margins)
	scripts/scan_shift_check $(ECO_RESULTS)/6_final.odb $(CHAINS) $(call RECORD,scan_shift_check)
	scripts/reset_xcheck $(RESULTS)/1_2_yosys.v $(call RECORD,reset_xcheck)
	$(MAKE) -k metrics $(call RECORD,metrics)
	@grep -H . $(CHECKS:%=build/%.result)
	@! grep -qvx PASS $(CHECKS:%=build/%.result)

# Own checks of the targets that sign-off does not measure: SLVT share, stage margins and RC
# correlation (the floorplan and scan targets are check-floorplan's)
METRICS_DIR := $(CURDIR)/build/metrics
METRICS_STAGE ?= 6_final
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(METRICS_DIR)

.PHONY: slvt-share stage-margins rc-table rc-correlation rc-decompose metrics
slvt-share: $(RESULTS)/$(METRICS_STAGE).odb
	$(call CHECK,scripts/slvt_share.tcl,slvt_share) METRICS_DB=$(RESULTS)/$(METRICS_STAGE).odb

stage-margins: $(RESULTS)/6_final.odb
	$(call CHECK,scripts/stage_margins.tcl,stage_margins)

rc-table: $(RESULTS)/6_final.odb
	$(call CHECK,scripts/fit_rc.py,fit_rc)

rc-correlation: $(RESULTS)/6_final.odb flow/platform/rc_table.tcl
	$(call CHECK,scripts/rc_correlation.tcl,rc_correlation)

# The parts of each net's wire-delay error, as percentiles (not a pass or fail)
rc-decompose: $(RESULTS)/6_final.odb flow/platform/rc_table.tcl
	$(call CHECK,scripts/rc_decompose.tcl,rc_decompose)

metrics: slvt-share stage-margins rc-correlation check-floorplan

# Hand-off views: GDS, LEF, netlist, SPEF, Liberty and a stand-alone SDC of each mode written
# one corner a session, then read back against the final database (the timing ECO's, unless
# VIEW_VARIANT names another flow variant). The last check runs on a copy
# with one port delay changed and passes only if the port comparison fails there.
VIEW_VARIANT ?= eco
VIEW_RESULTS := $(FLOW_DIR)/results/asap7/celery_hsum/$(VIEW_VARIANT)
VIEW_FLOW = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT)

views: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/celery_hsum.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/celery_hsum.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/celery_hsum.spef
	rm -f $(VIEWS)/celery_hsum.func.sdc $(VIEWS)/celery_hsum.shift.sdc $(VIEWS)/celery_hsum_views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	      RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	  done; \
	done
	status=0; logs=""; \
	for part in lef SS TT FF; do \
	  VIEW_CHECK=$$part VIEW_DIR=$(VIEWS) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
	    RUN_LOG_NAME_STEM=check_views_$$part || status=1; \
	  logs="$$logs check_views_$$part"; \
	done; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    VIEW_CHECK=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
	      RUN_LOG_NAME_STEM=check_views_$${mode}_$$corner || status=1; \
	    logs="$$logs check_views_$${mode}_$$corner"; \
	  done; \
	done; \
	VIEW_CHECK=func VIEW_CORNER=SS VIEW_ALTER='m_axi_rdata[0]' VIEW_DIR=$(VIEWS) $(VIEW_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_func_SS_altered || status=1; \
	for log in $$logs; do \
	  grep -h '^\(PASS\|FAIL\)' $(FLOW_DIR)/logs/asap7/celery_hsum/$(VIEW_VARIANT)/$$log.log; \
	done; \
	grep -h '^\(PASS\|FAIL\) \(altered_copy\|check_views\)' $(FLOW_DIR)/logs/asap7/celery_hsum/$(VIEW_VARIANT)/check_views_func_SS_altered.log || status=1; \
	exit $$status

# Power by group (sign-off's clock, sequential, combinational and macro), by unit and by kind
# (internal, switching, leakage), from the last sign-off run's table of instance power (a report,
# not a check)
POWER_DIR ?= $(CURDIR)/build/signoff/celery_hsum/power
.PHONY: power-breakdown
power-breakdown:
	POWER_DIR=$(POWER_DIR) POWER_DB=$(POWER_DIR)/../layout/final.odb \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl 2>&1 | tee build/power_breakdown.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Placed design against the floorplan targets
CHECK_STAGE ?= 3_place
export CHECK_STAGE
check-floorplan: $(RESULTS)/$(CHECK_STAGE).odb
	$(call RUN,scripts/check_floorplan.tcl,check_floorplan)

# AXI port-register arrivals by leaf and the clock path of the latest (a report, not a check).
# PORT_TRIAL=N adds a trial in memory that puts the late ungated ones on buffers of their own,
# driven from N levels above their leaf.
PORT_STAGE ?= 4_cts
PORT_TRIAL ?= 0
export PORT_STAGE PORT_TRIAL
port-arrivals: $(RESULTS)/$(PORT_STAGE).odb
	$(call RUN,scripts/port_arrivals.tcl,port_arrivals_$(PORT_STAGE))

# Continuous integration: through global placement
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(call RUN,flow/ci_checks.tcl,ci_checks_flow) CHECK_MODE=flow
	$(call RUN,flow/ci_checks.tcl,ci_checks_func) CHECK_MODE=func
	$(call RUN,flow/ci_checks.tcl,ci_checks_shift) CHECK_MODE=shift

# The README's test command: model tests, bench and mutants, the flow through
# global placement with its checks, the early sign-off run and the floorplan and scan targets
ci:
	python3 -m pytest -q tests
	signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants,coverage,faults -j $(NUM_CORES)
	$(MAKE) ci-flow
	signoff run signoff/celery_hsum.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)
	$(MAKE) check-floorplan CHECK_STAGE=3_3_place_gp
