# SETTINGS

BACKEND_COMMON := $(FLOW_COMMON) flow/backend_settings.tcl
BACKEND_SDC := constraints/ostuni_dmc.func.sdc constraints/ostuni_dmc.shift.sdc
BACKEND_REPORTS := $(FLOW_PNR)/reports
FLOW_VIEWS := build/views
KLAYOUT_DIR := $(FLOW_BUILD)/klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram_256x128 fakeram_32x46 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_EDITS ?= flow/scripts/eco_port_buffers.tcl

$(eval $(call flow_stamp,cts,,$(BACKEND_COMMON) flow/scripts/cts.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,route_global,,$(BACKEND_COMMON) flow/scripts/route_global.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,route,,$(BACKEND_COMMON) flow/scripts/route.tcl flow/scripts/fill.tcl))
$(eval $(call flow_stamp,final,,$(BACKEND_COMMON) flow/scripts/final.tcl))
$(eval $(call flow_stamp,gds,$(GDS_LEFS) $(GDS_CELLS),$(PLATFORM_DIR)/KLayout/asap7.lyt))
$(eval $(call flow_stamp,timing,,$(BACKEND_COMMON) flow/scripts/timing.tcl flow/scripts/clock_slew.tcl $(BACKEND_SDC)))
$(eval $(call flow_stamp,extract,,$(FLOW_COMMON) flow/scripts/extract.tcl))
$(eval $(call flow_stamp,eco,$(ECO_EDITS),$(BACKEND_COMMON) flow/scripts/eco.tcl $(FLOW_SDC) $(ECO_EDITS)))
$(eval $(call flow_stamp,eco_route,,$(BACKEND_COMMON) flow/scripts/eco_route.tcl flow/scripts/fill.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,eco_vt,,$(BACKEND_COMMON) flow/scripts/eco_vt.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,views,,$(BACKEND_COMMON) flow/scripts/views.tcl flow/scripts/port_timing.tcl $(BACKEND_SDC)))
$(eval $(call flow_stamp,route_gate,,$(BACKEND_COMMON) flow/scripts/route_gate.tcl $(BACKEND_SDC)))
$(eval $(call flow_stamp,route_drift,,$(BACKEND_COMMON) flow/scripts/route_drift.tcl $(FLOW_SDC)))
$(eval $(call flow_stamp,route_classes,,$(FLOW_COMMON) flow/scripts/route_classes.tcl))

# Never two detailed routes at once: each takes about 30 GB of the machine's 48 GB, and the two
# levels are built by make runs of their own.
ROUTE_LOCK := flock build/route.lock

# A timing report runs as $(call timing_run,database,mode,parasitics,name).
timing_run = $(call flow_run,timing,timing_$(4)_$(2),INPUT_DB=$(1) SDC=constraints/ostuni_dmc.$(2).sdc MODE=$(2) \
	PARASITICS=$(3) REPORT=$(BACKEND_REPORTS)/timing_$(4)_$(2).rpt) && cat $(BACKEND_REPORTS)/timing_$(4)_$(2).rpt

.PHONY: cts route global-route final gds eco views signoff backend-timing

# CLOCK TREE

cts: $(BACKEND_REPORTS)/timing_cts_func.rpt $(BACKEND_REPORTS)/clock_slew_cts.rpt $(BACKEND_REPORTS)/classes_cts.rpt
$(FLOW_PNR)/4_cts.odb: $(FLOW_PNR)/3_place.odb $(FLOW_PNR)/reports/classes_place.rpt $(FLOW_STAMPS)/cts.sha
	$(call flow_run,cts,4_cts,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@)
	grep -A17 'ss lead' $(FLOW_PNR)/logs/4_cts.log

$(BACKEND_REPORTS)/timing_cts_func.rpt: $(FLOW_PNR)/4_cts.odb $(FLOW_STAMPS)/timing.sha
	mkdir -p $(@D)
	$(call timing_run,$<,func,placement,cts)

$(BACKEND_REPORTS)/classes_cts.rpt: $(FLOW_PNR)/4_cts.odb $(FLOW_STAMPS)/path_classes.sha
	$(call classes_run,$<,placement,cts)

# Clock-pin slew at TT, in a session of its own
$(BACKEND_REPORTS)/clock_slew_cts.rpt: $(FLOW_PNR)/4_cts.odb $(FLOW_STAMPS)/timing.sha
	mkdir -p $(@D)
	$(call flow_run,clock_slew,clock_slew_cts,INPUT_DB=$< SDC=$(FLOW_SDC) PARASITICS=placement REPORT=$@)

$(BACKEND_REPORTS)/clock_slew_final.rpt: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/timing.sha
	$(call flow_run,clock_slew,clock_slew_final,INPUT_DB=$< SDC=$(FLOW_SDC) PARASITICS=$(FLOW_PNR)/6_final.spef REPORT=$@)

# ROUTING

global-route: $(FLOW_PNR)/5_1_grt.odb $(BACKEND_REPORTS)/classes_grt.rpt $(BACKEND_REPORTS)/route_gate.rpt
$(FLOW_PNR)/5_1_grt.odb: $(FLOW_PNR)/4_cts.odb $(BACKEND_REPORTS)/classes_cts.rpt $(FLOW_STAMPS)/route_global.sha
	mkdir -p $(BACKEND_REPORTS)
	$(call flow_run,route_global,5_1_grt,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@ REPORT_DIR=$(BACKEND_REPORTS))
	grep -A12 'Final congestion report' $(FLOW_PNR)/logs/5_1_grt.log | tail -11

$(BACKEND_REPORTS)/classes_grt.rpt: $(FLOW_PNR)/5_1_grt.odb $(FLOW_STAMPS)/path_classes.sha
	$(call classes_run,$<,global_route,grt)

# Detailed routing starts only when the global route meets the gate (route_gate.tcl) in both modes.
# ROUTE_GATE=report routes a closed gate anyway, to measure the rest of the flow, and says so.
ROUTE_GATE ?= stop
# Clock-pin slew is read at TT on the global route, in a session of its own; in runs/12 that read
# was 2.7 ps above the routed one on the mean, so the gate holds it to the limit itself.
$(BACKEND_REPORTS)/route_gate.rpt: $(FLOW_PNR)/5_1_grt.odb $(FLOW_STAMPS)/route_gate.sha $(FLOW_STAMPS)/timing.sha
	$(call flow_run,route_gate,route_gate_func,MODE=func INPUT_DB=$< REPORT=$@.func \
		SLACKS=$(BACKEND_REPORTS)/route_gate_slacks.txt)
	$(call flow_run,route_gate,route_gate_shift,MODE=shift INPUT_DB=$< REPORT=$@.shift)
	$(call flow_run,clock_slew,clock_slew_grt,INPUT_DB=$< SDC=$(FLOW_SDC) PARASITICS=global_route \
		REPORT=$(BACKEND_REPORTS)/clock_slew_grt.rpt)
	awk 'NR == 1 { if ($$0 !~ /^clock pins [0-9]+, worst slew .* [0-9]+ over the [0-9.]+ ps limit at TT$$/) exit 1; \
		over = $$(NF - 7); print; print (over > 0 ? "GATE CLOSED in clock: " over " clock pins over the limit at TT" : "GATE OPEN in clock"); \
		found = 1 } END { if (!found) exit 1 }' $(BACKEND_REPORTS)/clock_slew_grt.rpt > $@.clock \
		|| { echo "clock_slew_grt.rpt has no reading"; exit 1; }
	cat $@.func $@.shift $@.clock > $@.new && rm $@.func $@.shift $@.clock
	cat $@.new
	if grep -q 'GATE CLOSED' $@.new; then \
		if [ "$(ROUTE_GATE)" = stop ]; then echo "detailed routing gated, see $@.new"; exit 1; fi; \
		echo "GATE CLOSED, routed anyway: ROUTE_GATE=$(ROUTE_GATE)" >> $@.new; fi
	mv $@.new $@

# The derivative's gate also holds each setup path class to a margin of its own, from its drift
# report (route_drift_classes.rpt) once it has one.
ifneq ($(LEVEL),ostuni_dmc)
ROUTE_CLASS_GATE := $(BACKEND_REPORTS)/route_gate_classes.rpt
ROUTE_CLASS_DRIFT := $(BACKEND_REPORTS)/route_drift_classes.rpt
endif
route_classes = FLOW_SETTINGS=$(CURDIR)/$(FLOW_LEVEL_SETTINGS) tclsh flow/scripts/route_classes.tcl

$(BACKEND_REPORTS)/route_gate_classes.rpt: $(BACKEND_REPORTS)/classes_grt.rpt $(FLOW_STAMPS)/route_classes.sha
	$(route_classes) gate $< > $@.new || { cat $@.new; exit 1; }
	cat $@.new
	grep -q '^GATE OPEN in classes$$' $@.new || grep -q '^GATE CLOSED in classes: ' $@.new \
		|| { echo "route_gate_classes.rpt has no verdict"; exit 1; }
	if grep -q 'GATE CLOSED' $@.new; then \
		if [ "$(ROUTE_GATE)" = stop ]; then echo "detailed routing gated, see $@.new"; exit 1; fi; \
		echo "GATE CLOSED, routed anyway: ROUTE_GATE=$(ROUTE_GATE)" >> $@.new; fi
	mv $@.new $@

$(BACKEND_REPORTS)/route_drift_classes.rpt: $(BACKEND_REPORTS)/classes_grt.rpt $(BACKEND_REPORTS)/classes_route.rpt \
		$(FLOW_STAMPS)/route_classes.sha
	$(route_classes) drift $^ > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The class gate must refuse a report with a line it cannot read.
.PHONY: route-classes-fault
route-classes-fault:
	mkdir -p build/faults
	printf 'SETUP PATH CLASSES at ss, endpoints under 30 ps, parasitics: global_route\n1 endpoints in 1 classes\nstart end count worst\nu_decoder u_crossbar one 12.0\n' \
		> build/faults/classes_unread.rpt
	if FLOW_SETTINGS=$(CURDIR)/flow/ostuni_dmc_b8.tcl tclsh flow/scripts/route_classes.tcl gate build/faults/classes_unread.rpt \
		> build/faults/classes_unread.log; then echo "the class gate passed an unread line"; exit 1; fi
	grep 'FAIL route-classes: unread line' build/faults/classes_unread.log

route: $(FLOW_PNR)/5_route.odb
$(FLOW_PNR)/5_route.odb: $(FLOW_PNR)/5_1_grt.odb $(BACKEND_REPORTS)/classes_grt.rpt $(BACKEND_REPORTS)/route_gate.rpt \
		$(ROUTE_CLASS_GATE) $(FLOW_STAMPS)/route.sha
	$(call flow_run,route,5_route,INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(BACKEND_REPORTS) $(ROUTE_LOCK))
	grep 'FLW-04' $(FLOW_PNR)/logs/5_route.log

# ECO

# A round of edits on the extracted routed database: ECO_EDITS, or setup and hold repair when it is
# set empty. Its route lays every signal net again along the guides (see eco_route.tcl), so it
# always runs.
eco: $(FLOW_PNR)/5_4_eco_vt.odb
$(FLOW_PNR)/5_route.spef: $(FLOW_PNR)/5_route.odb $(FLOW_STAMPS)/extract.sha
	$(call flow_run,extract,5_route_extract,INPUT_DB=$< SPEF=$@.new) && mv $@.new $@

# The gate's worst endpoints on the routed parasitics, for the gate's margins
$(BACKEND_REPORTS)/route_drift.rpt: $(FLOW_PNR)/5_route.spef $(BACKEND_REPORTS)/route_gate.rpt $(FLOW_STAMPS)/route_drift.sha
	$(call flow_run,route_drift,route_drift,INPUT_DB=$(FLOW_PNR)/5_route.odb SPEF=$< \
		SLACKS=$(BACKEND_REPORTS)/route_gate_slacks.txt REPORT=$@)
	cat $@

$(BACKEND_REPORTS)/classes_route.rpt: $(FLOW_PNR)/5_route.spef $(FLOW_STAMPS)/path_classes.sha
	$(call classes_run,$(FLOW_PNR)/5_route.odb,$<,route)

# Clock-pin slew at TT on the first route, for the ECO's clock-pin buffers
$(BACKEND_REPORTS)/clock_slew_route.rpt: $(FLOW_PNR)/5_route.spef $(FLOW_STAMPS)/timing.sha
	$(call flow_run,clock_slew,clock_slew_route,INPUT_DB=$(FLOW_PNR)/5_route.odb SDC=$(FLOW_SDC) PARASITICS=$< REPORT=$@)

$(FLOW_PNR)/5_3_eco_edits.odb: $(FLOW_PNR)/5_route.odb $(FLOW_PNR)/5_route.spef $(FLOW_STAMPS)/eco.sha \
		$(BACKEND_REPORTS)/route_drift.rpt $(BACKEND_REPORTS)/classes_route.rpt $(BACKEND_REPORTS)/clock_slew_route.rpt \
		$(ROUTE_CLASS_DRIFT)
	$(call flow_run,eco,5_3_eco_edits,INPUT_DB=$< SPEF=$(FLOW_PNR)/5_route.spef SDC=$(FLOW_SDC) OUTPUT_DB=$@ \
		REPORT_DIR=$(BACKEND_REPORTS) EDITS=$(or $(ECO_EDITS),) CLOCK_SLEW_REPORT=$(BACKEND_REPORTS)/clock_slew_route.rpt)
	grep 'FLW-06' $(FLOW_PNR)/logs/5_3_eco_edits.log

$(FLOW_PNR)/5_3_eco.odb: $(FLOW_PNR)/5_3_eco_edits.odb $(FLOW_STAMPS)/eco_route.sha
	$(call flow_run,eco_route,5_3_eco_route,INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT_DB=$@ REPORT_DIR=$(BACKEND_REPORTS) $(ROUTE_LOCK))
	grep 'FLW-06' $(FLOW_PNR)/logs/5_3_eco_route.log

# Setup left short by the ECO route is mended by threshold voltage swaps alone, which need no wire.
$(FLOW_PNR)/5_3_eco.spef: $(FLOW_PNR)/5_3_eco.odb $(FLOW_STAMPS)/extract.sha
	$(call flow_run,extract,5_3_eco_extract,INPUT_DB=$< SPEF=$@.new) && mv $@.new $@

ECO_VT = INPUT_DB=$(FLOW_PNR)/5_3_eco.odb SPEF=$(FLOW_PNR)/5_3_eco.spef SDC=$(FLOW_SDC) SWAPS=$(FLOW_PNR)/5_4_eco_vt.swaps
$(FLOW_PNR)/5_4_eco_vt.swaps: $(FLOW_PNR)/5_3_eco.odb $(FLOW_PNR)/5_3_eco.spef $(FLOW_STAMPS)/eco_vt.sha
	$(call flow_run,eco_vt,5_4_eco_vt_choose,$(ECO_VT) STEP=choose)

$(FLOW_PNR)/5_4_eco_vt.odb: $(FLOW_PNR)/5_4_eco_vt.swaps
	$(call flow_run,eco_vt,5_4_eco_vt,$(ECO_VT) STEP=apply OUTPUT_DB=$@)
	grep 'FLW-063' $(FLOW_PNR)/logs/5_4_eco_vt.log

# The swaps must stay within their footprints: the stage must refuse a cell sized up.
.PHONY: eco-vt-fault
eco-vt-fault: $(FLOW_PNR)/5_4_eco_vt.swaps
	if FAULT=1 $(ECO_VT) STEP=apply OUTPUT_DB=$(FLOW_PNR)/eco_vt_fault.odb \
		openroad -exit -no_init flow/scripts/eco_vt.tcl > $(FLOW_PNR)/logs/eco_vt_fault.log 2>&1; then \
		echo "the threshold voltage ECO passed a cell sized up"; exit 1; fi
	grep 'FLW-0631' $(FLOW_PNR)/logs/eco_vt_fault.log

# The router's own checker over the final layout, for the markers that its count during the route
# missed. It takes about half an hour, so it is not part of make signoff.
.PHONY: route-check
route-check: $(FLOW_PNR)/6_final.odb
	$(call flow_run,route_check,route_check,INPUT_DB=$< REPORT_DIR=$(BACKEND_REPORTS) $(ROUTE_LOCK))
	grep 'FLW-041[23]' $(FLOW_PNR)/logs/route_check.log

# FINAL DATABASE, NETLISTS AND PARASITICS

# The DEF goes beside the GDS, since the layer file finds its LEFs relative to the DEF.
final: $(FLOW_PNR)/6_final.gds $(BACKEND_REPORTS)/timing_final_func.rpt $(BACKEND_REPORTS)/timing_final_shift.rpt \
	$(BACKEND_REPORTS)/clock_slew_final.rpt $(BACKEND_REPORTS)/final.png $(BACKEND_REPORTS)/classes_final.rpt
$(FLOW_PNR)/6_final.odb: $(FLOW_PNR)/5_4_eco_vt.odb $(FLOW_STAMPS)/final.sha
	$(call flow_run,final,6_final,INPUT_DB=$< OUTPUT_DB=$@ DEF=$(FLOW_PNR)/6_final.def \
		NETLIST=$(FLOW_PNR)/6_final.v SPEF=$(FLOW_PNR)/6_final.spef)

$(BACKEND_REPORTS)/classes_final.rpt: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/path_classes.sha
	$(call classes_run,$<,$(FLOW_PNR)/6_final.spef,final)

$(BACKEND_REPORTS)/final.png: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/image.sha
	$(call flow_run,image,image_final,QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$@ WIRES=1)

$(BACKEND_REPORTS)/timing_final_%.rpt: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/timing.sha
	$(call timing_run,$<,$*,$(FLOW_PNR)/6_final.spef,final)

# KLayout takes the format from the file name, so the file in progress ends in .gds too.
gds: $(FLOW_PNR)/6_final.gds
$(FLOW_PNR)/6_final.gds: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/gds.sha
	mkdir -p $(KLAYOUT_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(KLAYOUT_DIR)/asap7.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_PNR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(FLOW_PNR)/6_final.def -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(KLAYOUT_DIR)/asap7.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_PNR)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(FLOW_PNR)/logs/6_gds.log; exit 1; }
	if grep '^Warning:' $(FLOW_PNR)/logs/6_gds.log | grep -v 'DEF UNITS does not match'; then \
		echo "the DEF was read with missing LEF data"; exit 1; fi
	mv $(@:.gds=.new.gds) $@

# HAND-OFF VIEWS

# Each view is read back in a tool session of its own before it takes its place in build/views,
# so an unreadable view stops make.
VIEW_CORNERS := ss tt ff
COMPARE_CORNERS := ss ff
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)
VIEW_CHECKS := flow/scripts/views_sta.tcl flow/scripts/views_lef_check.tcl flow/scripts/views_lib_check.tcl \
	flow/scripts/views_gds_check.py flow/scripts/views_scan.tcl flow/scripts/views_netlist_check.tcl \
	flow/scripts/views_compare.tcl flow/scripts/views_pins.tcl flow/scripts/port_timing.tcl
$(eval $(call flow_stamp,view_checks,,$(FLOW_COMMON) $(VIEW_CHECKS)))

# An OpenSTA session runs as $(call view_sta,script,log,variables).
view_sta = mkdir -p $(FLOW_PNR)/logs && $(3) sta -no_init -exit flow/scripts/$(1).tcl \
	> $(FLOW_PNR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_PNR)/logs/$(2).log; exit 1; }

# A session that must fail runs as $(call view_sta_fails,script,log,variables).
view_sta_fails = mkdir -p $(FLOW_PNR)/logs && if $(3) sta -no_init -exit flow/scripts/$(1).tcl \
	> $(FLOW_PNR)/logs/$(2).log 2>&1; then echo "FAIL $(2): a damaged model passed"; exit 1; fi; \
	grep '^FAIL' $(FLOW_PNR)/logs/$(2).log || { echo "FAIL $(2): no verdict"; exit 1; }

views: $(FLOW_VIEWS)/ostuni_dmc.gds $(FLOW_VIEWS)/ostuni_dmc.lef $(FLOW_VIEWS)/ostuni_dmc.v \
	$(FLOW_VIEWS)/ostuni_dmc_physical.v $(FLOW_VIEWS)/ostuni_dmc.spef \
	$(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/ostuni_dmc_$(corner)_late.lib $(FLOW_VIEWS)/ostuni_dmc_$(corner)_early.lib) \
	$(foreach corner,$(COMPARE_CORNERS),$(FLOW_VIEWS)/ostuni_dmc_$(corner).compare.tsv) \
	$(FLOW_VIEWS)/ostuni_dmc.scan $(FLOW_VIEWS)/ostuni_dmc.func.sdc $(FLOW_VIEWS)/ostuni_dmc.shift.sdc

# The outline and pin labels come from the LEF view, and the layer numbers from the kit's map.
$(FLOW_VIEWS)/ostuni_dmc.gds: $(FLOW_PNR)/6_final.gds $(FLOW_VIEWS)/ostuni_dmc.lef $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	cp $< $(@:.gds=.new.gds)
	$(VIEW_PYTHON) flow/scripts/views_gds_check.py $(@:.gds=.new.gds) $(FLOW_VIEWS)/ostuni_dmc.lef \
		$(PLATFORM_DIR)/KLayout/asap7.lyt || { rm -f $(@:.gds=.new.gds); exit 1; }
	mv $(@:.gds=.new.gds) $@

# The functional netlist leaves out fill, decap and tap cells, and serves simulation and timing.
# The Liberty read-backs link it. The physical netlist keeps them with their supplies for LVS.
$(FLOW_VIEWS)/ostuni_dmc.v: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/views.sha
	mkdir -p $(@D)
	$(call flow_run,views,views_netlist,INPUT_DB=$< VIEW=netlist OUTPUT=$(@:.v=.new.v))
	mv $(@:.v=.new.v) $@

$(FLOW_VIEWS)/ostuni_dmc_physical.v: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	cp $(FLOW_PNR)/6_final_power.v $(@:.v=.new.v)
	$(call view_sta,views_netlist_check,views_physical_check,NETLIST=$(@:.v=.new.v) DEF=$(FLOW_PNR)/6_final.def)
	tail -1 $(FLOW_PNR)/logs/views_physical_check.log
	mv $(@:.v=.new.v) $@

$(FLOW_VIEWS)/ostuni_dmc.spef: $(FLOW_PNR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_PNR)/6_final.spef $@

$(FLOW_VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/ostuni_dmc.lef: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/views.sha $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	$(call flow_run,views,views_lef,INPUT_DB=$< VIEW=lef OUTPUT=$(@:.lef=.new.lef))
	$(call flow_run,views_lef_check,views_lef_check,INPUT_DB=$< LEF=$(@:.lef=.new.lef))
	grep FLW-0323 $(FLOW_PNR)/logs/views_lef_check.log
	mv $(@:.lef=.new.lef) $@

# One session for each corner, so that no view takes another corner's clock to output. Each
# library of the pair is read back with the functional netlist.
$(FLOW_VIEWS)/ostuni_dmc_%_late.lib $(FLOW_VIEWS)/ostuni_dmc_%_early.lib: $(FLOW_PNR)/6_final.odb \
		$(FLOW_VIEWS)/ostuni_dmc.v $(FLOW_STAMPS)/views.sha $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	$(call flow_run,views,views_$*,INPUT_DB=$< VIEW=timing CORNER=$* SPEF=$(FLOW_PNR)/6_final.spef SDC=$(FLOW_SDC) \
		OUTPUT=$(FLOW_VIEWS)/ostuni_dmc_$*_late.new.lib EARLY=$(FLOW_VIEWS)/ostuni_dmc_$*_early.new.lib)
	grep FLW-033 $(FLOW_PNR)/logs/views_$*.log
	for side in late early; do \
		$(call view_sta,views_lib_check,views_$*_$${side}_check,CORNER=$* DEF=$(FLOW_PNR)/6_final.def \
			LIBERTY=$(FLOW_VIEWS)/ostuni_dmc_$*_$${side}.new.lib NETLIST=$(FLOW_VIEWS)/ostuni_dmc.v); \
		tail -1 $(FLOW_PNR)/logs/views_$*_$${side}_check.log; \
	done
	mv $(FLOW_VIEWS)/ostuni_dmc_$*_late.new.lib $(FLOW_VIEWS)/ostuni_dmc_$*_late.lib
	mv $(FLOW_VIEWS)/ostuni_dmc_$*_early.new.lib $(FLOW_VIEWS)/ostuni_dmc_$*_early.lib

$(BACKEND_REPORTS)/pins.tsv: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	$(call flow_run,views_pins,views_pins,INPUT_DB=$< PINS=$@)

# The models are compared with sign-off timing of the final database at every port, in setup,
# hold and both clock-to-output figures. The comparison is also run on a model without one arc
# and on one that is optimistic at one port, and must fail on both.
compare_model = STAGE=model CORNER=$(1) LATE=$(2) EARLY=$(FLOW_VIEWS)/ostuni_dmc_$(1)_early.lib \
	FIGURES=$(BACKEND_REPORTS)/compare_model_$(1).tsv SIGNOFF=$(BACKEND_REPORTS)/compare_signoff_$(1).tsv \
	PINS=$(BACKEND_REPORTS)/pins.tsv REPORT=$(3)
$(FLOW_VIEWS)/ostuni_dmc_%.compare.tsv: $(FLOW_VIEWS)/ostuni_dmc_%_late.lib $(FLOW_VIEWS)/ostuni_dmc_%_early.lib \
		$(FLOW_VIEWS)/ostuni_dmc.v $(BACKEND_REPORTS)/pins.tsv $(FLOW_STAMPS)/view_checks.sha
	$(call view_sta,views_compare,views_compare_signoff_$*,STAGE=signoff CORNER=$* NETLIST=$(FLOW_VIEWS)/ostuni_dmc.v \
		SPEF=$(FLOW_PNR)/6_final.spef SDC=$(FLOW_SDC) FIGURES=$(BACKEND_REPORTS)/compare_signoff_$*.tsv)
	$(call view_sta,views_compare,views_compare_model_$*,$(call compare_model,$*,$<,$@.new))
	tail -1 $(FLOW_PNR)/logs/views_compare_model_$*.log
	for kind in no_arc optimistic; do \
		$(call view_sta,views_compare,views_damage_$*_$${kind},STAGE=damage KIND=$${kind} LIBERTY=$< \
			OUTPUT=$(FLOW_VIEWS)/ostuni_dmc_$*_late.$${kind}.lib); \
		$(call view_sta_fails,views_compare,views_compare_$*_$${kind},$(call compare_model,$*,$(FLOW_VIEWS)/ostuni_dmc_$*_late.$${kind}.lib,$@.$${kind})); \
	done
	$(call view_sta_fails,views_lib_check,views_$*_no_arc_check,CORNER=$* DEF=$(FLOW_PNR)/6_final.def \
		LIBERTY=$(FLOW_VIEWS)/ostuni_dmc_$*_late.no_arc.lib NETLIST=$(FLOW_VIEWS)/ostuni_dmc.v)
	rm -f $(FLOW_VIEWS)/ostuni_dmc_$*_late.*.lib $@.no_arc $@.optimistic
	mv $@.new $@

$(FLOW_VIEWS)/ostuni_dmc.scan: $(FLOW_PNR)/6_final.odb $(FLOW_STAMPS)/view_checks.sha
	mkdir -p $(@D)
	$(call flow_run,views_scan,views_scan,INPUT_DB=$< OUTPUT=$@.new)
	grep FLW-0307 $(FLOW_PNR)/logs/views_scan.log
	grep '^chain' $@.new | awk '{print "length", $$8, "inverted", $$10}' | sort | uniq -c
	mv $@.new $@

# INTEGRATION NOTES

# The pin table and the summary of the model comparison, both included in the integration notes.
.PHONY: views-notes
views-notes: doc/integration_pins.rst doc/integration_timing.rst

doc/integration_pins.rst: $(FLOW_PNR)/6_final.odb flow/scripts/views_pins.tcl $(FLOW_COMMON)
	mkdir -p $(BACKEND_REPORTS)
	$(call flow_run,views_pins,views_pins_table,INPUT_DB=$< PINS=$(BACKEND_REPORTS)/pins_table.tsv TABLE=$@)

doc/integration_timing.rst: $(foreach corner,$(COMPARE_CORNERS),$(FLOW_VIEWS)/ostuni_dmc_$(corner).compare.tsv) \
		flow/scripts/views_compare.tcl
	$(call view_sta,views_compare,views_compare_table,STAGE=table TABLE=$@ \
		REPORTS="$(foreach corner,$(COMPARE_CORNERS),$(FLOW_VIEWS)/ostuni_dmc_$(corner).compare.tsv)")

# SIGN-OFF

# The project's own checks run on the final database whatever the verdict. SIGNOFF_ARGS=--record
# renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=
# The derivative's views follow at its closure.
signoff: $(FLOW_PNR)/6_final.gds final $(if $(filter ostuni_dmc,$(LEVEL)),views)
	status=0; signoff run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(FLOW_PNR)/6_final.odb SCAN_DB=$(FLOW_PNR)/6_final.odb \
		SCAN_NETLIST=build/checks/final/ostuni_dmc.v || status=1; \
	exit $$status
