# SETTINGS

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# LEVEL=ostuni_dmc_b8 builds the eight-bank derivative in a folder of its own, with its settings
# read after the shared ones.
LEVEL ?= ostuni_dmc
ifeq ($(LEVEL),ostuni_dmc)
FLOW_BUILD := build/flow
FLOW_RTL_LIST := rtl/files.txt
FLOW_LEVEL_SETTINGS :=
FLOW_LEVEL_ORFS :=
else
FLOW_BUILD := build/$(LEVEL)/flow
FLOW_RTL_LIST := rtl/files_$(LEVEL:ostuni_dmc_%=%).txt
FLOW_LEVEL_SETTINGS := flow/$(LEVEL).tcl
FLOW_LEVEL_ORFS := LEVEL=$(LEVEL) RTL_LIST=$(FLOW_RTL_LIST)
export FLOW_SETTINGS := $(CURDIR)/$(FLOW_LEVEL_SETTINGS)
endif
FLOW_PNR := $(FLOW_BUILD)/pnr
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SYNTH := $(FLOW_BUILD)/results/asap7/$(LEVEL)/base
FLOW_DONT_USE := $(shell sed -n 's/^set dont_use {\(.*\)}/\1/p' flow/settings.tcl)
FLOW_ORFS_SETTINGS := NUM_CORES=8 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(FLOW_LEVEL_ORFS)
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) $(FLOW_ORFS_SETTINGS)
FLOW_SDC := constraints/ostuni_dmc.func.sdc
FLOW_RTL := $(FLOW_RTL_LIST) $(shell sed -e 's/\#.*//' $(FLOW_RTL_LIST) 2>/dev/null) $(wildcard rtl/*.svh)
FLOW_COMMON := flow/settings.tcl flow/scripts/common.tcl $(FLOW_LEVEL_SETTINGS)

# STAMPS

# Each stage reruns when the contents of its inputs change, not their dates, so a fresh
# checkout rebuilds nothing that is current.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(2)"; cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,$(FLOW_ORFS_SETTINGS),$(FLOW_RTL) flow/config.mk flow/scripts/synth_memories.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,floorplan,,$(FLOW_COMMON) flow/scripts/floorplan.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,global_place,,$(FLOW_COMMON) flow/scripts/global_place.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,resize,,$(FLOW_COMMON) flow/scripts/resize.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,detail_place,,$(FLOW_COMMON) flow/scripts/detail_place.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,report,,$(FLOW_COMMON) flow/scripts/report.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,image,,$(FLOW_COMMON) flow/scripts/image.tcl))
$(eval $(call flow_stamp,path_classes,,$(FLOW_COMMON) flow/backend_settings.tcl flow/scripts/path_classes.tcl $(FLOW_SDC)))

# STAGES

# A stage runs as $(call flow_run,script,log,variables).
flow_run = mkdir -p $(FLOW_PNR)/logs && $(3) openroad -exit -no_init flow/scripts/$(1).tcl \
	> $(FLOW_PNR)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_PNR)/logs/$(2).log; exit 1; }

# The setup path classes of a database run as $(call classes_run,database,parasitics,name,variables).
classes_run = mkdir -p $(FLOW_PNR)/reports && $(call flow_run,path_classes,classes_$(3),INPUT_DB=$(1) SDC=$(FLOW_SDC) \
	PARASITICS=$(2) REPORT=$(FLOW_PNR)/reports/classes_$(3).rpt $(4)) && cat $(FLOW_PNR)/reports/classes_$(3).rpt

.PHONY: synth floorplan global-place place flow-report flow-image flow-congestion flow-check flow-check-fault synth-count

synth: $(FLOW_SYNTH)/1_synth.odb
$(FLOW_SYNTH)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	rm -rf $(FLOW_SYNTH) $(FLOW_BUILD)/logs/asap7/$(LEVEL)/base $(FLOW_BUILD)/reports/asap7/$(LEVEL)/base
	$(FLOW_ORFS) synth
	cp $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_SYNTH)/1_synth.v
	grep -A4 'cells$$' $(FLOW_BUILD)/reports/asap7/$(LEVEL)/base/synth_stat.txt | head -1

# The layout follows the netlist's contents, so a synthesis that gives the same netlist again
# reruns no layout stage. Source-line attributes are left out, since they move with the RTL's text.
$(FLOW_STAMPS)/netlist.sha: $(FLOW_SYNTH)/1_synth.odb
	@grep -v '^ *(\* src = "[^"]*" \*)$$' $(FLOW_SYNTH)/1_synth.v | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

floorplan: $(FLOW_PNR)/2_floorplan.odb
$(FLOW_PNR)/2_floorplan.odb: $(FLOW_STAMPS)/netlist.sha $(FLOW_STAMPS)/floorplan.sha
	$(call flow_run,floorplan,2_floorplan,SYNTH_DB=$(FLOW_SYNTH)/1_synth.odb SDC=$(FLOW_SDC) OUTPUT_DB=$@)

global-place: $(FLOW_PNR)/3_1_global_place.odb
$(FLOW_PNR)/3_1_global_place.odb: $(FLOW_PNR)/2_floorplan.odb $(FLOW_STAMPS)/global_place.sha
	$(call flow_run,global_place,3_1_global_place,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@)

$(FLOW_PNR)/3_2_resized.odb: $(FLOW_PNR)/3_1_global_place.odb $(FLOW_STAMPS)/resize.sha
	$(call flow_run,resize,3_2_resized,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@)

$(FLOW_PNR)/3_3_detail_place.odb: $(FLOW_PNR)/3_2_resized.odb $(FLOW_STAMPS)/detail_place.sha
	$(call flow_run,detail_place,3_3_detail_place,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@)

place: $(FLOW_PNR)/3_place.odb flow-report $(FLOW_PNR)/reports/classes_place.rpt
$(FLOW_PNR)/3_place.odb: $(FLOW_PNR)/3_3_detail_place.odb
	cp $< $@
	cp $(FLOW_SDC) $(FLOW_PNR)/3_place.sdc

flow-report: $(FLOW_PNR)/reports/timing.rpt
$(FLOW_PNR)/reports/timing.rpt: $(FLOW_PNR)/3_place.odb $(FLOW_STAMPS)/report.sha
	$(call flow_run,report,report,INPUT_DB=$< SDC=$(FLOW_SDC) REPORT_DIR=$(@D))
	cat $@

# The clock is still ideal at placement.
$(FLOW_PNR)/reports/classes_place.rpt: $(FLOW_PNR)/3_place.odb $(FLOW_STAMPS)/path_classes.sha
	$(call classes_run,$<,placement,place,IDEAL_CLOCK=1)

flow-image: $(FLOW_PNR)/reports/place.png
$(FLOW_PNR)/reports/place.png: $(FLOW_PNR)/3_place.odb $(FLOW_STAMPS)/image.sha
	$(call flow_run,image,image,QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$@)

# CHECKS

# Global routing of the placed layout, for its congestion only
flow-congestion: $(FLOW_PNR)/3_place.odb
	$(call flow_run,global_route,global_route,INPUT_DB=$< REPORT_DIR=$(FLOW_PNR)/reports)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_PNR)/logs/global_route.log

# CI checks the derivative on its global placement (CHECK_PLACED), to stay within its time.
CHECK_PLACED ?= $(FLOW_PNR)/3_place.odb

flow-check: $(CHECK_PLACED)
	$(call flow_run,check,check,INPUT_DB=$< SYNTH_DB=$(FLOW_SYNTH)/1_synth.odb)
	tail -1 $(FLOW_PNR)/logs/check.log

# The check must refuse a layout with one frame macro turned, and the stages' own checks an SDC
# with an empty match, an unclocked flop, overlapping macros and an open supply pin.
flow-check-fault: $(CHECK_PLACED)
	$(call flow_run,turn_macro,turn_macro,INPUT_DB=$< OUTPUT_DB=$(FLOW_PNR)/turned.odb)
	if INPUT_DB=$(FLOW_PNR)/turned.odb SYNTH_DB=$(FLOW_SYNTH)/1_synth.odb openroad -exit -no_init flow/scripts/check.tcl \
		> $(FLOW_PNR)/logs/check_fault.log 2>&1; then \
		echo "flow check passed a turned macro"; exit 1; fi
	grep -q 'oriented' $(FLOW_PNR)/logs/check_fault.log
	grep 'FLW-020[01]' $(FLOW_PNR)/logs/check_fault.log
	mkdir -p $(FLOW_PNR)/faults
	$(call flow_run,check_faults,check_faults,INPUT_DB=$< SDC=$(FLOW_SDC) WORK_DIR=$(FLOW_PNR)/faults)
	grep 'FLW-0222' $(FLOW_PNR)/logs/check_faults.log

# Every input port that drives a load must be timed for setup and hold in one of the sign-off
# modes. The check must refuse a shift mode that holds scan_en high.
PORT_MODES := func constraints/ostuni_dmc.func.sdc shift constraints/ostuni_dmc.shift.sdc
.PHONY: port-modes port-modes-fault
port-modes: $(CHECK_PLACED)
	mkdir -p $(FLOW_PNR)/ports
	$(call flow_run,port_modes,port_modes,INPUT_DB=$< WORK_DIR=$(FLOW_PNR)/ports PORT_MODES="$(PORT_MODES)")
	tail -1 $(FLOW_PNR)/logs/port_modes.log

port-modes-fault: $(CHECK_PLACED)
	mkdir -p $(FLOW_PNR)/ports_fault
	printf 'source constraints/ostuni_dmc.shift.sdc\nset_case_analysis 1 [get_ports scan_en]\n' \
		> $(FLOW_PNR)/ports_fault/held_scan_en.sdc
	if INPUT_DB=$< WORK_DIR=$(FLOW_PNR)/ports_fault \
		PORT_MODES="func constraints/ostuni_dmc.func.sdc shift $(FLOW_PNR)/ports_fault/held_scan_en.sdc" \
		openroad -exit -no_init flow/scripts/port_modes.tcl > $(FLOW_PNR)/logs/port_modes_fault.log 2>&1; then \
		echo "port timing passed a shift mode with scan_en held"; exit 1; fi
	grep 'FLW-0234.*scan_en' $(FLOW_PNR)/logs/port_modes_fault.log

# CELL COUNT

# Cells by unit at FRAME_BANKS of 8, 7 and 6, from hierarchical syntheses of their own, or of
# the derivative as built.
ifeq ($(LEVEL),ostuni_dmc)
synth-count:
	for banks in 8 7 6; do \
		rm -rf $(FLOW_BUILD)/results/asap7/ostuni_dmc/count$$banks; \
		$(FLOW_ORFS) FLOW_VARIANT=count$$banks SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
			"VERILOG_TOP_PARAMS=FRAME_BANKS $$banks" synth > $(FLOW_BUILD)/count$$banks.log 2>&1 || exit 1; \
		python3 flow/scripts/unit_cells.py $$banks $(FLOW_BUILD)/reports/asap7/ostuni_dmc/count$$banks/synth_stat.txt; \
	done
else
synth-count:
	rm -rf $(FLOW_BUILD)/results/asap7/$(LEVEL)/count
	$(FLOW_ORFS) FLOW_VARIANT=count SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth > $(FLOW_BUILD)/count.log 2>&1
	python3 flow/scripts/unit_cells.py 8 $(FLOW_BUILD)/reports/asap7/$(LEVEL)/count/synth_stat.txt $(LEVEL)
endif

FORCE:
