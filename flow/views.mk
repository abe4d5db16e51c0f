VIEWS = $(FLOW_BUILD)/views
VIEW_SCRIPTS = $(FLOW_BUILD)/6_final.odb $(CONFIG) $(RULES) flow/scripts/views.tcl
VIEW_SDC = constraints/vdp_func.sdc constraints/vdp_shift.sdc $(FLOW_SDC)

.PHONY: views

# hand-off views of the finished database, each Liberty model from a session with only its corner loaded
views: finish
	mkdir -p $(VIEWS)
	$(STAGE) views_gds "$(VIEWS)/vdp.gds" "$(FLOW_BUILD)/6_final.gds" \
		cp $(FLOW_BUILD)/6_final.gds $(VIEWS)/vdp.gds
	$(STAGE) views_netlist "$(VIEWS)/vdp.v" "$(FLOW_BUILD)/6_final.v" \
		cp $(FLOW_BUILD)/6_final.v $(VIEWS)/vdp.v
	$(STAGE) views_abstract "$(VIEWS)/vdp.lef $(VIEWS)/vdp_pin_order_west.txt $(VIEWS)/vdp_pin_order_east.txt" \
		"$(VIEW_SCRIPTS)" \
		env VIEWS_STEP=abstract $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_abstract.log
	$(STAGE) views_parasitics "$(VIEWS)/vdp.spef" "$(VIEW_SCRIPTS)" \
		env VIEWS_STEP=parasitics $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_parasitics.log
	$(STAGE) views_timing_slow "$(VIEWS)/vdp_slow.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_STEP=timing VIEWS_CORNER=slow $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_slow.log
	$(STAGE) views_timing_typical "$(VIEWS)/vdp_typical.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_STEP=timing VIEWS_CORNER=typical $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_typical.log
	$(STAGE) views_timing_fast "$(VIEWS)/vdp_fast.lib" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_STEP=timing VIEWS_CORNER=fast $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_timing_fast.log
	$(STAGE) views_sdc_func "$(VIEWS)/vdp.sdc" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_STEP=constraints VIEWS_MODE=func $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_sdc_func.log
	$(STAGE) views_sdc_shift "$(VIEWS)/vdp_shift.sdc" "$(VIEW_SCRIPTS) $(VIEWS)/vdp.spef $(VIEW_SDC)" \
		env VIEWS_STEP=constraints VIEWS_MODE=shift $(OPENROAD) flow/scripts/views.tcl
	scripts/check_flow_log.sh $(FLOW_BUILD)/logs/views_sdc_shift.log
