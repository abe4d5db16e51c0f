ROUTE_SCRIPTS = $(CONFIG) $(RULES) $(FLOW_SDC)
GUI = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
FINAL = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
export CHECK_DB

.PHONY: cts global_route detail_route route_eco finish eco route-checks route-check-cases

cts: place
	$(STAGE) cts "$(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/scan_chains_cts.txt" \
		"$(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/1_synth_syncs.txt $(ROUTE_SCRIPTS) flow/scripts/scan.tcl flow/scripts/restitch.tcl flow/scripts/cts.tcl" \
		$(OPENROAD) flow/scripts/cts.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/cts.log
	env CHECK_DB=$(FLOW_BUILD)/5_cts.odb $(OPENROAD) scripts/report_hold_buffers.tcl \
		> $(FLOW_BUILD)/logs/cts_hold_buffers.log 2>&1
	grep -A10 "^report_hold_buffers:" $(FLOW_BUILD)/logs/cts_hold_buffers.log > $(FLOW_BUILD)/reports/cts_hold_buffers.txt

global_route: cts
	$(STAGE) global_route "$(FLOW_BUILD)/5_1_grt.odb" \
		"$(FLOW_BUILD)/5_cts.odb $(ROUTE_SCRIPTS) flow/scripts/route.tcl" \
		env ROUTE_STEP=global $(OPENROAD) flow/scripts/route.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/global_route.log
	$(STAGE) congestion_image "$(FLOW_BUILD)/reports/congestion.png" \
		"$(FLOW_BUILD)/5_1_grt.odb flow/scripts/route.tcl" \
		env ROUTE_STEP=image $(GUI) flow/scripts/route.tcl

# detailed routing refuses a global route with overflow unless FORCE_DETAIL=1, which the stamp leaves out
detail_route: global_route
	NUM_THREADS=$(ROUTE_THREADS) $(STAGE) detail_route "$(FLOW_BUILD)/5_route.odb" \
		"$(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/reports/global_route_overflow.txt $(FLOW_BUILD)/reports/global_route_summary.txt $(ROUTE_SCRIPTS) flow/scripts/route.tcl" \
		env ROUTE_STEP=detail $(OPENROAD) flow/scripts/route.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/detail_route.log

# the last slew, setup and hold misses, repaired on the routed database with extracted parasitics
# as an ECO round that reroutes only the nets it touches
route_eco: detail_route
	$(STAGE) route_extract "$(FLOW_BUILD)/5_route.spef" \
		"$(FLOW_BUILD)/5_route.odb $(CONFIG) flow/scripts/extract.tcl" \
		env EXTRACT_DB=$(FLOW_BUILD)/5_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/5_route.spef \
		$(OPENROAD) flow/scripts/extract.tcl
	NUM_THREADS=$(ROUTE_THREADS) $(STAGE) route_eco "$(FLOW_BUILD)/5_2_route.odb" \
		"$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef $(ROUTE_SCRIPTS) flow/scripts/eco.tcl flow/scripts/eco_run.sh flow/eco_blocked_pins.txt" \
		env ECO_DB=$(FLOW_BUILD)/5_route.odb ECO_OUT=$(FLOW_BUILD)/5_2_route.odb \
		ECO_SPEF_slow=$(FLOW_BUILD)/5_route.spef ECO_SPEF_fast=$(FLOW_BUILD)/5_route.spef \
		flow/scripts/eco_run.sh $(FLOW_BUILD)/reports/eco_blocked_pins.txt flow/eco_blocked_pins.txt $(OPENROAD) flow/scripts/eco.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/route_eco.log

finish: route_eco
	$(STAGE) finish "$(FINAL)" \
		"$(FLOW_BUILD)/5_2_route.odb $(ROUTE_SCRIPTS) flow/scripts/finish.tcl" \
		env FINISH_STEP=database $(OPENROAD) flow/scripts/finish.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/finish.log
	$(STAGE) gds "$(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/layout.png" \
		"$(FLOW_BUILD)/6_final.def $(CONFIG) flow/scripts/finish.tcl" \
		env FINISH_STEP=gds $(OPENROAD) flow/scripts/finish.tcl
	$(STAGE) route_image "$(FLOW_BUILD)/reports/route.png" "$(FLOW_BUILD)/6_final.odb flow/scripts/layout_image.tcl" \
		$(GUI) -exit flow/scripts/layout_image.tcl

# a later ECO round works on the finished database, or on ECO_DB; ECO_SPEF_slow and ECO_SPEF_fast
# name sign-off's parasitics when they are to be used
ECO_DB ?= $(FLOW_BUILD)/6_final.odb
ECO_SPEF = $(foreach corner,slow fast,$(ECO_SPEF_$(corner)))
eco: finish
	$(STAGE) eco "$(FLOW_BUILD)/7_eco.odb" \
		"$(ECO_DB) $(ECO_SPEF) $(ROUTE_SCRIPTS) flow/scripts/eco.tcl flow/scripts/eco_run.sh flow/eco_blocked_pins.txt" \
		env ECO_DB=$(ECO_DB) flow/scripts/eco_run.sh $(FLOW_BUILD)/reports/eco_blocked_pins.txt flow/eco_blocked_pins.txt \
		$(OPENROAD) flow/scripts/eco.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/eco.log

# the project's own checks of the rules and targets that sign-off does not measure
ROUTE_CHECKS = clock_layers padding reserved_tracks skew vt
route-checks:
	@mkdir -p $(FLOW_BUILD)/logs; \
	status=0; \
	for check in $(ROUTE_CHECKS); do \
		$(OPENROAD) scripts/check_$$check.tcl > $(FLOW_BUILD)/logs/check_$$check.log 2>&1; \
		result=$$?; \
		grep "^check_$$check:" $(FLOW_BUILD)/logs/check_$$check.log \
			|| echo "check_$$check: FAIL no result line, see $(FLOW_BUILD)/logs/check_$$check.log"; \
		[ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

# each check is seen to fail once, on a bad copy of the checked database that a case script writes
CHECK_CASES = clock_trunk_low:clock_layers padding_abutted:padding reserved_track_wire:reserved_tracks \
	skew_late_leaf:skew vt_slvt_heavy:vt
route-check-cases:
	@status=0; \
	for pair in $(CHECK_CASES); do \
		case=$${pair%%:*}; check=$${pair##*:}; \
		log=$(FLOW_BUILD)/logs/case_$$case.log; \
		if ! $(OPENROAD) tests/cases/$$case.tcl > $$log 2>&1; then \
			echo "case $$case: could not be written, see $$log"; status=1; continue; \
		fi; \
		if CHECK_DB=$(FLOW_BUILD)/cases/$$case.odb $(OPENROAD) scripts/check_$$check.tcl >> $$log 2>&1; then \
			echo "case $$case: check_$$check passed a bad database"; status=1; \
		else \
			grep "^check_$$check:" $$log || { echo "case $$case: check_$$check gave no result line"; status=1; }; \
		fi; \
	done; \
	exit $$status
