CHECKS_BUILD ?= $(FLOW_BUILD)/checks
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
# the chains as restitched after the clock tree; the placed netlist in CI has the first stitch
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains_cts.txt
XCHECK_RTL ?= rtl

.PHONY: scan-sim xcheck own-check-cases

# shift through every chain of the routed netlist, in Verilator with models from the kit's Liberty
scan-sim:
	scripts/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_sim

# no unknown control output after both resets, in Icarus on the RTL
xcheck:
	scripts/xcheck.sh $(XCHECK_RTL) $(CHECKS_BUILD)/xcheck

# each check is seen to fail once, on a bad copy of its input that a case script writes; a case
# passes only when its check fails with each of the result lines named for it
SCAN_DB ?= $(SCAN_NETLIST:.v=.odb)
own-check-cases:
	@status=0; \
	cases=$(CHECKS_BUILD)/cases; \
	mkdir -p $$cases; \
	expect() { \
		for pattern in "$$@"; do \
			grep -qE "$$pattern" $$log || { echo "case $$case: no line matches '$$pattern', see $$log"; status=1; }; \
		done; \
	}; \
	case=scan_link_skipped; log=$$cases/$$case.log; \
	if ! tests/cases/$$case.py $(SCAN_NETLIST) $(SCAN_CHAINS) $$cases/$$case.v > $$log 2>&1; then \
		echo "case $$case: could not be written, see $$log"; status=1; \
	elif scripts/scan_sim.py $$cases/$$case.v $(SCAN_CHAINS) $$cases/$$case >> $$log 2>&1; then \
		echo "case $$case: scan_sim passed a broken netlist"; status=1; \
	else \
		grep -E "^(case|scan_sim):" $$log; expect "^scan_sim: chain 3 FAIL"; \
	fi; \
	case=scan_inverter_inserted; log=$$cases/$$case.log; \
	if ! tests/cases/$$case.py $(SCAN_NETLIST) $(SCAN_CHAINS) $$cases/$$case.v > $$log 2>&1; then \
		echo "case $$case: could not be written, see $$log"; status=1; \
	elif scripts/scan_sim.py $$cases/$$case.v $(SCAN_CHAINS) $$cases/$$case >> $$log 2>&1; then \
		echo "case $$case: scan_sim passed a netlist with an inverter in a chain"; status=1; \
	else \
		grep -E "^(case|scan_sim):" $$log; \
		expect "^scan_sim: chain 6: cell [0-9]+ .* the netlist loads it" "^scan_sim: chain 6 cell [0-9]+ QN is" \
			"^scan_sim: chain 6 FAIL"; \
	fi; \
	case=scan_polarity_flipped; log=$$cases/$$case.log; \
	if ! tests/cases/$$case.py $(SCAN_CHAINS) $$cases/$$case.txt > $$log 2>&1; then \
		echo "case $$case: could not be written, see $$log"; status=1; \
	elif scripts/scan_sim.py $(SCAN_NETLIST) $$cases/$$case.txt $$cases/$$case >> $$log 2>&1; then \
		echo "case $$case: scan_sim passed a chain file with a flipped polarity"; status=1; \
	else \
		grep -E "^(case|scan_sim):" $$log; \
		expect "^scan_sim: chain 5: cell [0-9]+ .* the netlist loads it" "^scan_sim: chain 5 cell [0-9]+ QN is" \
			"^scan_sim: chain 5 FAIL"; \
	fi; \
	case=scan_fields_missing; log=$$cases/$$case.log; \
	if ! tests/cases/$$case.py $(SCAN_CHAINS) $$cases/$$case.txt > $$log 2>&1; then \
		echo "case $$case: could not be written, see $$log"; status=1; \
	else \
		if scripts/scan_sim.py $(SCAN_NETLIST) $$cases/$$case.txt $$cases/$$case >> $$log 2>&1; then \
			echo "case $$case: scan_sim passed a chain file with a line it cannot read"; status=1; \
		fi; \
		if CHECK_DB=$(SCAN_DB) CHECK_CHAINS=$$cases/$$case.txt $(OPENROAD) scripts/check_floorplan.tcl >> $$log 2>&1; then \
			echo "case $$case: check_floorplan passed a chain file with a line it cannot read"; status=1; \
		fi; \
		grep -E "^case:|^scan_sim: FAIL|^check: .*FAIL|^    unparsed line" $$log; \
		expect "^scan_sim: FAIL unparsed line" "^check: scan chains FAIL" "^    unparsed line"; \
	fi; \
	log=$$cases/xcheck_reset_removed.log; \
	if ! tests/cases/xcheck_reset_removed.sh $$cases/xcheck_reset_removed/rtl > $$log 2>&1; then \
		echo "case xcheck_reset_removed: could not be written, see $$log"; status=1; \
	elif scripts/xcheck.sh $$cases/xcheck_reset_removed/rtl $$cases/xcheck_reset_removed >> $$log 2>&1; then \
		echo "case xcheck_reset_removed: xcheck passed an RTL copy without a reset"; status=1; \
	else \
		grep -E "^(case|xcheck):" $$log || { echo "case xcheck_reset_removed: xcheck gave no result line"; status=1; }; \
	fi; \
	exit $$status
