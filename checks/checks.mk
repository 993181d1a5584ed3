# SETTINGS

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CHECKS_BUILD := build/checks
CHECKS_PNR := build/flow/pnr
CHECK_DB ?= $(CHECKS_PNR)/3_place.odb
SCAN_NETLIST ?= $(CHECKS_PNR)/3_place.v
SCAN_DB ?= $(SCAN_NETLIST:.v=.odb)
XPROP_RTL := $(shell sed -e 's/\#.*//' rtl/files.txt 2>/dev/null)
CHECK_SETTINGS ?= checks/settings.tcl

.PHONY: checks checks-faults check-scan check-scan-fault check-xprop check-xprop-fault \
	check-util check-util-fault check-vt check-vt-fault mutant-proof mutant-proof-fault

# Every check runs, whatever the one before it gave.
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

checks:
	@failed=""; for check in check-scan check-xprop check-util check-vt; do \
		$(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: scan, xprop, util and vt"

checks-faults:
	@failed=""; for check in check-scan-fault check-xprop-fault check-util-fault check-vt-fault; do \
		$(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks-faults:$$failed"; exit 1; fi; \
	echo "PASS checks-faults: every check failed on its bad input"

# SCAN

$(CHECKS_BUILD)/cells/liberty.v: checks/liberty_models.sh
	checks/liberty_models.sh $@

check-scan: $(CHECKS_BUILD)/cells/liberty.v
	checks/netlist.sh $(SCAN_DB) $(SCAN_NETLIST)
	checks/scan.sh $(SCAN_NETLIST) $(CHECKS_BUILD)/cells/liberty.v $(CHECKS_BUILD)/scan

# One copy of the netlist has a chain cut, where a scan input is tied low, and two flops
# elsewhere exchange their scan inputs. The check must find both.
check-scan-fault: $(CHECKS_BUILD)/cells/liberty.v
	checks/netlist.sh $(SCAN_DB) $(SCAN_NETLIST)
	mkdir -p $(CHECKS_BUILD)/scan_fault
	python3 checks/scan_chains.py damage $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_fault/damaged.v
	if checks/scan.sh $(CHECKS_BUILD)/scan_fault/damaged.v $(CHECKS_BUILD)/cells/liberty.v $(CHECKS_BUILD)/scan_fault/run \
		> $(CHECKS_BUILD)/scan_fault.log 2>&1; then \
		cat $(CHECKS_BUILD)/scan_fault.log; echo "FAIL check-scan-fault: a damaged netlist passed"; exit 1; fi
	grep -v '^chain .* flops' $(CHECKS_BUILD)/scan_fault.log | tail -4
	echo "PASS check-scan-fault: the damaged netlist failed"

# UTILIZATION AND VT

check-util:
	checks/cells.sh util $(CHECK_DB) $(CHECK_SETTINGS) $(CHECKS_BUILD)/util.log

check-vt:
	checks/cells.sh vt $(CHECK_DB) $(CHECK_SETTINGS) $(CHECKS_BUILD)/vt.log

# Each limit is set below the measured figure in a run-time copy of the settings.
$(CHECKS_BUILD)/tight_settings.tcl: $(CHECK_SETTINGS)
	mkdir -p $(@D)
	sed -e 's/^set slvt_max_pct .*/set slvt_max_pct 1/' -e 's/^set density_max_pct .*/set density_max_pct 5/' $< > $@

check-util-fault: $(CHECKS_BUILD)/tight_settings.tcl
	if checks/cells.sh util $(CHECK_DB) $< $(CHECKS_BUILD)/util_fault.log; then \
		echo "FAIL check-util-fault: a 5% density limit passed"; exit 1; fi
	echo "PASS check-util-fault: the check failed at a 5% density limit"

check-vt-fault: $(CHECKS_BUILD)/tight_settings.tcl
	if checks/cells.sh vt $(CHECK_DB) $< $(CHECKS_BUILD)/vt_fault.log; then \
		echo "FAIL check-vt-fault: a 1% SLVT limit passed"; exit 1; fi
	echo "PASS check-vt-fault: the check failed at a 1% SLVT limit"

# X PROPAGATION

check-xprop: $(XPROP_RTL) checks/xprop_tb.sv
	checks/xprop.sh $(CHECKS_BUILD)/xprop

# A copy of the response formatter loses the reset of its output valid.
check-xprop-fault: $(XPROP_RTL) checks/xprop_tb.sv
	mkdir -p $(CHECKS_BUILD)/xprop_fault
	sed "/^      head <= '0;$$/{n;/^      out_valid <= 1'b0;$$/d}" rtl/dmc_rsp_format.sv > $(CHECKS_BUILD)/xprop_fault/dmc_rsp_format.sv
	if cmp -s rtl/dmc_rsp_format.sv $(CHECKS_BUILD)/xprop_fault/dmc_rsp_format.sv; then \
		echo "FAIL check-xprop-fault: the reset of out_valid was not found"; exit 1; fi
	if checks/xprop.sh $(CHECKS_BUILD)/xprop_fault/run rtl/dmc_rsp_format.sv $(CHECKS_BUILD)/xprop_fault/dmc_rsp_format.sv \
		> $(CHECKS_BUILD)/xprop_fault.log 2>&1; then \
		cat $(CHECKS_BUILD)/xprop_fault.log; echo "FAIL check-xprop-fault: a lost reset passed"; exit 1; fi
	grep -e '^rsp_valid unknown' -e '^FAIL' $(CHECKS_BUILD)/xprop_fault.log
	grep -q '^rsp_valid unknown' $(CHECKS_BUILD)/xprop_fault.log
	echo "PASS check-xprop-fault: rsp_valid was unknown after the lost reset"

# SURVIVING MUTANT

mutant-proof:
	checks/mutant_proof.sh $(CHECKS_BUILD)/mutant_proof survivor

# The inverted window flag of the check stage is caught by the bench, so the proof must fail on it.
mutant-proof-fault:
	mkdir -p $(CHECKS_BUILD)
	if checks/mutant_proof.sh $(CHECKS_BUILD)/mutant_proof_fault window > $(CHECKS_BUILD)/mutant_proof_fault.log 2>&1; then \
		cat $(CHECKS_BUILD)/mutant_proof_fault.log; echo "FAIL mutant-proof-fault: a bench-caught mutant was proved"; exit 1; fi
	grep -e 'asserted in frame' -e '^FAIL' $(CHECKS_BUILD)/mutant_proof_fault.log
	grep -q 'asserted in frame' $(CHECKS_BUILD)/mutant_proof_fault.log
	echo "PASS mutant-proof-fault: the proof found a counterexample for the inverted window flag"
