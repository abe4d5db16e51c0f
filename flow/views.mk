VIEWS = $(FLOW_BUILD)/views
VIEWS_SOURCE ?= $(FLOW_BUILD)
VIEW_SCRIPTS = $(VIEWS_SOURCE)/6_final.odb $(CONFIG) $(RULES) flow/scripts/views.tcl
VIEW_SDC = constraints/vdp_func.sdc constraints/vdp_shift.sdc $(FLOW_SDC)
PIN_ORDER = $(foreach edge,west east south,constraints/pins_$(edge).txt)
PIN_ORDER_VIEWS = $(foreach edge,west east south,$(VIEWS)/vdp_pin_order_$(edge).txt)
VIEW_TCL = $(OPENROAD) flow/scripts/views.tcl

.PHONY: views view-files

# hand-off views of the finished database
views: finish
	$(MAKE) --no-print-directory view-files VIEWS_SOURCE=$(FLOW_BUILD)

# The views alone, each Liberty model from a session with only its corner loaded. VIEWS_SOURCE may
# name another build's finished database; the views, logs and stamps stay in FLOW_BUILD.
view-files:
	mkdir -p $(VIEWS)
	$(STAGE) views_gds "$(VIEWS)/vdp.gds" "$(VIEWS_SOURCE)/6_final.gds" \
		cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/vdp.gds
	$(STAGE) views_netlist "$(VIEWS)/vdp.v" "$(VIEWS_SOURCE)/6_final.v" \
		cp $(VIEWS_SOURCE)/6_final.v $(VIEWS)/vdp.v
	$(STAGE) views_chains "$(VIEWS)/vdp_scan_chains.txt" "$(VIEWS_SOURCE)/scan_chains_cts.txt" \
		cp $(VIEWS_SOURCE)/scan_chains_cts.txt $(VIEWS)/vdp_scan_chains.txt
	$(STAGE) views_abstract "$(VIEWS)/vdp.lef $(PIN_ORDER_VIEWS)" "$(VIEW_SCRIPTS) $(PIN_ORDER)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=abstract $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_abstract.log
	$(STAGE) views_parasitics "$(VIEWS)/vdp.spef" "$(VIEW_SCRIPTS)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=parasitics $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_parasitics.log
	$(STAGE) views_timing_slow "$(VIEWS)/vdp_slow.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=timing VIEWS_CORNER=slow $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_slow.log
	$(STAGE) views_timing_typical "$(VIEWS)/vdp_typical.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=timing VIEWS_CORNER=typical $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_typical.log
	$(STAGE) views_timing_fast "$(VIEWS)/vdp_fast.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=timing VIEWS_CORNER=fast $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_fast.log
	$(STAGE) views_sdc_func "$(VIEWS)/vdp.sdc" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=constraints VIEWS_MODE=func $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_sdc_func.log
	$(STAGE) views_sdc_shift "$(VIEWS)/vdp_shift.sdc" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STEP=constraints VIEWS_MODE=shift $(VIEW_TCL)
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_sdc_shift.log

# each Liberty model against the block's own timing, one session a corner
VIEWS_CHAINS ?= $(VIEWS_SOURCE)/scan_chains_cts.txt
COMPARE_VIEWS = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_CHAINS=$(VIEWS_CHAINS) $(OPENROAD) scripts/compare_views.tcl

.PHONY: views-compare views-compare-case

views-compare:
	@mkdir -p $(FLOW_BUILD)/logs; \
	status=0; \
	for corner in slow typical fast; do \
		log=$(FLOW_BUILD)/logs/views_compare_$$corner.log; \
		env VIEWS_CORNER=$$corner $(COMPARE_VIEWS) > $$log 2>&1 || status=1; \
		grep -E "^(compare_views:|   )" $$log; \
		grep -qE "^compare_views: (ok|FAIL)" $$log \
			|| { echo "compare_views: FAIL $$corner gave no result line, see $$log"; status=1; }; \
	done; \
	exit $$status

# the comparison is seen to fail once, on a copy of the slow views with one arc changed by 1 ps
views-compare-case:
	@mkdir -p $(FLOW_BUILD)/logs; \
	target=$(FLOW_BUILD)/cases/views_arc_changed; \
	log=$(FLOW_BUILD)/logs/case_views_arc_changed.log; \
	if ! tests/cases/views_arc_changed.sh $(VIEWS) slow $$target > $$log 2>&1; then \
		echo "case views_arc_changed: could not be written, see $$log"; exit 1; \
	fi; \
	if env VIEWS_CORNER=slow VIEWS_DIR=$$target $(COMPARE_VIEWS) >> $$log 2>&1; then \
		echo "case views_arc_changed: compare_views passed a changed model"; exit 1; \
	fi; \
	grep -E "^(case|compare_views):" $$log; \
	grep -q "^compare_views: FAIL slow model settings differ" $$log \
		|| { echo "case views_arc_changed: compare_views failed for another reason, see $$log"; exit 1; }
