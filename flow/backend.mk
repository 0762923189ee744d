# SCAN STITCHING, CLOCK TREE, ROUTING AND FINISH
# Each stage reads the previous checkpoint in $(FLOW_BUILD) and writes its own.
STAGE_TCL = $(FLOW_TCL) flow/stage_report.tcl $(FUNC_SDC)
VIEWS = $(FLOW_BUILD)/views
CHECKS = $(FLOW_BUILD)/checks
CORNERS = SS TT FF
MODES = func shift

.PHONY: scan cts grt route finish views eco backend-checks scan-sim reset-xcheck vt-share rf-paths hold-buffers test-backend-checks \
  check-views view-arcs test-check-views test-eco-route-check test-eco-setup-slew

scan: $(FLOW_BUILD)/3_scan.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_layout.png $(FLOW_BUILD)/6_final_spares.png
eco: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_route.odb $(FLOW_BUILD)/5_eco_hold.odb $(FLOW_BUILD)/5_eco_setup.odb
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_place.odb flow/scan_stitch.tcl $(FLOW_TCL) $(FUNC_SDC)
	$(OPENROAD) -log $(FLOW_BUILD)/3_scan.log flow/scan_stitch.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_scan.odb flow/cts.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/grt.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log flow/grt.tcl

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_route.log flow/route.tcl

# ECO
# Vt swaps on the routed database for the last setup, hold and slew misses, with no cell or wire
# moved
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_route.odb flow/eco.tcl flow/vt_swap.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco.log flow/eco.tcl

# Buffers and sizing with an incremental route for the slew, setup and hold misses that the swaps
# leave. When the repair changes no cell it writes the database unchanged.
# ECO_ROUTE chooses how the changed nets are routed. incremental (the default, release 1.2's
# method): the router's incremental mode on the whole database (flow/eco_route.tcl). held: the
# changed nets are routed against every other net held as fixed shapes, in rounds judged by the
# router's markers and its checker over the new wires' regions, at most four, and the stage stops
# if markers remain (flow/eco_route_repair.tcl, flow/eco_route_rounds.sh). It is not used for a
# release: in run 019 the router did not hold the new wires to corner-to-corner spacing against the
# held wires (sign-off's routing check found 71 markers, its DRC 21), and in trial 020, with the
# held nets' patches kept and the check added, the markers on the changed nets grew from round to
# round (71, 69, 120, 149) and the stage stopped (runs/020). ECO_NEAR (um, 0 by default) keeps the
# nets near the changed nets' guides as regular nets with their wires, which the router checks
# and may reroute (flow/eco_hold.py); in trial 023 (0.5 um, 15,509 such nets) the router's first
# iteration took 13.5 min and 30 GB and left 3,585 markers, and the trial was stopped (runs/023).
ECO_ROUTE ?= incremental
ifeq ($(ECO_ROUTE),held)
ECO_ROUTE_SCRIPTS = flow/eco_route_repair.tcl flow/eco_route_rounds.sh flow/eco_hold.py flow/eco_detail_route.tcl \
  flow/eco_splice.py flow/eco_route_check.tcl flow/eco_route_report.tcl
ECO_ROUTE_TESTS = test-eco-route-check
$(FLOW_BUILD)/5_eco_route.odb: $(FLOW_BUILD)/5_eco.odb $(ECO_ROUTE_SCRIPTS) $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco_route.log flow/eco_route_repair.tcl
	sh flow/eco_route_rounds.sh > $(FLOW_BUILD)/5_eco_route_rounds.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/5_eco_route_rounds.log; exit $$status
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco_route_report.log flow/eco_route_report.tcl
else ifeq ($(ECO_ROUTE),incremental)
ECO_ROUTE_TESTS =
$(FLOW_BUILD)/5_eco_route.odb: $(FLOW_BUILD)/5_eco.odb flow/eco_route.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco_route.log flow/eco_route.tcl
else
$(error ECO_ROUTE is incremental or held, not $(ECO_ROUTE))
endif

# A second round of the routed ECO on its own result, with its extracted parasitics, for the
# endpoints whose hold the first round's estimate overstated (flow/eco_hold_round.tcl).
$(FLOW_BUILD)/5_eco_hold.odb: $(FLOW_BUILD)/5_eco_route.odb flow/eco_hold_round.tcl flow/eco_route.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco_hold.log flow/eco_hold_round.tcl

# Vt swaps on the second round's result, with its extracted parasitics, for paths under 8 ps of
# setup at SS, since the routed ECO's router rewires nets that it did not mark (flow/eco_setup.tcl).
# No cell or wire moves. The stage stops on a slew miss.
$(FLOW_BUILD)/5_eco_setup.odb: $(FLOW_BUILD)/5_eco_hold.odb flow/eco_setup.tcl flow/vt_swap.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/5_eco_setup.log flow/eco_setup.tcl

# test-eco-setup-slew shows that the last ECO stage stops on a slew miss: on the second round's
# result with the driver of the net of most loads swapped to the weakest cell of its kind, it must
# fail with pins over the slew limit.
test-eco-setup-slew: $(FLOW_BUILD)/5_eco_hold.odb
	rm -rf $(FLOW_BUILD)/slew_fault
	mkdir -p $(FLOW_BUILD)/slew_fault
	ECO_SOURCE=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD)/slew_fault $(OPENROAD) tests/faults/weak_driver.tcl > $(FLOW_BUILD)/slew_fault/plant.log
	grep "^weak_driver:" $(FLOW_BUILD)/slew_fault/plant.log
	! FLOW_BUILD=$(FLOW_BUILD)/slew_fault $(OPENROAD) flow/eco_setup.tcl > $(FLOW_BUILD)/slew_fault/eco_setup.log 2>&1
	grep "eco_setup: [0-9]* pins over the slew limit" $(FLOW_BUILD)/slew_fault/eco_setup.log
	test ! -e $(FLOW_BUILD)/slew_fault/5_eco_setup.odb

# test-eco-route-check (ECO_ROUTE = held) shows that the held-net rounds' check acts on a router
# marker on the ECO's nets: with a short planted between a routed net and another, it must ask for
# another round.
test-eco-route-check: $(FLOW_BUILD)/5_eco_route.odb
	rm -rf $(FLOW_BUILD)/eco_fault
	mkdir -p $(FLOW_BUILD)/eco_fault
	ECO_SOURCE=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD)/eco_fault $(OPENROAD) tests/faults/eco_route_short.tcl > $(FLOW_BUILD)/eco_fault/plant.log
	ECO_ROUND=1 FLOW_BUILD=$(FLOW_BUILD)/eco_fault $(OPENROAD) flow/eco_route_check.tcl > $(FLOW_BUILD)/eco_fault/check.log
	grep "^eco_route_check:" $(FLOW_BUILD)/eco_fault/check.log
	grep -qx again $(FLOW_BUILD)/eco_fault/5_eco_route_status.txt
	test "$$(cat $(FLOW_BUILD)/eco_fault/5_eco_route_nets_2.txt | wc -l)" -eq 2

# finish.tcl writes the final database, DEF and netlist, then streams the GDS
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/5_eco_setup.odb flow/finish.tcl flow/stream_gds.py $(FLOW_TCL)
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.gds

# The picture of the routed block needs the GUI, which renders off screen here.
$(FLOW_BUILD)/6_final_layout.png: $(FLOW_BUILD)/6_final.gds flow/images_route.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $(FLOW_BUILD)/6_images.log flow/images_route.tcl

$(FLOW_BUILD)/6_final_spares.png: $(FLOW_BUILD)/6_final_layout.png

# HAND-OFF VIEWS
# One session for the abstract, netlist and SPEF, one for each corner's timing model and one for
# each mode's SDC.
$(VIEWS)/$(DESIGN).lef: $(FLOW_BUILD)/6_final.gds flow/views.tcl $(FLOW_TCL)
	VIEW=abstract $(OPENROAD) -log $(FLOW_BUILD)/views_abstract.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(FLOW_BUILD)/6_final.gds flow/views.tcl $(FLOW_TCL) $(FUNC_SDC)
	VIEW=$* $(OPENROAD) -log $(FLOW_BUILD)/views_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(FLOW_BUILD)/6_final.gds flow/views.tcl $(FLOW_TCL) constraints/$(DESIGN)_%.sdc
	VIEW=$* $(OPENROAD) -log $(FLOW_BUILD)/views_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds: $(VIEWS)/$(DESIGN).lef

# PROJECT CHECKS ON THE ROUTED DESIGN
backend-checks: scan-sim reset-xcheck vt-share rf-paths

scan-sim: $(FLOW_BUILD)/6_final.v
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/6_final.v --chains $(FLOW_BUILD)/3_scan_chains.rpt \
	  --work $(CHECKS)/scan_sim

reset-xcheck: $(FLOW_BUILD)/6_final.v
	python3 scripts/reset_xcheck.py --netlist $(FLOW_BUILD)/6_final.v --work $(CHECKS)/reset_xcheck

vt-share: $(FLOW_BUILD)/6_final.v
	python3 scripts/vt_share.py $(FLOW_BUILD)/6_final.v

rf-paths: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef
	mkdir -p $(CHECKS)
	python3 scripts/rf_paths.py --netlist $(VIEWS)/$(DESIGN).v --spef $(VIEWS)/$(DESIGN).spef \
	  --synth $(FLOW_BUILD)/1_synth.v --report $(CHECKS)/rf_paths.csv

# Hold buffers by what they drive, for the SRAM input hold budget
hold-buffers: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(CHECKS)
	HOLD_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) -log $(CHECKS)/hold_buffers.log scripts/hold_buffers.tcl

# Each check must fail on a netlist with a known fault, and on a file that is not there.
BAD = $(CHECKS)/bad
test-backend-checks: $(FLOW_BUILD)/6_final.v $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef
	mkdir -p $(BAD)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(FLOW_BUILD)/6_final.v > $(BAD)/broken_chain.v
	! python3 scripts/scan_shift_sim.py --netlist $(BAD)/broken_chain.v --chains $(FLOW_BUILD)/3_scan_chains.rpt \
	  --work $(BAD)/scan_sim
	sed "s/(core_rst_n)/(1'bx)/g" $(FLOW_BUILD)/6_final.v > $(BAD)/no_core_reset.v
	! python3 scripts/reset_xcheck.py --netlist $(BAD)/no_core_reset.v --work $(BAD)/reset_xcheck
	sed -E "s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /" $(FLOW_BUILD)/6_final.v > $(BAD)/all_slvt.v
	! python3 scripts/vt_share.py $(BAD)/all_slvt.v
	sed "s/u_xform\.u_rf\./u_xform.u_regs./g" $(VIEWS)/$(DESIGN).v > $(BAD)/no_register_file.v
	! python3 scripts/rf_paths.py --netlist $(BAD)/no_register_file.v --spef $(VIEWS)/$(DESIGN).spef \
	  --synth $(FLOW_BUILD)/1_synth.v --report $(BAD)/rf_paths.csv
	! python3 scripts/vt_share.py $(BAD)/missing.v
	! python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/6_final.v --chains $(BAD)/missing.rpt --work $(BAD)/missing
	@echo "test-backend-checks: every check failed on its bad input"

# READ-BACK OF THE HAND-OFF VIEWS
# A fresh OpenROAD session reads every view as an integrator would, and KLayout reads the GDS. The
# target has no prerequisites on purpose, so that a missing view fails the check instead of being
# rebuilt.
CHECK_VIEWS ?= $(VIEWS)
SRAMS = fakeram_256x128,fakeram_256x64
check-views:
	mkdir -p $(CHECKS)
	status=0; \
	CHECK_VIEWS=$(CHECK_VIEWS) $(OPENROAD) -log $(CHECKS)/check_views.log scripts/check_views.tcl || status=1; \
	klayout -b -r scripts/check_gds_view.py -rd gds=$(CHECK_VIEWS)/$(DESIGN).gds -rd lef=$(CHECK_VIEWS)/$(DESIGN).lef \
	  -rd design=$(DESIGN) -rd macros=$(SRAMS) || status=1; \
	for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory view-arcs CORNER=$$corner ARC_MODEL=$(CHECK_VIEWS)/$(DESIGN)_$$corner.lib || status=1; \
	done; \
	exit $$status

# Each model's arcs against the routed block timed with its extracted parasitics at that corner.
# The reference is timed afresh, so that it never comes from a view under test. Interpolation in
# the model's load tables alone takes up to 1 ps off a clock-to-output arc.
ARCS = $(CHECKS)/view_arcs
ARC_TOLERANCE = 2.0
STA = sta -no_init -exit
view-arcs:
	mkdir -p $(ARCS)
	rm -f $(ARCS)/$(CORNER).txt
	ARC_SIDE=block ARC_REFERENCE=$(ARCS)/$(CORNER).txt $(OPENROAD) -log $(ARCS)/block_$(CORNER).log scripts/view_arcs.tcl
	ARC_SIDE=model ARC_REFERENCE=$(ARCS)/$(CORNER).txt ARC_MODEL=$(ARC_MODEL) ARC_TOLERANCE=$(ARC_TOLERANCE) \
	  $(STA) scripts/view_arcs.tcl > $(ARCS)/model_$(CORNER).log 2>&1 || { tail -5 $(ARCS)/model_$(CORNER).log; exit 1; }
	grep -E "^(PASS|FAIL) arc/" $(ARCS)/model_$(CORNER).log

# The read-back must fail on every view that is missing, truncated or inconsistent: a missing SDC,
# a truncated Liberty, abstract and SPEF, a netlist with a cell that the kit does not have, a
# constraint that matches nothing, an SDC that sources a file, an abstract whose M9 obstruction is
# widened over the notch and a truncated GDS. Each bad folder links the good views and replaces a
# few of them.
BAD_VIEWS = $(CHECKS)/bad_views
test-check-views:
	rm -rf $(BAD_VIEWS)
	for folder in missing netlist constraints notch gds; do \
	  mkdir -p $(BAD_VIEWS)/$$folder && ln -s $(abspath $(VIEWS))/* $(BAD_VIEWS)/$$folder/; \
	done
	cd $(BAD_VIEWS)/missing && rm $(DESIGN)_shift.sdc $(DESIGN)_FF.lib
	head -c 20000 $(VIEWS)/$(DESIGN)_FF.lib > $(BAD_VIEWS)/missing/$(DESIGN)_FF.lib
	! CHECK_VIEWS=$(BAD_VIEWS)/missing $(OPENROAD) scripts/check_views.tcl > $(BAD_VIEWS)/missing.log
	grep "FAIL file/$(DESIGN)_shift.sdc" $(BAD_VIEWS)/missing.log
	grep "FAIL liberty/FF" $(BAD_VIEWS)/missing.log
	cd $(BAD_VIEWS)/netlist && rm $(DESIGN).v $(DESIGN).lef
	sed "0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /" $(VIEWS)/$(DESIGN).v > $(BAD_VIEWS)/netlist/$(DESIGN).v
	head -c 3000 $(VIEWS)/$(DESIGN).lef > $(BAD_VIEWS)/netlist/$(DESIGN).lef
	! CHECK_VIEWS=$(BAD_VIEWS)/netlist $(OPENROAD) scripts/check_views.tcl > $(BAD_VIEWS)/netlist.log
	grep "FAIL abstract" $(BAD_VIEWS)/netlist.log
	grep "FAIL netlist" $(BAD_VIEWS)/netlist.log
	cd $(BAD_VIEWS)/constraints && rm $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN).spef
	sed "s/get_ports {scan_en}/get_ports {scan_enable}/" $(VIEWS)/$(DESIGN)_func.sdc > $(BAD_VIEWS)/constraints/$(DESIGN)_func.sdc
	sed "s|^current_design .*|&\nsource /opt/signoff/sdc.tcl|" $(VIEWS)/$(DESIGN)_shift.sdc > $(BAD_VIEWS)/constraints/$(DESIGN)_shift.sdc
	head -c 20000000 $(VIEWS)/$(DESIGN).spef > $(BAD_VIEWS)/constraints/$(DESIGN).spef
	! CHECK_VIEWS=$(BAD_VIEWS)/constraints $(OPENROAD) scripts/check_views.tcl > $(BAD_VIEWS)/constraints.log
	grep "FAIL sdc/func: .*STA-0366" $(BAD_VIEWS)/constraints.log
	grep "FAIL sdc_text/shift: .*source" $(BAD_VIEWS)/constraints.log
	grep "FAIL spef" $(BAD_VIEWS)/constraints.log
	cd $(BAD_VIEWS)/notch && rm $(DESIGN).lef
	width=$$(sed -n -E "s/^ *SIZE ([0-9.]+) BY .*/\1/p" $(VIEWS)/$(DESIGN).lef); \
	sed -E "/^ *OBS/,/^ *END$$/{/LAYER M9 /,/^ *END$$/s/^( *RECT +[0-9.]+ +[0-9.]+ +)[0-9.]+/\1$$width/}" \
	  $(VIEWS)/$(DESIGN).lef > $(BAD_VIEWS)/notch/$(DESIGN).lef
	! CHECK_VIEWS=$(BAD_VIEWS)/notch $(OPENROAD) scripts/check_views.tcl > $(BAD_VIEWS)/notch.log
	grep "FAIL abstract_notch: .*OBS M9" $(BAD_VIEWS)/notch.log
	cd $(BAD_VIEWS)/gds && rm $(DESIGN).gds
	head -c 1000000 $(VIEWS)/$(DESIGN).gds > $(BAD_VIEWS)/gds/$(DESIGN).gds
	! klayout -b -r scripts/check_gds_view.py -rd gds=$(BAD_VIEWS)/gds/$(DESIGN).gds -rd lef=$(VIEWS)/$(DESIGN).lef \
	  -rd design=$(DESIGN) -rd macros=$(SRAMS) > $(BAD_VIEWS)/gds.log
	grep "FAIL gds/" $(BAD_VIEWS)/gds.log
	mkdir -p $(BAD_VIEWS)/arcs
	FAULT_VIEWS=$(BAD_VIEWS)/arcs $(OPENROAD) -log $(BAD_VIEWS)/arcs_plant.log tests/faults/model_without_parasitics.tcl
	! $(MAKE) --no-print-directory view-arcs CORNER=SS ARC_MODEL=$(BAD_VIEWS)/arcs/$(DESIGN)_SS.lib ARCS=$(BAD_VIEWS)/arcs \
	  > $(BAD_VIEWS)/arcs.log 2>&1
	grep "FAIL arc/SS/" $(BAD_VIEWS)/arcs.log
	! ARC_SIDE=model ARC_REFERENCE=$(BAD_VIEWS)/arcs/none.txt ARC_MODEL=$(VIEWS)/$(DESIGN)_SS.lib ARC_TOLERANCE=$(ARC_TOLERANCE) \
	  CORNER=SS $(STA) scripts/view_arcs.tcl > $(BAD_VIEWS)/arcs_no_reference.log 2>&1
	@echo "test-check-views: the read-back failed on every bad view"
