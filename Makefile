NUM_THREADS ?= 8
FLOW_BUILD ?= build/vdp
export NUM_THREADS FLOW_BUILD

# The detailed router's result depends on its thread count, so the stages that run it take a fixed one,
# the count that release 1.1 was built with.
ROUTE_THREADS = 12

STAGE = flow/scripts/stage.sh
OPENROAD = openroad -exit -no_splash
CONFIG = flow/config.tcl
RULES = flow/scripts/rules.tcl
FLOW_SDC = constraints/vdp_flow.sdc

RTL = $(sort $(wildcard rtl/*.v))
PIN_ORDER = constraints/pins_west.txt constraints/pins_east.txt constraints/pins_south.txt
SYNTH_OUT = $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth_syncs.txt
PLACE_SCRIPTS = $(CONFIG) $(RULES) flow/scripts/place.tcl flow/scripts/scan.tcl $(FLOW_SDC)

.PHONY: synth floorplan pdn global_place place ci-flow place-netlist

synth:
	$(STAGE) synth "$(SYNTH_OUT)" "$(RTL) $(CONFIG) flow/scripts/synth.tcl" \
		yosys -c flow/scripts/synth.tcl

floorplan: synth
	$(STAGE) floorplan "$(FLOW_BUILD)/2_floorplan.odb" \
		"$(FLOW_BUILD)/1_synth.v $(CONFIG) $(RULES) flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(PIN_ORDER)" \
		$(OPENROAD) flow/scripts/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn "$(FLOW_BUILD)/3_pdn.odb" \
		"$(FLOW_BUILD)/2_floorplan.odb $(CONFIG) $(RULES) flow/scripts/pdn.tcl" \
		$(OPENROAD) flow/scripts/pdn.tcl

global_place: pdn
	$(STAGE) global_place "$(FLOW_BUILD)/4_1_gpl.odb $(FLOW_BUILD)/scan_chains.txt" \
		"$(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/1_synth_syncs.txt $(PLACE_SCRIPTS)" \
		env PLACE_STEP=global $(OPENROAD) flow/scripts/place.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/global_place.log

place: global_place
	$(STAGE) place "$(FLOW_BUILD)/4_place.odb" \
		"$(FLOW_BUILD)/4_1_gpl.odb $(PLACE_SCRIPTS)" \
		env PLACE_STEP=detail $(OPENROAD) flow/scripts/place.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/place.log
	$(STAGE) place_image "$(FLOW_BUILD)/reports/place.png" "$(FLOW_BUILD)/4_place.odb flow/scripts/place.tcl" \
		env PLACE_STEP=image QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/place.tcl

ci-flow: place

# the placed netlist, for the scan shift simulation in CI
place-netlist: place
	$(STAGE) place_netlist "$(FLOW_BUILD)/4_place.v" "$(FLOW_BUILD)/4_place.odb flow/scripts/netlist.tcl" \
		env NETLIST_DB=$(FLOW_BUILD)/4_place.odb NETLIST_OUT=$(FLOW_BUILD)/4_place.v $(OPENROAD) flow/scripts/netlist.tcl

include flow/route.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk

# the register files' timing views for sign-off, without the kit's power
MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_32x46,$(FLOW_BUILD)/macros/$(macro).lib)
macro-libs: $(MACRO_LIBS)
$(FLOW_BUILD)/macros/%.lib: flow/scripts/macro_lib.py
	mkdir -p $(dir $@)
	flow/scripts/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# sign-off and project checks
SIGNOFF = signoff run signoff/vdp.toml -j $(NUM_THREADS)
SIGNOFF_OUT = build/signoff

.PHONY: macro-libs ci ci-checks function early floorplan-check floorplan-check-final model signoff

function: macro-libs
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: place macro-libs
	$(SIGNOFF) --early $(FLOW_BUILD)/4_place.odb --out $(SIGNOFF_OUT)/early

FLOORPLAN_DB ?= $(FLOW_BUILD)/4_place.odb
FLOORPLAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
floorplan-check: place
	env CHECK_DB=$(FLOORPLAN_DB) CHECK_CHAINS=$(FLOORPLAN_CHAINS) $(OPENROAD) scripts/check_floorplan.tcl

# the routed database against the same targets, with the chains as restitched after the tree
floorplan-check-final:
	env CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_CHAINS=$(FLOW_BUILD)/scan_chains_cts.txt CHECK_ROUTED=1 \
		$(OPENROAD) scripts/check_floorplan.tcl

# the function checks run beside the flow, on threads of their own, and their log follows the flow's
CI_FUNCTION_THREADS ?= 6
ci: macro-libs
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory function NUM_THREADS=$(CI_FUNCTION_THREADS) > $(SIGNOFF_OUT)/function.log 2>&1 & \
	function=$$!; \
	$(MAKE) --no-print-directory ci-flow early floorplan-check ci-checks || status=1; \
	wait $$function || { echo "function checks: FAIL"; status=1; }; \
	cat $(SIGNOFF_OUT)/function.log; \
	exit $$status

# the scan shift simulation on the placed netlist, the four-state reset check, and both on their bad inputs
ci-checks: place-netlist
	$(MAKE) scan-sim own-check-cases SCAN_NETLIST=$(FLOW_BUILD)/4_place.v SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt
	$(MAKE) xcheck

model:
	murphi/run.sh

# The routing stages lay the clock trunk on M6 and M7 before the signal nets, so the finished database is the
# release and no trunk ECO runs on it. Every own check runs even when an earlier one fails, and so does the
# sign-off run.
FINAL_CHECKS = route-checks scan-sim floorplan-check-final
OWN_CHECKS = route-check-cases xcheck own-check-cases floorplan-check $(FINAL_CHECKS)
signoff: finish views macro-libs
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/vdp || status=1; \
	exit $$status
