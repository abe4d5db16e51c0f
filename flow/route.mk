ROUTE_SCRIPTS = $(CONFIG) $(RULES) $(FLOW_SDC)
GUI = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
FINAL = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
export CHECK_DB

.PHONY: cts global_route trunk_alone detail_route route_eco route_trunk clock_skew finish eco route-checks route-check-cases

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

# Detailed routing lays the clock trunk first. Every trunk net is routed alone on M6 and M7, in batches
# whose pin windows lie apart, with M2 to M5 obstructed outside the windows. A trunk net that still
# drops below M6 inside another net's window of its batch is routed again in the clock trunk ECO's fix
# rounds, where each round's windows lie 2 um apart. The signal nets are then
# routed round the held trunk, and a final pass routes the block with every net as itself. The final pass
# can move a trunk net below M6 while it mends a marker, so settling rounds route those trunk nets alone
# again, then the signal nets that their markers name, if any, and run a final pass of their own. A round
# whose trunk side leaves a marker against supply wiring fails, since only a low trunk wire clears it.
# The rounds stop when check_clock_layers passes, and the stage fails if it still fails after the last
# round. Each step is a stage, so that a stopped make keeps the steps already done.
# Detailed routing refuses a global route with overflow or with a timing miss unless FORCE_DETAIL=1,
# which the stamps leave out.
TRUNK_FLOW_DIR = $(FLOW_BUILD)/trunk
TRUNK_FLOW = env NUM_THREADS=$(ROUTE_THREADS) TRUNK_DIR=$(TRUNK_FLOW_DIR) TRUNK_START=$(FLOW_BUILD)
TRUNK_FLOW_COMMON = $(CONFIG) $(RULES) eco/trunk.tcl flow/scripts/trunk.tcl
TRUNK_FLOW_LISTS = $(TRUNK_FLOW_DIR)/trunk_nets.txt $(TRUNK_FLOW_DIR)/batches.txt $(TRUNK_FLOW_DIR)/windows.txt \
	$(TRUNK_FLOW_DIR)/guides_all.txt
TRUNK_FLOW_FIX = $(TRUNK_FLOW_DIR)/fix_*
TRUNK_FLOW_REFIX = eco/trunk_fixes.tcl flow/scripts/trunk_refixes.tcl
TRUNK_FLOW_LOG = flow/scripts/trunk_log.sh $(FLOW_BUILD)/logs
TRUNK_FLOW_ROUNDS = 3

trunk_alone: global_route
	env ROUTE_STEP=gate $(OPENROAD) flow/scripts/route.tcl
	mkdir -p $(TRUNK_FLOW_DIR)
	$(STAGE) trunk_prepare "$(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/5_1_grt.def" \
		"$(FLOW_BUILD)/5_1_grt.odb $(TRUNK_FLOW_COMMON) flow/scripts/trunk_prepare.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) flow/scripts/trunk_prepare.tcl
	$(TRUNK_FLOW_LOG)/trunk_prepare.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_prepare.log
	$(STAGE) trunk_hide "$(TRUNK_FLOW_DIR)/hold.odb" \
		"$(TRUNK_FLOW_DIR)/5_1_grt.def $(TRUNK_FLOW_DIR)/trunk_nets.txt $(TRUNK_FLOW_COMMON) flow/scripts/trunk_hide.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) flow/scripts/trunk_hide.tcl
	$(TRUNK_FLOW_LOG)/trunk_hide.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_hide.log
	@batches=$$(awk '{ if ($$1 > n) n = $$1 } END { print n }' $(TRUNK_FLOW_DIR)/batches.txt); \
	earlier=""; \
	for batch in $$(seq 1 $$batches); do \
		$(STAGE) trunk_alone_$$batch "$(TRUNK_FLOW_DIR)/batch_$$batch.def $(TRUNK_FLOW_DIR)/batch_$$batch.txt" \
			"$(TRUNK_FLOW_DIR)/hold.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/guides_$$batch.txt $$earlier $(TRUNK_FLOW_COMMON) flow/scripts/trunk_alone.tcl" \
			$(TRUNK_FLOW) TRUNK_BATCH=$$batch $(OPENROAD) flow/scripts/trunk_alone.tcl || exit 1; \
		$(TRUNK_FLOW_LOG)/trunk_alone_$$batch.log || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_alone_$$batch.log; \
		earlier="$$earlier $(TRUNK_FLOW_DIR)/batch_$$batch.def"; \
	done
	$(STAGE) trunk_fix "$(TRUNK_FLOW_DIR)/fix_nets.txt $(TRUNK_FLOW_DIR)/fix_released.txt" \
		"$(TRUNK_FLOW_DIR)/hold.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/batch_*.def $(TRUNK_FLOW_COMMON) eco/trunk_fix.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) eco/trunk_fix.tcl
	$(TRUNK_FLOW_LOG)/trunk_fix.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_fix.log
	@rounds=$$(awk '{ if ($$1 > n) n = $$1 } END { print n + 0 }' $(TRUNK_FLOW_DIR)/fix_nets.txt); \
	earlier=""; \
	for round in $$(seq 1 $$rounds); do \
		$(STAGE) trunk_fix_$$round "$(TRUNK_FLOW_DIR)/fix_$$round.def $(TRUNK_FLOW_DIR)/fix_$$round.txt" \
			"$(TRUNK_FLOW_DIR)/hold.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/batch_*.def $(TRUNK_FLOW_DIR)/fix_nets.txt $(TRUNK_FLOW_DIR)/fix_released.txt $(TRUNK_FLOW_DIR)/guides_fix_$$round.txt $$earlier $(TRUNK_FLOW_COMMON) eco/trunk_fixes.tcl eco/trunk_fix_route.tcl" \
			$(TRUNK_FLOW) TRUNK_FIX_ROUND=$$round $(OPENROAD) eco/trunk_fix_route.tcl || exit 1; \
		$(TRUNK_FLOW_LOG)/trunk_fix_$$round.log || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_fix_$$round.log; \
		earlier="$$earlier $(TRUNK_FLOW_DIR)/fix_$$round.def"; \
	done
	$(STAGE) trunk_refix "$(TRUNK_FLOW_DIR)/refix_nets.txt $(TRUNK_FLOW_DIR)/refix.def" \
		"$(TRUNK_FLOW_DIR)/hold.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/batch_*.def $(TRUNK_FLOW_FIX) $(TRUNK_FLOW_COMMON) $(TRUNK_FLOW_REFIX) flow/scripts/trunk_refix.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) flow/scripts/trunk_refix.tcl
	$(TRUNK_FLOW_LOG)/trunk_refix.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_refix.log

detail_route: trunk_alone
	$(STAGE) trunk_signal "$(TRUNK_FLOW_DIR)/signal.def $(TRUNK_FLOW_DIR)/signal.txt" \
		"$(TRUNK_FLOW_DIR)/5_1_grt.def $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/batch_*.def $(TRUNK_FLOW_FIX) $(TRUNK_FLOW_DIR)/refix* $(TRUNK_FLOW_COMMON) $(TRUNK_FLOW_REFIX) flow/scripts/trunk_signal.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) flow/scripts/trunk_signal.tcl
	$(TRUNK_FLOW_LOG)/trunk_signal.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_signal.log
	$(STAGE) trunk_apply "$(TRUNK_FLOW_DIR)/apply.odb $(TRUNK_FLOW_DIR)/apply.def" \
		"$(FLOW_BUILD)/5_1_grt.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_DIR)/batch_*.def $(TRUNK_FLOW_FIX) $(TRUNK_FLOW_DIR)/refix* $(TRUNK_FLOW_DIR)/signal.def $(TRUNK_FLOW_DIR)/signal.txt $(TRUNK_FLOW_COMMON) $(TRUNK_FLOW_REFIX) flow/scripts/trunk_apply.tcl" \
		$(TRUNK_FLOW) $(OPENROAD) flow/scripts/trunk_apply.tcl
	$(TRUNK_FLOW_LOG)/trunk_apply.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_apply.log
	$(STAGE) trunk_final "$(TRUNK_FLOW_DIR)/final.odb $(TRUNK_FLOW_DIR)/final.def $(TRUNK_FLOW_DIR)/final.txt" \
		"$(TRUNK_FLOW_DIR)/apply.odb $(TRUNK_FLOW_DIR)/guides_all.txt $(TRUNK_FLOW_DIR)/trunk_nets.txt $(TRUNK_FLOW_COMMON) flow/scripts/trunk_edges.tcl flow/scripts/trunk_final.tcl" \
		$(TRUNK_FLOW) TRUNK_FINAL_FROM=$(TRUNK_FLOW_DIR)/apply.odb TRUNK_FINAL_TO=$(TRUNK_FLOW_DIR)/final \
		$(OPENROAD) flow/scripts/trunk_final.tcl
	$(TRUNK_FLOW_LOG)/trunk_final.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_final.log
	flow/scripts/trunk_moved.py $(TRUNK_FLOW_DIR)/apply.def $(TRUNK_FLOW_DIR)/final.def $(TRUNK_FLOW_DIR)/trunk_nets.txt
	@from=$(TRUNK_FLOW_DIR)/final; \
	round=0; \
	while :; do \
		CHECK_DB=$$from.odb $(OPENROAD) scripts/check_clock_layers.tcl > $$from.check.log 2>&1; \
		grep "^check_clock_layers:" $$from.check.log || { echo "trunk: no result line in $$from.check.log" >&2; exit 1; }; \
		grep -q "^check_clock_layers: ok" $$from.check.log && break; \
		if [ $$round -eq $(TRUNK_FLOW_ROUNDS) ]; then \
			echo "trunk: check_clock_layers still fails after $$round settling rounds, see $$from.check.log" >&2; \
			exit 1; \
		fi; \
		round=$$((round + 1)); \
		dir=$(TRUNK_FLOW_DIR)/settle_$$round; \
		settle="$(TRUNK_FLOW) TRUNK_SETTLE_ROUND=$$round TRUNK_SETTLE_FROM=$$from"; \
		$(STAGE) trunk_settle_route_$$round "$$dir/trunks.txt $$dir/signals.txt $$dir/route.def $$dir/route.drc.rpt" \
			"$$from.def $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_COMMON) flow/scripts/trunk_settle.tcl" \
			$$settle $(OPENROAD) flow/scripts/trunk_settle.tcl || exit 1; \
		$(TRUNK_FLOW_LOG)/trunk_settle_route_$$round.log || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_route_$$round.log; \
		[ -s $$dir/trunks.txt ] || { echo "trunk: check_clock_layers fails on $$from.odb, but no trunk net to route again" >&2; exit 1; }; \
		if [ -s $$dir/signals.txt ]; then \
			$(STAGE) trunk_settle_signal_$$round "$$dir/signal.def $$dir/signal.txt" \
				"$$from.def $$dir/trunks.txt $$dir/route.def $$dir/route.drc.rpt $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_COMMON) eco/trunk_settle_signal.tcl" \
				$$settle $(OPENROAD) eco/trunk_settle_signal.tcl || exit 1; \
			$(TRUNK_FLOW_LOG)/trunk_settle_signal_$$round.log || exit 1; \
			grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_signal_$$round.log; \
			$(STAGE) trunk_settle_apply_$$round "$$dir/apply.odb" \
				"$$from.odb $$from.def $$dir/trunks.txt $$dir/route.def $$dir/signal.def $$dir/signal.txt $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_COMMON) eco/trunk_settle_apply.tcl" \
				$$settle $(OPENROAD) eco/trunk_settle_apply.tcl || exit 1; \
		else \
			$(STAGE) trunk_settle_apply_$$round "$$dir/apply.odb" \
				"$$from.odb $$dir/trunks.txt $$dir/signals.txt $$dir/route.def $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_COMMON) flow/scripts/trunk_settle_apply.tcl" \
				$$settle $(OPENROAD) flow/scripts/trunk_settle_apply.tcl || exit 1; \
		fi; \
		$(TRUNK_FLOW_LOG)/trunk_settle_apply_$$round.log || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_apply_$$round.log; \
		$(STAGE) trunk_settle_final_$$round "$$dir/final.odb $$dir/final.def $$dir/final.txt" \
			"$$dir/apply.odb $(TRUNK_FLOW_LISTS) $(TRUNK_FLOW_COMMON) flow/scripts/trunk_edges.tcl flow/scripts/trunk_final.tcl" \
			$(TRUNK_FLOW) TRUNK_FINAL_FROM=$$dir/apply.odb TRUNK_FINAL_TO=$$dir/final $(OPENROAD) flow/scripts/trunk_final.tcl || exit 1; \
		$(TRUNK_FLOW_LOG)/trunk_settle_final_$$round.log || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_final_$$round.log; \
		flow/scripts/trunk_moved.py $$from.def $$dir/final.def $(TRUNK_FLOW_DIR)/trunk_nets.txt || exit 1; \
		from=$$dir/final; \
	done; \
	$(STAGE) detail_route "$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/reports/route_summary.txt $(FLOW_BUILD)/reports/route_drc.rpt" \
		"$$from.odb $$from.txt $$from.drc.rpt" \
		sh -c "cp $$from.odb $(FLOW_BUILD)/5_route.odb && cp $$from.txt $(FLOW_BUILD)/reports/route_summary.txt \
		&& cp $$from.drc.rpt $(FLOW_BUILD)/reports/route_drc.rpt"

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

# A trunk net that the round after routing leaves below M6, such as the net that its apb_clk port
# buffer makes, is routed again alone round the held block, as in the settling rounds.
TRUNK_AFTER_ECO = $(TRUNK_FLOW_DIR)/after_eco
TRUNK_AFTER_ECO_COMMON = $(TRUNK_FLOW_COMMON) flow/scripts/trunk_after_eco.tcl
route_trunk: route_eco
	mkdir -p $(TRUNK_AFTER_ECO)
	$(STAGE) trunk_after_eco_find "$(TRUNK_AFTER_ECO)/trunks.txt $(TRUNK_AFTER_ECO)/guides.txt $(TRUNK_AFTER_ECO)/from.def" \
		"$(FLOW_BUILD)/5_2_route.odb $(FLOW_SDC) $(TRUNK_AFTER_ECO_COMMON)" \
		$(TRUNK_FLOW) TRUNK_ECO_STEP=find $(OPENROAD) flow/scripts/trunk_after_eco.tcl
	$(TRUNK_FLOW_LOG)/trunk_after_eco_find.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_after_eco_find.log
	$(STAGE) trunk_after_eco_route "$(TRUNK_AFTER_ECO)/route.def" \
		"$(TRUNK_AFTER_ECO)/trunks.txt $(TRUNK_AFTER_ECO)/guides.txt $(TRUNK_AFTER_ECO)/from.def $(TRUNK_FLOW_DIR)/trunk_nets.txt $(TRUNK_AFTER_ECO_COMMON)" \
		$(TRUNK_FLOW) TRUNK_ECO_STEP=route $(OPENROAD) flow/scripts/trunk_after_eco.tcl
	$(TRUNK_FLOW_LOG)/trunk_after_eco_route.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_after_eco_route.log
	$(STAGE) trunk_after_eco_apply "$(FLOW_BUILD)/5_3_route.odb" \
		"$(FLOW_BUILD)/5_2_route.odb $(TRUNK_AFTER_ECO)/trunks.txt $(TRUNK_AFTER_ECO)/route.def $(TRUNK_AFTER_ECO_COMMON)" \
		$(TRUNK_FLOW) TRUNK_ECO_STEP=apply $(OPENROAD) flow/scripts/trunk_after_eco.tcl
	$(TRUNK_FLOW_LOG)/trunk_after_eco_apply.log
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_after_eco_apply.log

# The latest sinks of clk are brought forward when the skew after routing is over the stage's target, by
# SLVT masters on clock buffers above them (flow/scripts/clock_skew.tcl). Extraction runs in a session of its own.
clock_skew: route_trunk
	$(STAGE) clock_skew_extract "$(FLOW_BUILD)/5_3_route.spef" \
		"$(FLOW_BUILD)/5_3_route.odb $(CONFIG) flow/scripts/extract.tcl" \
		env EXTRACT_DB=$(FLOW_BUILD)/5_3_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/5_3_route.spef \
		$(OPENROAD) flow/scripts/extract.tcl
	$(STAGE) clock_skew "$(FLOW_BUILD)/5_4_route.odb $(FLOW_BUILD)/reports/clock_skew.txt" \
		"$(FLOW_BUILD)/5_3_route.odb $(FLOW_BUILD)/5_3_route.spef $(ROUTE_SCRIPTS) flow/scripts/clock_skew.tcl" \
		env SKEW_DB=$(FLOW_BUILD)/5_3_route.odb SKEW_SPEF=$(FLOW_BUILD)/5_3_route.spef \
		SKEW_OUT=$(FLOW_BUILD)/5_4_route.odb $(OPENROAD) flow/scripts/clock_skew.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/clock_skew.log
	grep -h "^clock_skew:" $(FLOW_BUILD)/logs/clock_skew.log

finish: clock_skew
	$(STAGE) finish "$(FINAL)" \
		"$(FLOW_BUILD)/5_4_route.odb $(ROUTE_SCRIPTS) flow/scripts/finish.tcl" \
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
