FLOW_DIR := build/flow
LOOKAHEAD_DEPTH ?= 7
FLOW_CPUS ?= 0-$(shell echo $$(( $(NUM_THREADS) - 1 )))
RTL_FILES := $(sort $(wildcard rtl/*.sv))
OPENROAD_SETUP := flow/common.tcl flow/settings.tcl flow/layer_rc.tcl
# antenna rounds of the route stage and of the eco's route step; 0 leaves every antenna net to sign-off
ANTENNA_ROUNDS ?= 3

FLOW_ENV := FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) LOOKAHEAD_DEPTH=$(LOOKAHEAD_DEPTH) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_DIR))/runtime
YOSYS := $(FLOW_ENV) taskset -c $(FLOW_CPUS) yosys -c
OPENROAD := $(FLOW_ENV) taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit
# the detailed route runs on a thread count of its own, pinned as well so that a route repeats exactly;
# it leaves one of the machine's fifteen cores. ROUTE_CPUS (like FLOW_CPUS) only moves the pinning, so that
# two runs in separate folders can route side by side; it is not part of any stamp
ROUTE_THREADS ?= 14
ROUTE_CPUS ?= 0-$(shell echo $$(( $(ROUTE_THREADS) - 1 )))
ROUTE_OPENROAD := $(subst NUM_THREADS=$(NUM_THREADS),NUM_THREADS=$(ROUTE_THREADS),$(FLOW_ENV)) \
  taskset -c $(ROUTE_CPUS) openroad -no_init -no_splash -exit

.PHONY: synth floorplan tap pdn place early check-floorplan check-floorplan-selftest FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
tap: $(FLOW_DIR)/3_tap.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb

# content stamps
# a stamp is rewritten only when the hash of its stage's inputs changes, so a stage reruns on a
# change of content and never on a touched file alone
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@mkdir -p -m 700 $(FLOW_DIR)/runtime
	@echo "$(1): $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/$(1)_runtime.txt
endef

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,LOOKAHEAD_DEPTH=$(LOOKAHEAD_DEPTH))

$(FLOW_DIR)/stamps/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/floorplan.tcl flow/scan.tcl constraints/func.sdc)

$(FLOW_DIR)/stamps/tap: $(FLOW_DIR)/stamps/floorplan FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/tap.tcl)

$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/stamps/tap FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/pdn.tcl)

$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/stamps/pdn FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/place.tcl flow/report.tcl constraints/func.sdc)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth
	$(call run_stage,1_synth,$(YOSYS) flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_tap.odb: $(FLOW_DIR)/stamps/tap $(FLOW_DIR)/2_floorplan.odb
	$(call run_stage,3_tap,$(OPENROAD) flow/tap.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/stamps/pdn $(FLOW_DIR)/3_tap.odb
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/stamps/place $(FLOW_DIR)/4_pdn.odb
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK_DB ?= $(FLOW_DIR)/5_place.odb

check-floorplan:
	$(FLOW_ENV) CHECK_DB=$(FLOORPLAN_CHECK_DB) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# the check must fail on a placed design broken in known ways
check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)/selftest
	$(FLOW_ENV) BAD_DB=$(FLOW_DIR)/selftest/bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl \
	  > $(FLOW_DIR)/selftest/make_bad.log 2>&1 || { tail $(FLOW_DIR)/selftest/make_bad.log; exit 1; }
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/selftest/missing.odb openroad -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(FLOW_DIR)/selftest/missing.log 2>&1; then echo "check passed a missing input"; exit 1; fi
	@grep '^FAIL inputs' $(FLOW_DIR)/selftest/missing.log
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/selftest/bad.odb FLOORPLAN_DB=$(FLOW_DIR)/selftest/bad_floorplan.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
	  > $(FLOW_DIR)/selftest/check.log 2>&1; then echo "check passed a broken design"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(FLOW_DIR)/selftest/check.log
	@for item in $$(grep -E '^# fails: ' tests/cases/floorplan_bad.tcl | sed 's/^# fails: //'); do \
	  grep -q "^FAIL $$item" $(FLOW_DIR)/selftest/check.log || { echo "not failed: $$item"; exit 1; }; done
	@echo "check-floorplan-selftest: every broken item failed"

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb --out build/signoff-early

# stages after placement
# each timing session loads one corner: with both loaded a divided clock's latency mixes them
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95
SLOW := FLOW_CORNER=$(SLOW_CORNER)
FAST := FLOW_CORNER=$(FAST_CORNER)
CLOCK_DB ?= $(FLOW_DIR)/10_final.odb

.PHONY: scan cts grt route eco final clock-report clock-report-selftest scan-sim scan-sim-selftest

scan: $(FLOW_DIR)/6_scan.odb
cts: $(FLOW_DIR)/7_cts.odb
grt: $(FLOW_DIR)/8_grt.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/9_eco.odb
final: $(FLOW_DIR)/10_final.gds

$(FLOW_DIR)/stamps/scan: $(FLOW_DIR)/stamps/place FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/scan_stitch.tcl constraints/func.sdc)

$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/stamps/scan FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/cts.tcl flow/clock_balance.tcl flow/repair.tcl flow/stage_report.tcl constraints/func.sdc)

$(FLOW_DIR)/stamps/grt: $(FLOW_DIR)/stamps/cts FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/route_settings.tcl flow/global_route.tcl flow/clock_balance.tcl flow/stage_report.tcl)

$(FLOW_DIR)/stamps/route_first: $(FLOW_DIR)/stamps/grt FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/detail_route.tcl,ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/stamps/route_first FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/route_settings.tcl flow/route_antenna.tcl flow/reroute.tcl flow/timing_report.tcl \
	  flow/extract.tcl,ROUTE_THREADS=$(ROUTE_THREADS) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS))

$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/stamps/route FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/route_settings.tcl flow/eco_fix.tcl flow/reroute.tcl flow/timing_report.tcl flow/stage_report.tcl \
	  flow/extract.tcl constraints/func.sdc constraints/shift.sdc,ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS))

$(FLOW_DIR)/stamps/final: $(FLOW_DIR)/stamps/eco FORCE
	$(call stamp,$< $(OPENROAD_SETUP) flow/finish.tcl flow/stream_gds.py)

$(FLOW_DIR)/6_scan.odb: $(FLOW_DIR)/stamps/scan $(FLOW_DIR)/5_place.odb
	$(call run_stage,6_scan,$(OPENROAD) flow/scan_stitch.tcl)

# the tree is built in a slow session; hold is repaired in the functional mode at the fast and typical
# corners and in the shift mode at all three, each in a session of its own, then setup and hold at the
# slow corner in the functional mode
HOLD_ROUNDS := func:$(FAST_CORNER) func:tt_025C_1v80 shift:$(FAST_CORNER) shift:tt_025C_1v80 shift:$(SLOW_CORNER)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/stamps/cts $(FLOW_DIR)/6_scan.odb
	$(call run_stage,7_cts,$(SLOW) $(OPENROAD) flow/cts.tcl)
	@cp $(FLOW_DIR)/7_cts_tree.odb $(FLOW_DIR)/7_cts_hold.odb
	@for round in $(HOLD_ROUNDS); do mode=$${round%%:*}; corner=$${round##*:}; \
	  echo "7_cts_hold $$mode $$corner: $(FLOW_DIR)/logs/7_cts_hold_$${mode}_$$corner.log"; \
	  REPAIR_INPUT=$(FLOW_DIR)/7_cts_hold.odb REPAIR_OUTPUT=$(FLOW_DIR)/7_cts_hold.odb REPAIR_MODE=$$mode \
	  REPAIR_CHECKS=hold REPAIR_STAGE=cts_hold_$${mode}_$$corner FLOW_CORNER=$$corner $(OPENROAD) flow/repair.tcl \
	    > $(FLOW_DIR)/logs/7_cts_hold_$${mode}_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_cts_hold_$${mode}_$$corner.log; exit 1; }; done
	$(call run_stage,7_cts_setup,REPAIR_INPUT=$(FLOW_DIR)/7_cts_hold.odb REPAIR_OUTPUT=$(FLOW_DIR)/7_cts.odb \
	  REPAIR_CHECKS="setup hold" REPAIR_STAGE=cts $(SLOW) $(OPENROAD) flow/repair.tcl)
	$(call run_stage,7_cts_report,REPORT_DB=$(FLOW_DIR)/7_cts.odb REPORT_STAGE=cts $(FAST) $(OPENROAD) flow/timing_report.tcl)

# the global route in two steps, each a session of its own: the route step routes and repairs at ss;
# the final step repairs the antennas on its guides and reports. Hold steps at the other corners and
# in the shift mode between them, each routing every net again, left setup at ss far worse (route-06)
$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/stamps/grt $(FLOW_DIR)/7_cts.odb
	$(call run_stage,8_grt_route,GRT_STEP=route GRT_OUTPUT=$(FLOW_DIR)/8_grt_route.odb $(SLOW) $(OPENROAD) flow/global_route.tcl)
	$(call run_stage,8_grt,GRT_STEP=final GRT_INPUT=$(FLOW_DIR)/8_grt_route.odb $(SLOW) $(OPENROAD) flow/global_route.tcl)

# the detailed route in two steps, each a session of its own: the first route of the whole design, then
# the antenna rounds, which route again only the nets that took a diode
$(FLOW_DIR)/9_route_first.odb: $(FLOW_DIR)/stamps/route_first $(FLOW_DIR)/8_grt.odb
	$(call run_stage,9_route_first,$(SLOW) $(ROUTE_OPENROAD) flow/detail_route.tcl)

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/stamps/route $(FLOW_DIR)/9_route_first.odb
	$(call run_stage,9_route,$(SLOW) $(ROUTE_OPENROAD) flow/route_antenna.tcl)
	$(call run_stage,9_route_slow,REPORT_DB=$@ REPORT_STAGE=route $(SLOW) $(OPENROAD) flow/timing_report.tcl)
	$(call run_stage,9_route_fast,REPORT_DB=$@ REPORT_STAGE=route $(FAST) $(OPENROAD) flow/timing_report.tcl)

# targeted eco on the routed database, in the chain to the layout since route-12 (on route-11 W it ended
# with 0 router markers and 0 antenna nets, and took the hold misses at ff away); each step is a session of one
# corner and mode against that corner's routed extraction: slew and capacitance at ss by repeaters only,
# setup at ss by sizing and pin swaps, hold at ff and tt in both modes and in the shift mode at ss, then one reroute of the nets that changed with the route stage's antenna
# rounds, and the reports. The clock gates stay where they are (a moved gate's nets carried most of
# eco-02's markers). The typical extraction comes from a routed report of its own
TYPICAL_CORNER := tt_025C_1v80
TYPICAL := FLOW_CORNER=$(TYPICAL_CORNER)
# the shift mode at ss last: route-14 B0 missed there by -0.045 ns at eight APB read data endpoints,
# which the tree stage's shift round at ss had met before the route
ECO_HOLD_ROUNDS := func:$(FAST_CORNER) shift:$(FAST_CORNER) func:$(TYPICAL_CORNER) shift:$(TYPICAL_CORNER) shift:$(SLOW_CORNER)
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/stamps/eco $(FLOW_DIR)/9_route.odb
	$(call run_stage,9_route_typical,REPORT_DB=$(FLOW_DIR)/9_route.odb REPORT_STAGE=route $(TYPICAL) $(OPENROAD) flow/timing_report.tcl)
	$(call run_stage,9_eco_slew,ECO_STEP=slew $(SLOW) $(OPENROAD) flow/eco_fix.tcl)
	$(call run_stage,9_eco_setup,ECO_STEP=setup $(SLOW) $(OPENROAD) flow/eco_fix.tcl)
	@for round in $(ECO_HOLD_ROUNDS); do mode=$${round%%:*}; corner=$${round##*:}; \
	  echo "9_eco_hold $$mode $$corner: $(FLOW_DIR)/logs/9_eco_hold_$${mode}_$$corner.log"; \
	  ECO_STEP=hold ECO_MODE=$$mode FLOW_CORNER=$$corner $(OPENROAD) flow/eco_fix.tcl \
	    > $(FLOW_DIR)/logs/9_eco_hold_$${mode}_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_eco_hold_$${mode}_$$corner.log; exit 1; }; done
	$(call run_stage,9_eco_route,ECO_STEP=route $(SLOW) $(OPENROAD) flow/eco_fix.tcl)
	$(call run_stage,9_eco_slow,REPORT_DB=$@ REPORT_STAGE=eco $(SLOW) $(OPENROAD) flow/timing_report.tcl)
	$(call run_stage,9_eco_fast,REPORT_DB=$@ REPORT_STAGE=eco $(FAST) $(OPENROAD) flow/timing_report.tcl)
	$(call run_stage,9_eco_typical,ECO_STEP=check $(TYPICAL) $(OPENROAD) flow/eco_fix.tcl)

# the former eco, outside the chain: the clock leaf balance, then a repair of the whole design at the
# slow corner, against the slow extraction that the routed report wrote in its own session
.PHONY: eco-broad
ECO_SPEF := ECO_SPEF=$(FLOW_DIR)/reports/route_$(SLOW_CORNER).spef
eco-broad: $(FLOW_DIR)/9_route.odb
	$(call run_stage,9_eco_balance,ECO_STEP=balance $(SLOW) $(ECO_SPEF) $(OPENROAD) flow/eco.tcl)
	$(call run_stage,9_eco_broad,ECO_STEP=repair $(SLOW) $(ECO_SPEF) $(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/10_final.gds: $(FLOW_DIR)/stamps/final $(FLOW_DIR)/9_eco.odb
	$(call run_stage,10_final,$(SLOW) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl)

# per-layer wire values correlated with sign-off's slow-corner extraction of the final layout; the
# output is committed with its generator, and every stage that estimates wires reads it
.PHONY: layer-rc
layer-rc:
	python3 flow/correlate_rc.py --def $(FLOW_DIR)/10_final.def --spef build/signoff/msch/parasitics/ss_100C_1v60.spef \
	  --run $(RC_RUN) --out flow/layer_rc.tcl
RC_RUN ?= signoff-01

# layout picture of the final database, for runs/
.PHONY: picture
picture: $(FLOW_DIR)/10_final.gds
	$(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail $(FLOW_DIR)/logs/picture.log; exit 1; }

# clock targets at both corners in both modes, on the final database unless CLOCK_DB names another
clock-report:
	@failed=0; for mode in func shift; do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode FLOW_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl \
	    > $(FLOW_DIR)/logs/clock_$${mode}_$$corner.log 2>&1 || { failed=1; tail -3 $(FLOW_DIR)/logs/clock_$${mode}_$$corner.log; }; \
	  grep -E '^(PASS|FAIL) ' $(FLOW_DIR)/logs/clock_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done; exit $$failed

# the report must fail on a copy of the tree in which one clock gate's registers are clocked late
clock-report-selftest:
	@mkdir -p $(FLOW_DIR)/selftest
	$(SLOW) CLOCK_DB=$(CLOCK_DB) BAD_DB=$(FLOW_DIR)/selftest/clock_late.odb $(OPENROAD) tests/cases/clock_late.tcl \
	  > $(FLOW_DIR)/selftest/clock_late.log 2>&1 || { tail $(FLOW_DIR)/selftest/clock_late.log; exit 1; }
	@if CLOCK_DB=$(FLOW_DIR)/selftest/clock_late.odb CLOCK_MODE=func $(SLOW) $(OPENROAD) flow/clock_report.tcl \
	  > $(FLOW_DIR)/selftest/clock_report.log 2>&1; then echo "clock report passed a late clock"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(FLOW_DIR)/selftest/clock_report.log
	@grep -q '^FAIL skew/clk_core' $(FLOW_DIR)/selftest/clock_report.log || { echo "late clock not seen in clk_core skew"; exit 1; }
	@if CLOCK_DB=$(FLOW_DIR)/selftest/missing.odb CLOCK_MODE=func $(SLOW) $(OPENROAD) flow/clock_report.tcl \
	  > $(FLOW_DIR)/selftest/clock_missing.log 2>&1; then echo "clock report passed a missing database"; exit 1; fi
	@echo "clock-report-selftest: the late clock and the missing database failed"

# scan shift simulation of the final netlist, with cell models made from the typical Liberty view and
# the project's own model of the clock gate, which that view's models leave out
SCAN_NETLIST ?= $(FLOW_DIR)/10_final.v
SCAN_DB ?= $(FLOW_DIR)/10_final.odb
SCAN_DIR := $(FLOW_DIR)/scan
SCAN_LENGTHS = $$(awk '/^[0-7] /{printf "+length%s=%s ", $$1, $$2}' $(FLOW_DIR)/reports/scan_chains.txt)

$(SCAN_DIR)/cells.v:
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $@"

define scan_sim
	iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s scan_shift_tb tests/scan/scan_shift_tb.sv tests/scan/sky130_fd_sc_hd__sdlclkp.v \
	  $(SCAN_DIR)/cells.v tb/models/*.v $(1) > $(SCAN_DIR)/$(2).log 2>&1 || { tail $(SCAN_DIR)/$(2).log; exit 1; }
	vvp -n $(SCAN_DIR)/$(2).vvp $(SCAN_LENGTHS) >> $(SCAN_DIR)/$(2).log 2>&1; echo "exit $$?" >> $(SCAN_DIR)/$(2).log
endef

scan-sim: $(SCAN_DIR)/cells.v
	$(call scan_sim,$(SCAN_NETLIST),shift)
	@grep -E '^(SCAN SHIFT|chain )' $(SCAN_DIR)/shift.log | head -25
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log && grep -q '^exit 0' $(SCAN_DIR)/shift.log

# the simulation must fail on a copy of the netlist with one chain cut
scan-sim-selftest: $(SCAN_DIR)/cells.v
	$(SLOW) SCAN_DB=$(SCAN_DB) BAD_NETLIST=$(SCAN_DIR)/broken.v $(OPENROAD) tests/cases/scan_broken_chain.tcl \
	  > $(SCAN_DIR)/broken_netlist.log 2>&1 || { tail $(SCAN_DIR)/broken_netlist.log; exit 1; }
	$(call scan_sim,$(SCAN_DIR)/broken.v,broken)
	@grep -E '^SCAN SHIFT' $(SCAN_DIR)/broken.log
	@if grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/broken.log; then echo "scan simulation passed a cut chain"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/broken.log
	@echo "scan-sim-selftest: the cut chain failed"

# hand-off views
# each corner's extraction, functional constraints and port report in a session of its own, then its
# timing view in another, since that reads only the clocks on ports; then the shift constraints, the
# abstract and its check, and the pin order and arcs tables for the integration documents
VIEW_CORNERS := $(SLOW_CORNER) tt_025C_1v80 $(FAST_CORNER)
VIEW_RUN ?= the build in $(FLOW_DIR)
VIEW_TABLES = python3 flow/pin_order.py --pins $(FLOW_DIR)/views/msch_pins.txt --run "$(VIEW_RUN)" --out $(1) && \
  python3 flow/liberty_arcs.py --views $(FLOW_DIR)/views --corners $(VIEW_CORNERS) --sdc constraints/func.sdc \
    --run "$(VIEW_RUN)" --out $(1)/liberty_arcs.rst

define view_corner
	$(call run_stage,views_$(1),VIEW_MODE=func VIEW_CORNERS="$(VIEW_CORNERS)" FLOW_CORNER=$(1) $(OPENROAD) flow/views.tcl)
	$(call run_stage,timing_model_$(1),FLOW_CORNER=$(1) $(OPENROAD) flow/timing_model.tcl)

endef

.PHONY: views check-abstract check-abstract-selftest view-docs
views: $(FLOW_DIR)/10_final.gds
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(corner)))
	$(call run_stage,views_shift,VIEW_MODE=shift VIEW_CORNERS="$(VIEW_CORNERS)" $(SLOW) $(OPENROAD) flow/views.tcl)
	$(call run_stage,abstract,$(OPENROAD) flow/abstract.tcl)
	@$(MAKE) --no-print-directory check-abstract
	@$(call VIEW_TABLES,$(FLOW_DIR)/views)
	@cp $(FLOW_DIR)/10_final.gds $(FLOW_DIR)/views/msch.gds
	@cp $(FLOW_DIR)/10_final.v $(FLOW_DIR)/views/msch.v
	@for view in msch.gds msch.v msch.lef msch_func.sdc msch_shift.sdc msch_pins.txt pin_order_north.rst \
	  pin_order_south.rst liberty_arcs.rst $(foreach corner,$(VIEW_CORNERS),msch_$(corner).lib msch_$(corner).spef); do \
	  test -s $(FLOW_DIR)/views/$$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	@ls -l $(FLOW_DIR)/views

# the abstract against the database it was written from
ABSTRACT_DB ?= $(FLOW_DIR)/10_final.odb
ABSTRACT_LEF ?= $(FLOW_DIR)/views/msch.lef

check-abstract:
	@mkdir -p $(FLOW_DIR)/logs
	@CHECK_DB=$(ABSTRACT_DB) CHECK_LEF=$(ABSTRACT_LEF) $(OPENROAD) flow/check_abstract.tcl > $(FLOW_DIR)/logs/check_abstract.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^check-abstract' $(FLOW_DIR)/logs/check_abstract.log; exit $$status

# the check must fail on a copy of the abstract broken in known ways, and on a missing one
check-abstract-selftest:
	@mkdir -p $(FLOW_DIR)/selftest
	python3 tests/cases/abstract_bad.py $(ABSTRACT_LEF) $(FLOW_DIR)/selftest/bad.lef
	@if CHECK_DB=$(ABSTRACT_DB) CHECK_LEF=$(FLOW_DIR)/selftest/missing.lef $(OPENROAD) flow/check_abstract.tcl \
	  > $(FLOW_DIR)/selftest/abstract_missing.log 2>&1; then echo "check passed a missing abstract"; exit 1; fi
	@grep '^FAIL inputs' $(FLOW_DIR)/selftest/abstract_missing.log
	@if CHECK_DB=$(ABSTRACT_DB) CHECK_LEF=$(FLOW_DIR)/selftest/bad.lef $(OPENROAD) flow/check_abstract.tcl \
	  > $(FLOW_DIR)/selftest/abstract.log 2>&1; then echo "check passed a broken abstract"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(FLOW_DIR)/selftest/abstract.log
	@for item in $$(grep -E '^# fails: ' tests/cases/abstract_bad.py | sed 's/^# fails: //'); do \
	  grep -q "^FAIL $$item:" $(FLOW_DIR)/selftest/abstract.log || { echo "not failed: $$item"; exit 1; }; done
	@echo "check-abstract-selftest: every broken item failed"

# generated copies of the pin order and the arcs table for doc/, from the views of the run that
# VIEW_RUN names
view-docs:
	@$(call VIEW_TABLES,doc)
