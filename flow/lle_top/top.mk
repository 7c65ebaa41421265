# included by the root Makefile after the partition's rules, whose variables and stamp it uses

TOP_DIR ?= build/lle_top
TOP_SDC ?= constraints/lle_top.flow.sdc
TOP_MODES ?= full half shift
# the top's own timing view, which only the hand-off reads
TOP_VIEW_SDC ?= constraints/lle_top.view.sdc

# the partition's own files stay out of the top's synthesis; the package and
# the synchronizers serve both levels
TOP_COMMON_RTL = rtl/lle_pkg.sv rtl/lle_sync.sv rtl/lle_rst_sync.sv
TOP_RTL ?= $(filter-out $(filter-out $(TOP_COMMON_RTL),$(PORT_RTL)),$(call design_files,design.json))

# partition views, one session a corner, from the database that PORT_VIEW_STAGE names:
# final for the routed partition, placed for an early top (CI)
PORT_VIEWS ?= $(PORT_DIR)/views
PORT_VIEW_STAGE ?= final
PORT_VIEW_SDC ?= constraints/lle_port.view.sdc
PORT_VIEW_CORNERS = slow typical fast
view_corner_slow = SS
view_corner_typical = TT
view_corner_fast = FF
PORT_LEF = $(PORT_VIEWS)/lle_port.lef
PORT_LIBS = $(foreach name,$(PORT_VIEW_CORNERS),$(PORT_VIEWS)/lle_port.$(name).lib)

# macros' views, the partition's slow view last
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_LEF)
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PORT_VIEWS)/lle_port.slow.lib
TOP_MACRO_FAST_LIBS = $(PORT_VIEWS)/lle_port.fast.lib
TOP_SETUP = flow/lle_top/setup.tcl $(FLOW_LIB) $(TOOL_FILES) $(TOP_SDC) $(filter-out $(TOP_VIEW_SDC),$(wildcard constraints/*.sdc)) \
  $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_MACRO_FAST_LIBS)

.PHONY: views-port synth-top floorplan-top global-top place-top report-top check-top check-top-lanes \
  cts-top route-top eco-top gds-top final-top ir-top report-final-top check-top-shift-hold

views-port: $(PORT_LIBS) $(PORT_LEF)

$(PORT_VIEWS)/views.stamp: $(PORT_DIR)/$(PORT_VIEW_STAGE).odb flow/lle_port/views.tcl $(PORT_VIEW_SDC) \
  $(FLOW_LIB) $(TOOL_FILES) FORCE
	$(call stamp,$(PORT_VIEW_STAGE))

$(PORT_VIEWS)/lle_port.%.lib: $(PORT_VIEWS)/views.stamp | libs
	@mkdir -p $(PORT_VIEWS)/logs
	RESULTS_DIR=$(PORT_DIR) VIEWS_DIR=$(PORT_VIEWS) SDC_FILE=$(PORT_VIEW_SDC) CORNER=$(view_corner_$*) \
	  $(PNR_RUN) flow/lle_port/views.tcl 2>&1 | tee $(PORT_VIEWS)/logs/views.$*.log

# the slow corner's session writes the abstract too
$(PORT_LEF): $(PORT_VIEWS)/lle_port.slow.lib
	@test -f $@ || { echo "$@ missing: remove $< and run again"; exit 1; }

# top: synthesis with the partition as a black box
synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOOL_FILES) flow/lib/asap7.tcl $(TOP_MACRO_LEFS) \
  $(TOP_MACRO_LIBS) FORCE
	$(call stamp,VT_FLAVORS=$(VT_FLAVORS) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp | libs
	@test -n "$(TOP_RTL)" || { echo "no top RTL: design.json lists no files"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs
	DESIGN_TOP=lle_top RESULTS_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" RTL_PARAMS= SDC_FILE=$(TOP_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) MACRO_LIBS="$(TOP_MACRO_LIBS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  $(call SYNTH_RUN,$(TOP_DIR)) 2>&1 | tee $(TOP_DIR)/logs/synth.log
	cat $(TOP_DIR)/synth.counts

# top: layout stages, each from the database of the one before
TOP_STAGE = RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) PORT_VIEWS=$(PORT_VIEWS) $(PNR_RUN)

floorplan-top: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v flow/lle_top/floorplan.tcl flow/lle_top/macros.tcl \
  flow/lle_top/pdn.tcl $(TOP_SETUP) FORCE
	$(call stamp)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_STAGE) flow/lle_top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/floorplan.log

$(TOP_DIR)/floorplan.def $(TOP_DIR)/bumps.toml: $(TOP_DIR)/floorplan.odb

global-top: $(TOP_DIR)/global.odb

$(TOP_DIR)/global.stamp: $(TOP_DIR)/floorplan.odb flow/lle_top/global_place.tcl $(TOP_SETUP) FORCE
	$(call stamp)

$(TOP_DIR)/global.odb: $(TOP_DIR)/global.stamp
	$(TOP_STAGE) flow/lle_top/global_place.tcl 2>&1 | tee $(TOP_DIR)/logs/global_place.log

place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png $(PORT_LIBS)

$(TOP_DIR)/placed.stamp: $(TOP_DIR)/global.odb flow/lle_top/place.tcl $(TOP_SETUP) FORCE
	$(call stamp)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/placed.stamp
	$(TOP_STAGE) flow/lle_top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/place.log
	cat $(TOP_DIR)/reports/placed.clock_slack

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.odb

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/lib/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" $(DRAW) flow/lib/picture.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/picture.log

# placed timing in each mode, from the mode's own constraints
report-top: $(TOP_DIR)/placed.odb flow/lle_top/report.tcl
	for mode in $(TOP_MODES); do \
	  RESULTS_DIR=$(TOP_DIR) SDC_FILE=constraints/lle_top.$$mode.sdc MODE=$$mode PORT_VIEWS=$(PORT_VIEWS) \
	    $(PNR_RUN) flow/lle_top/report.tcl 2>&1 | tee $(TOP_DIR)/logs/report.$$mode.log; \
	done
	cat $(addprefix $(TOP_DIR)/reports/placed.,$(addsuffix .clock_slack,$(TOP_MODES)))

check-top: $(TOP_DIR)/placed.def
	python3 scripts/check_floorplan.py --level lle_top --floorplan $(TOP_DIR)/floorplan.def \
	  $(addprefix --lef ,$(TOP_MACRO_LEFS)) $<

# repair after placement may buffer a lane at the top, which only the final database shows
check-top-lanes: $(TOP_DIR)/final.def
	python3 scripts/check_floorplan.py --level lle_top --only lanes $(addprefix --lef ,$(TOP_MACRO_LEFS)) $< \
	  | tee $(TOP_DIR)/reports/lane_nets.txt

# top: clock trees, repair at the slow and fast corners
cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb flow/lle_top/cts.tcl flow/lle_top/clock.tcl $(TOP_SETUP) FORCE
	$(call stamp)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp | libs
	$(TOP_STAGE) flow/lle_top/cts.tcl 2>&1 | tee $(TOP_DIR)/logs/cts.log
	cat $(TOP_DIR)/reports/cts.clock_tree

# top: global route and repair, detailed route on M2 to M7 (M1 only at the pins), fill
route-top: $(TOP_DIR)/route.odb

$(TOP_DIR)/route_global.stamp: $(TOP_DIR)/cts.odb flow/lle_top/route.tcl flow/lle_top/clock.tcl $(TOP_SETUP) FORCE
	$(call stamp)

$(TOP_DIR)/route_global.odb: $(TOP_DIR)/route_global.stamp | libs
	$(TOP_STAGE) flow/lle_top/route.tcl 2>&1 | tee $(TOP_DIR)/logs/route.log

# detailed routing in a session of its own. ROUTE_DRC_ALLOWED lets a build with
# that many violations left go on, so that sign-off can judge it; it stays 0 by default.
ROUTE_DRC_ALLOWED ?= 0

$(TOP_DIR)/route.stamp: $(TOP_DIR)/route_global.odb flow/lle_top/detail_route.tcl flow/lle_top/wires.tcl \
  flow/lle_top/clock.tcl $(TOP_SETUP) FORCE
	$(call stamp,ROUTE_DRC_ALLOWED=$(ROUTE_DRC_ALLOWED))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp | libs
	ROUTE_DRC_ALLOWED=$(ROUTE_DRC_ALLOWED) $(TOP_STAGE) flow/lle_top/detail_route.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/detail_route.log

$(TOP_DIR)/route.def $(TOP_DIR)/route.spef: $(TOP_DIR)/route.odb

# top: scan and engine outputs padded for hold in shift. The flow's constraints
# leave a scan output untimed where its chain ends in a partition's PHY clock
# domain, and the top reads every output from the mean scan clock arrival over
# its own registers, where the whole block's mean, read flat with the partitions'
# netlists, is later. The scan inputs that end in a partition are timed in shift
# only flat, since the views hold scan_en at 0. The pads are found on the routed
# database at FF, where this hold is tightest, against both readings, and the ECO
# puts them in.
SHIFT_HOLD_SDC = constraints/lle_top.shift.sdc
SHIFT_HOLD_MARGIN ?= 10
SHIFT_HOLD_FLAT_MARGIN ?= 10
SHIFT_HOLD_CORNER ?= FF
SHIFT_HOLD_CHECK_CORNERS ?= SS TT FF
SHIFT_HOLD_EDITS = $(TOP_DIR)/shift_hold.tcl
SHIFT_FLAT_DIR = $(TOP_DIR)/shift_flat
SHIFT_FLAT_CORNER = $(if $(filter SS,$(SHIFT_HOLD_CORNER)),slow,$(if $(filter TT,$(SHIFT_HOLD_CORNER)),typical,fast))

$(TOP_DIR)/shift_hold.stamp: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef flow/lle_top/shift_hold.tcl flow/lle_top/pads.tcl $(SHIFT_HOLD_SDC) \
  flow/lle_top/shift_flat.tcl scripts/targets_export.tcl scripts/targets_lib.tcl scripts/flat_timing.sdc \
  $(PORT_DIR)/$(PORT_VIEW_STAGE).odb $(TOP_SETUP) FORCE
	$(call stamp,SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) SHIFT_HOLD_FLAT_MARGIN=$(SHIFT_HOLD_FLAT_MARGIN) \
	  SHIFT_HOLD_CORNER=$(SHIFT_HOLD_CORNER))

$(SHIFT_HOLD_EDITS): $(TOP_DIR)/shift_hold.stamp | libs
	@mkdir -p $(SHIFT_FLAT_DIR)
	LEVEL=lle_port DATABASE=$(PORT_DIR)/$(PORT_VIEW_STAGE).odb TARGETS_DIR=$(SHIFT_FLAT_DIR) $(PNR_RUN) \
	  scripts/targets_export.tcl 2>&1 | tee $(TOP_DIR)/logs/shift_flat.export.lle_port.log
	LEVEL=lle_top DATABASE=$(TOP_DIR)/route.odb TARGETS_DIR=$(SHIFT_FLAT_DIR) PORT_VIEWS=$(PORT_VIEWS) $(PNR_RUN) \
	  scripts/targets_export.tcl 2>&1 | tee $(TOP_DIR)/logs/shift_flat.export.lle_top.log
	CORNER=$(SHIFT_FLAT_CORNER) PORT_NETLIST=$(SHIFT_FLAT_DIR)/lle_port.v PORT_SPEF=$(SHIFT_FLAT_DIR)/lle_port.spef \
	  TOP_NETLIST=$(SHIFT_FLAT_DIR)/lle_top.v TOP_SPEF=$(SHIFT_FLAT_DIR)/lle_top.spef SHIFT_FLAT_SLACKS=$(SHIFT_FLAT_DIR)/slack \
	  $(PNR_RUN) flow/lle_top/shift_flat.tcl 2>&1 | tee $(TOP_DIR)/logs/shift_flat.log
	RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(SHIFT_HOLD_SDC) PORT_VIEWS=$(PORT_VIEWS) SHIFT_HOLD_STAGE=route \
	  SHIFT_HOLD_CORNER=$(SHIFT_HOLD_CORNER) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  SHIFT_HOLD_FLAT=$(SHIFT_FLAT_DIR)/slack SHIFT_HOLD_FLAT_MARGIN=$(SHIFT_HOLD_FLAT_MARGIN) SHIFT_HOLD_EDITS=$@ \
	  $(PNR_RUN) flow/lle_top/shift_hold.tcl 2>&1 | tee $(TOP_DIR)/logs/shift_hold.log

# top: repair on extracted wires by small edits, which gives the final database.
# ECO_TCL names files of own edits, made after the scan output pads, and
# ECO_PARASITICS a folder of SPEF files by corner (SS.spef, FF.spef), such as
# the sign-off's, to repair against.
ECO_TCL ?=
ECO_PARASITICS ?=
# 0 keeps the routed database unrepaired, without the scan output pads
ECO_REPAIR ?= 1
eco-top: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.stamp: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef flow/lle_top/eco.tcl flow/lle_top/pads.tcl flow/lle_top/wires.tcl \
  flow/lle_top/clock.tcl $(TOP_SETUP) $(SHIFT_HOLD_EDITS) \
  $(ECO_TCL) $(wildcard $(addsuffix /*.spef,$(ECO_PARASITICS))) FORCE
	$(call stamp,ECO_TCL=$(ECO_TCL) ECO_PARASITICS=$(ECO_PARASITICS) ROUTE_DRC_ALLOWED=$(ROUTE_DRC_ALLOWED) \
	  ECO_REPAIR=$(ECO_REPAIR))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp | libs
	ECO_TCL="$(if $(filter 0,$(ECO_REPAIR)),,$(SHIFT_HOLD_EDITS)) $(ECO_TCL)" ECO_PARASITICS=$(ECO_PARASITICS) ROUTE_DRC_ALLOWED=$(ROUTE_DRC_ALLOWED) \
	  ECO_REPAIR=$(ECO_REPAIR) $(TOP_STAGE) flow/lle_top/eco.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/eco.log

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# The final database is held to the shift hold of the scan outputs at each
# corner, one session a corner, without a margin. The pads must also leave the
# scan outputs within the full mode's bound at SS, which the half mode shares.
check-top-shift-hold: $(TOP_DIR)/final.odb | libs
	for corner in $(SHIFT_HOLD_CHECK_CORNERS); do \
	  RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(SHIFT_HOLD_SDC) PORT_VIEWS=$(PORT_VIEWS) SHIFT_HOLD_STAGE=final \
	    SHIFT_HOLD_CORNER=$$corner $(PNR_RUN) flow/lle_top/shift_hold.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/shift_hold.final.$$corner.log; \
	done
	RESULTS_DIR=$(TOP_DIR) SDC_FILE=constraints/lle_top.full.sdc PORT_VIEWS=$(PORT_VIEWS) SHIFT_HOLD_STAGE=final \
	  SHIFT_HOLD_CORNER=SS SHIFT_HOLD_DELAY=max $(PNR_RUN) flow/lle_top/shift_hold.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/shift_hold.final.full.log

# top: GDS from the final DEF with the kit's cells and the partition's own GDS; the
# register files have no layout
PYTHON_EXE ?= python3
TOP_VT_TAGS = $(patsubst %VT,%,$(VT_FLAVORS))
TOP_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(TOP_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TOP_CELL_GDS = $(foreach tag,$(TOP_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PORT_GDS ?= $(PORT_DIR)/final.gds
TOP_EMPTY_CELLS = fakeregfile_.*

gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(PORT_GDS) $(TOP_MACRO_LEFS) flow/lle_top/gds.py FORCE
	$(call stamp,$(TOP_CELL_LEFS) $(TOP_CELL_GDS) $(TOP_EMPTY_CELLS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/lle_top/gds.py --def $(TOP_DIR)/final.def --top lle_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)) \
	  $(addprefix --cells ,$(TOP_CELL_GDS)) --block lle_port=$(PORT_GDS) \
	  --allow-empty '$(TOP_EMPTY_CELLS)' --out $@ 2>&1 | tee $(TOP_DIR)/logs/gds.log

# the floorplan at 0.5 um a pixel: partitions, register files and pins
$(TOP_DIR)/floorplan.png: $(TOP_DIR)/floorplan.def flow/lib/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_RESOLUTION=0.5 $(DRAW) flow/lib/picture.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/picture.floorplan.log

# the routed top at 0.5 um a pixel
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/lib/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_RESOLUTION=0.5 $(DRAW) flow/lib/picture.tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/picture.final.log

# the top to GDS, as the whole sign-off builds it, with every partition view that the
# sign-off reads
final-top: $(TOP_DIR)/final.gds $(PORT_LIBS) check-top-lanes check-top-shift-hold

# top: static drop of each supply net at the typical corner, fed at the bumps, with
# each instance drawing the power of the top's sign-off run and each partition
# that of the partition's run. IR_STAGE=floorplan judges a grid change on the
# macros alone.
PORT_SIGNOFF_REPORT ?= build/signoff/lle_port/report.json
PORT_POWER_MW ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(PORT_SIGNOFF_REPORT) 2>/dev/null)
TOP_POWER_TABLE ?= build/signoff/lle_top/power/instances.tsv
IR_STAGE ?= final

ir-top: $(TOP_DIR)/$(IR_STAGE).odb flow/lle_top/ir.tcl | libs
	@test -n "$(PORT_POWER_MW)" || { echo "no partition power: $(PORT_SIGNOFF_REPORT) has no power_mw"; exit 1; }
	RESULTS_DIR=$(TOP_DIR) PORT_VIEWS=$(PORT_VIEWS) PORT_POWER_MW=$(PORT_POWER_MW) IR_STAGE=$(IR_STAGE) \
	  POWER_TABLE=$(TOP_POWER_TABLE) $(PNR_RUN) flow/lle_top/ir.tcl 2>&1 | tee $(TOP_DIR)/logs/ir.$(IR_STAGE).log
	cat $(TOP_DIR)/reports/$(IR_STAGE).ir

# final timing in each mode at the slow and fast corners, on the extracted wires
TOP_REPORT_CORNERS ?= SS FF

report-final-top: $(TOP_DIR)/final.odb flow/lle_top/report.tcl | libs
	for mode in $(TOP_MODES); do \
	  RESULTS_DIR=$(TOP_DIR) SDC_FILE=constraints/lle_top.$$mode.sdc MODE=$$mode STAGE=final \
	    CORNERS="$(TOP_REPORT_CORNERS)" PORT_VIEWS=$(PORT_VIEWS) $(PNR_RUN) flow/lle_top/report.tcl 2>&1 \
	    | tee $(TOP_DIR)/logs/report.final.$$mode.log; \
	done
	for mode in $(TOP_MODES); do for corner in $(TOP_REPORT_CORNERS); do \
	  for check in setup hold; do \
	    echo "$$mode $$corner $$check"; cat $(TOP_DIR)/reports/final.$$mode.$$corner.$$check; \
	  done; \
	done; done
