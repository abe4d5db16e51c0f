# Release 1.1: the clock trunk ECO on release 1.0's finished database, in a folder of its own
ECO_BUILD = $(FLOW_BUILD)/eco
ECO_FINAL = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v
ECO_SCRIPTS = $(CONFIG) $(RULES) eco/clock_trunk.tcl eco/clock_trunk.sh scripts/check_clock_layers.tcl

.PHONY: eco-trunk eco-checks signoff-base

eco-trunk: finish
	NUM_THREADS=$(ROUTE_THREADS) $(STAGE) eco_trunk "$(ECO_FINAL)" \
		"$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(ECO_SCRIPTS)" \
		eco/clock_trunk.sh $(FLOW_BUILD) $(ECO_BUILD)
	$(STAGE) eco_gds "$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/layout.png" \
		"$(ECO_BUILD)/6_final.def $(CONFIG) flow/scripts/finish.tcl" \
		env FLOW_BUILD=$(ECO_BUILD) FINISH_STEP=gds $(OPENROAD) flow/scripts/finish.tcl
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

# release 1.0's database against the sign-off configuration it was released with
signoff-base: finish macro-libs
	$(SIGNOFF_BASE) --out $(SIGNOFF_OUT)/vdp
