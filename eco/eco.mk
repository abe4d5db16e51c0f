# Release 1.1's clock trunk ECO on the finished database, in a folder of its own, kept for a database whose
# trunk the routing stages could not hold on M6 and M7. Each step is a stage, so that a stopped make keeps
# the batches already routed.
ECO_BUILD = $(FLOW_BUILD)/eco
ECO_FINAL = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v
TRUNK = env NUM_THREADS=$(ROUTE_THREADS) TRUNK_DIR=$(ECO_BUILD) TRUNK_START=$(FLOW_BUILD)
TRUNK_COMMON = $(CONFIG) $(RULES) eco/trunk.tcl
TRUNK_BATCHES = $(ECO_BUILD)/batch_*.def
TRUNK_FIX = $(ECO_BUILD)/fix_* eco/trunk_fixes.tcl

# A settling round routes again the trunk nets that a final pass moved below M6, then the signal nets that
# they meet, and runs a final pass of its own. Rounds stop at the first final pass with no trunk wire below
# M6; one was enough on trunk-5's database.
SETTLE_ROUNDS = 3

.PHONY: eco-trunk eco-checks

eco-trunk: finish
	mkdir -p $(ECO_BUILD)/reports
	$(STAGE) trunk_offenders "$(ECO_BUILD)/offenders.txt" \
		"$(FLOW_BUILD)/6_final.odb $(CONFIG) $(RULES) scripts/check_clock_layers.tcl eco/trunk_offenders.sh" \
		eco/trunk_offenders.sh $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/offenders.txt
	$(STAGE) trunk_prepare "$(ECO_BUILD)/batches.txt $(ECO_BUILD)/windows.txt $(ECO_BUILD)/guides_all.txt $(ECO_BUILD)/trunk_nets.txt" \
		"$(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/offenders.txt $(TRUNK_COMMON) eco/trunk_prepare.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_prepare.tcl
	$(STAGE) trunk_hold "$(ECO_BUILD)/hold.odb" \
		"$(FLOW_BUILD)/6_final.def $(ECO_BUILD)/offenders.txt $(ECO_BUILD)/trunk_nets.txt $(TRUNK_COMMON) eco/trunk_hold.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_hold.tcl
	@batches=$$(awk '{ if ($$1 > n) n = $$1 } END { print n }' $(ECO_BUILD)/batches.txt); \
	earlier=""; \
	for batch in $$(seq 1 $$batches); do \
		$(STAGE) trunk_batch_$$batch "$(ECO_BUILD)/batch_$$batch.def $(ECO_BUILD)/batch_$$batch.txt" \
			"$(ECO_BUILD)/hold.odb $(ECO_BUILD)/batches.txt $(ECO_BUILD)/windows.txt $(ECO_BUILD)/guides_$$batch.txt $$earlier $(TRUNK_COMMON) eco/trunk_route.tcl" \
			$(TRUNK) TRUNK_BATCH=$$batch $(OPENROAD) eco/trunk_route.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_batch_$$batch.log; \
		earlier="$$earlier $(ECO_BUILD)/batch_$$batch.def"; \
	done
	$(STAGE) trunk_fix "$(ECO_BUILD)/fix_nets.txt $(ECO_BUILD)/fix_released.txt" \
		"$(ECO_BUILD)/hold.odb $(ECO_BUILD)/batches.txt $(TRUNK_BATCHES) $(ECO_BUILD)/windows.txt $(ECO_BUILD)/guides_all.txt $(ECO_BUILD)/trunk_nets.txt $(TRUNK_COMMON) eco/trunk_fix.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_fix.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_fix.log
	@rounds=$$(awk '{ if ($$1 > n) n = $$1 } END { print n + 0 }' $(ECO_BUILD)/fix_nets.txt); \
	earlier=""; \
	for round in $$(seq 1 $$rounds); do \
		$(STAGE) trunk_fix_$$round "$(ECO_BUILD)/fix_$$round.def $(ECO_BUILD)/fix_$$round.txt $(ECO_BUILD)/fix_$$round.drc.rpt" \
			"$(ECO_BUILD)/hold.odb $(ECO_BUILD)/batches.txt $(TRUNK_BATCHES) $(ECO_BUILD)/windows.txt $(ECO_BUILD)/fix_nets.txt $(ECO_BUILD)/fix_released.txt $(ECO_BUILD)/guides_fix_$$round.txt $$earlier $(TRUNK_COMMON) eco/trunk_fixes.tcl eco/trunk_fix_route.tcl" \
			$(TRUNK) TRUNK_FIX_ROUND=$$round $(OPENROAD) eco/trunk_fix_route.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_fix_$$round.log; \
		earlier="$$earlier $(ECO_BUILD)/fix_$$round.def"; \
	done
	$(STAGE) trunk_repair "$(ECO_BUILD)/repair.def $(ECO_BUILD)/repair.txt $(ECO_BUILD)/repair.drc.rpt $(ECO_BUILD)/colliders.txt" \
		"$(FLOW_BUILD)/6_final.def $(ECO_BUILD)/batches.txt $(TRUNK_BATCHES) $(ECO_BUILD)/batch_*.drc.rpt $(TRUNK_FIX) $(ECO_BUILD)/trunk_nets.txt $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_repair.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_repair.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_repair.log
	$(STAGE) trunk_polish_route "$(ECO_BUILD)/polish_trunks.txt $(ECO_BUILD)/polish_route.def $(ECO_BUILD)/polish_route.drc.rpt" \
		"$(ECO_BUILD)/repair.def $(ECO_BUILD)/repair.txt $(ECO_BUILD)/repair.drc.rpt $(ECO_BUILD)/trunk_nets.txt $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_polish_route.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_polish_route.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_polish_route.log
	$(STAGE) trunk_polish "$(ECO_BUILD)/polish.def $(ECO_BUILD)/polish.txt" \
		"$(ECO_BUILD)/repair.def $(ECO_BUILD)/repair.txt $(ECO_BUILD)/repair.drc.rpt $(ECO_BUILD)/polish_trunks.txt $(ECO_BUILD)/polish_route.def $(ECO_BUILD)/polish_route.drc.rpt $(ECO_BUILD)/trunk_nets.txt $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_polish.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_polish.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_polish.log
	$(STAGE) trunk_apply "$(ECO_BUILD)/apply.odb $(ECO_BUILD)/rerouted.txt" \
		"$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/batches.txt $(TRUNK_BATCHES) $(TRUNK_FIX) $(ECO_BUILD)/polish.def $(ECO_BUILD)/polish.txt $(ECO_BUILD)/polish_trunks.txt $(ECO_BUILD)/polish_route.def $(ECO_BUILD)/trunk_nets.txt $(TRUNK_COMMON) eco/trunk_apply.tcl" \
		$(TRUNK) $(OPENROAD) eco/trunk_apply.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_apply.log
	$(STAGE) trunk_final "$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v" \
		"$(ECO_BUILD)/apply.odb $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_final.tcl" \
		$(TRUNK) TRUNK_FINAL_FROM=$(ECO_BUILD)/apply.odb TRUNK_FINAL_TO=$(ECO_BUILD)/final $(OPENROAD) eco/trunk_final.tcl
	grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_final.log
	@from=$(ECO_BUILD)/final; \
	for round in $$(seq 1 $(SETTLE_ROUNDS)); do \
		dir=$(ECO_BUILD)/settle_$$round; \
		settle="$(TRUNK) TRUNK_SETTLE_ROUND=$$round TRUNK_SETTLE_FROM=$$from"; \
		$(STAGE) trunk_settle_route_$$round "$$dir/trunks.txt $$dir/route.def $$dir/route.drc.rpt" \
			"$$from.def $(ECO_BUILD)/trunk_nets.txt $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_settle_route.tcl" \
			$$settle $(OPENROAD) eco/trunk_settle_route.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_route_$$round.log; \
		[ -s $$dir/trunks.txt ] || break; \
		$(STAGE) trunk_settle_signal_$$round "$$dir/signal.def $$dir/signal.txt" \
			"$$from.def $$dir/trunks.txt $$dir/route.def $$dir/route.drc.rpt $(ECO_BUILD)/trunk_nets.txt $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_settle_signal.tcl" \
			$$settle $(OPENROAD) eco/trunk_settle_signal.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_signal_$$round.log; \
		$(STAGE) trunk_settle_apply_$$round "$$dir/apply.odb" \
			"$$from.odb $$from.def $$dir/trunks.txt $$dir/route.def $$dir/signal.def $$dir/signal.txt $(ECO_BUILD)/trunk_nets.txt $(TRUNK_COMMON) eco/trunk_settle_apply.tcl" \
			$$settle $(OPENROAD) eco/trunk_settle_apply.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_apply_$$round.log; \
		$(STAGE) trunk_settle_final_$$round "$$dir/final.odb $$dir/final.def $$dir/final.v" \
			"$$dir/apply.odb $(ECO_BUILD)/guides_all.txt $(TRUNK_COMMON) eco/trunk_final.tcl" \
			$(TRUNK) TRUNK_FINAL_FROM=$$dir/apply.odb TRUNK_FINAL_TO=$$dir/final $(OPENROAD) eco/trunk_final.tcl || exit 1; \
		grep -h "^clock_trunk:" $(FLOW_BUILD)/logs/trunk_settle_final_$$round.log; \
		from=$$dir/final; \
	done; \
	$(STAGE) trunk_settled "$(ECO_FINAL)" "$$from.odb $$from.def $$from.v" \
		sh -c "cp $$from.odb $(ECO_BUILD)/6_final.odb && cp $$from.def $(ECO_BUILD)/6_final.def && cp $$from.v $(ECO_BUILD)/6_final.v"
	$(STAGE) eco_gds "$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/layout.png" \
		"$(ECO_BUILD)/6_final.def $(CONFIG) flow/scripts/finish.tcl" \
		env FLOW_BUILD=$(ECO_BUILD) FINISH_STEP=gds $(OPENROAD) flow/scripts/finish.tcl
	$(STAGE) eco_image "$(ECO_BUILD)/reports/route.png" "$(ECO_BUILD)/6_final.odb flow/scripts/layout_image.tcl" \
		env FLOW_BUILD=$(ECO_BUILD) $(GUI) -exit flow/scripts/layout_image.tcl
	$(STAGE) eco_chains "$(ECO_BUILD)/scan_chains_cts.txt" "$(FLOW_BUILD)/scan_chains_cts.txt" \
		cp $(FLOW_BUILD)/scan_chains_cts.txt $(ECO_BUILD)/scan_chains_cts.txt

# the own checks of the routed database, on the ECO's
ECO_CHECKS = route-checks scan-sim floorplan-check-final
eco-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check FLOW_BUILD=$(ECO_BUILD) CHECK_DB=$(ECO_BUILD)/6_final.odb \
			|| { echo "own check $$check on the ECO database: FAIL"; status=1; }; \
	done; \
	exit $$status
