SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# empty: the RTL's own default; a number overrides it for a size sweep
DESKEW_DEPTH ?=
VT_FLAVORS ?= RVT LVT
export VT_FLAVORS

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

PORT_DIR ?= build/lle_port
PORT_RTL ?= $(call design_files,designs/lle_port.json)
PORT_SDC ?= constraints/lle_port.flow.sdc
# the constraints source the sign-off's port budget procedures from here
export SDC_INCLUDE_DIR ?= /opt/signoff
PORT_MODES ?= full half shift
FLOW_LIB = $(wildcard flow/lib/*.tcl)
# the partition reads its own constraints and the shared drivers and derates, never the top's
PORT_SDC_FILES = $(wildcard constraints/lle_port.*.sdc) constraints/drivers.sdc constraints/derates.sdc
PORT_SETUP = flow/lle_port/setup.tcl $(FLOW_LIB) $(TOOL_FILES) $(PORT_SDC) $(PORT_SDC_FILES)

.PHONY: all libs synth-port floorplan-port global-port place-port cts-port route-port eco-port gds-port \
  report-port report-final-port check-port \
  ci ci-flow model bench signoff clean FORCE

all: place-port

# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds their hashes and settings and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# kit timing views, unzipped once
LIB_SOURCES := $(foreach group,INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120 SEQ_%_220123, \
  $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF TT, \
  asap7sc7p5t_$(subst _%_,_$(vt)_$(corner)_nldm_,$(group)).lib)))
LIBS := $(addprefix build/lib/,$(LIB_SOURCES))

libs: $(LIBS)

build/lib/%.lib: | $(PLATFORM_DIR)/lib/NLDM
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; \
	fi

# partition: synthesis
synth-port: $(PORT_DIR)/synth.v

$(PORT_DIR)/synth.stamp: $(PORT_RTL) $(PORT_SDC) $(TOOL_FILES) flow/lib/asap7.tcl FORCE
	$(call stamp,DESKEW_DEPTH=$(DESKEW_DEPTH) VT_FLAVORS=$(VT_FLAVORS) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(PORT_DIR)/synth.v: $(PORT_DIR)/synth.stamp | libs
	@test -n "$(PORT_RTL)" || { echo "no partition RTL: designs/lle_port.json lists no files"; exit 1; }
	@mkdir -p $(PORT_DIR)/logs
	DESIGN_TOP=lle_port RESULTS_DIR=$(PORT_DIR) RTL_FILES="$(PORT_RTL)" \
	  RTL_PARAMS="$(if $(DESKEW_DEPTH),DESKEW_DEPTH=$(DESKEW_DEPTH))" SDC_FILE=$(PORT_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call SYNTH_RUN,$(PORT_DIR)) 2>&1 | tee $(PORT_DIR)/logs/synth.log
	cat $(PORT_DIR)/synth.counts

# partition: layout stages, each from the database of the one before
PORT_STAGE = RESULTS_DIR=$(PORT_DIR) SDC_FILE=$(PORT_SDC) $(PNR_RUN)

floorplan-port: $(PORT_DIR)/floorplan.odb

$(PORT_DIR)/floorplan.stamp: $(PORT_DIR)/synth.v flow/lle_port/floorplan.tcl flow/lle_port/pdn.tcl \
  $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/floorplan.stamp
	$(PORT_STAGE) flow/lle_port/floorplan.tcl 2>&1 | tee $(PORT_DIR)/logs/floorplan.log

global-port: $(PORT_DIR)/global.odb

$(PORT_DIR)/global.stamp: $(PORT_DIR)/floorplan.odb flow/lle_port/global_place.tcl $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/global.odb: $(PORT_DIR)/global.stamp
	$(PORT_STAGE) flow/lle_port/global_place.tcl 2>&1 | tee $(PORT_DIR)/logs/global_place.log

place-port: $(PORT_DIR)/placed.odb $(PORT_DIR)/placed.png

$(PORT_DIR)/placed.stamp: $(PORT_DIR)/global.odb flow/lle_port/place.tcl $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/placed.odb: $(PORT_DIR)/placed.stamp
	$(PORT_STAGE) flow/lle_port/place.tcl 2>&1 | tee $(PORT_DIR)/logs/place.log
	cat $(PORT_DIR)/reports/placed.clock_slack

$(PORT_DIR)/placed.def: $(PORT_DIR)/placed.odb

$(PORT_DIR)/placed.png: $(PORT_DIR)/placed.def flow/lib/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(DRAW) flow/lib/picture.tcl 2>&1 | tee $(PORT_DIR)/logs/picture.log

# partition: clock trees, then repair at the slow and fast corners
cts-port: $(PORT_DIR)/cts.odb

$(PORT_DIR)/cts.stamp: $(PORT_DIR)/placed.odb flow/lle_port/cts.tcl $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/cts.odb: $(PORT_DIR)/cts.stamp | libs
	$(PORT_STAGE) flow/lle_port/cts.tcl 2>&1 | tee $(PORT_DIR)/logs/cts.log
	cat $(PORT_DIR)/reports/cts.clocks

# partition: global route and repair, detailed route on M2 to M6 (M1 at the pins), fill
route-port: $(PORT_DIR)/route.odb

$(PORT_DIR)/route.stamp: $(PORT_DIR)/cts.odb flow/lle_port/route.tcl $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/route.odb: $(PORT_DIR)/route.stamp | libs
	$(PORT_STAGE) flow/lle_port/route.tcl 2>&1 | tee $(PORT_DIR)/logs/route.log

# partition: repair on extracted wires by small edits, which gives the final database
eco-port: $(PORT_DIR)/final.odb

$(PORT_DIR)/final.stamp: $(PORT_DIR)/route.odb flow/lle_port/eco.tcl $(PORT_SETUP) FORCE
	$(call stamp)

$(PORT_DIR)/final.odb: $(PORT_DIR)/final.stamp | libs
	$(PORT_STAGE) flow/lle_port/eco.tcl 2>&1 | tee $(PORT_DIR)/logs/eco.log

$(PORT_DIR)/final.def $(PORT_DIR)/final.v: $(PORT_DIR)/final.odb

# partition: GDS from the final DEF with the kit's cell layouts
PYTHON_EXE ?= python3
vt_tag = $(patsubst %VT,%,$(1))
PORT_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
PORT_CELL_GDS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

gds-port: $(PORT_DIR)/final.gds $(PORT_DIR)/final.png

$(PORT_DIR)/final.png: $(PORT_DIR)/final.def flow/lib/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 $(DRAW) flow/lib/picture.tcl 2>&1 | tee $(PORT_DIR)/logs/picture.final.log

$(PORT_DIR)/gds.stamp: $(PORT_DIR)/final.def flow/lib/gds.py FORCE
	$(call stamp,$(PORT_CELL_LEFS) $(PORT_CELL_GDS))

$(PORT_DIR)/final.gds: $(PORT_DIR)/gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py --def $(PORT_DIR)/final.def --top lle_port \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PORT_CELL_LEFS)) \
	  $(addprefix --cells ,$(PORT_CELL_GDS)) --out $@ 2>&1 | tee $(PORT_DIR)/logs/gds.log

# Partition views for the top: flow/lle_top/top.mk writes them, one session a corner,
# from the database that PORT_VIEW_STAGE names. A routed one adds its parasitics.
export VIEW_STAGE = $(PORT_VIEW_STAGE)

# placed timing in each mode, from the mode's own constraints
report-port: $(PORT_DIR)/placed.odb flow/lle_port/report.tcl
	for mode in $(PORT_MODES); do \
	  RESULTS_DIR=$(PORT_DIR) SDC_FILE=constraints/lle_port.$$mode.sdc MODE=$$mode \
	    $(PNR_RUN) flow/lle_port/report.tcl 2>&1 | tee $(PORT_DIR)/logs/report.$$mode.log; \
	done
	cat $(addprefix $(PORT_DIR)/reports/placed.,$(addsuffix .clock_slack,$(PORT_MODES)))

# final timing in each mode at every corner, on the extracted wires
PORT_REPORT_CORNERS ?= SS TT FF

report-final-port: $(PORT_DIR)/final.odb flow/lle_port/report.tcl | libs
	for mode in $(PORT_MODES); do \
	  RESULTS_DIR=$(PORT_DIR) SDC_FILE=constraints/lle_port.$$mode.sdc MODE=$$mode STAGE=final \
	    CORNERS="$(PORT_REPORT_CORNERS)" $(PNR_RUN) flow/lle_port/report.tcl 2>&1 \
	    | tee $(PORT_DIR)/logs/report.final.$$mode.log; \
	done
	for mode in $(PORT_MODES); do for corner in $(PORT_REPORT_CORNERS); do \
	  for check in setup hold; do \
	    echo "$$mode $$corner $$check"; cat $(PORT_DIR)/reports/final.$$mode.$$corner.$$check; \
	  done; \
	done; done

check-port: $(PORT_DIR)/placed.def
	python3 scripts/check_floorplan.py --level lle_port --floorplan $(PORT_DIR)/floorplan.def $<

# continuous integration: every check of a landing (scripts/ci.sh lists them)
ci:
	scripts/ci.sh

# the partition through global placement, with the floorplan and scan check

ci-flow: $(PORT_DIR)/global.odb
	python3 scripts/check_floorplan.py --level lle_port --floorplan $(PORT_DIR)/floorplan.def \
	  $(PORT_DIR)/global.def

model:
	model/run.sh

bench:
	tb/run.sh

# The whole sign-off: the partition from its RTL to the hand-off, then its own run beside the
# top's build through the target that finishes it and its hand-off, then the top's run once the
# partition's has ended, and the project's own checks on the routed netlists. Once both levels
# are built every check runs, and any failure, a hand-off view's included, fails the target.
TOP_FINAL_TARGET ?= final-top
# the partition's run shares the cores with the top's build (6 jobs and THREADS); the flat top
# is the largest run, so it gets fewer parallel jobs to stay within memory
SIGNOFF_PORT_ARGS ?= -j 6
SIGNOFF_TOP_ARGS ?= -j 4

signoff:
	status=0; \
	$(MAKE) handoff-port || exit 1; \
	signoff run --record $(SIGNOFF_PORT_ARGS) signoff/lle_port.toml > build/signoff_lle_port.log 2>&1 & \
	port_run=$$!; \
	$(MAKE) $(TOP_FINAL_TARGET) PORT_VIEW_STAGE=final || { wait $$port_run; cat build/signoff_lle_port.log; exit 1; }; \
	$(MAKE) handoff-top PORT_VIEW_STAGE=final || status=1; \
	wait $$port_run || status=1; \
	cat build/signoff_lle_port.log; \
	signoff run --record $(SIGNOFF_TOP_ARGS) signoff/lle_top.toml || status=1; \
	$(MAKE) scan-port scan-top SCAN_STAGE=final || status=1; \
	$(MAKE) -k targets TARGET_STAGE=final || status=1; \
	exit $$status

clean:
	rm -rf build/lle_port build/lle_top build/lib

FORCE:

include flow/lle_top/top.mk
include flow/handoff.mk
include flow/lle_port/equiv.mk
include flow/lle_top/equiv.mk
include scripts/targets.mk
include scripts/scan.mk
include scripts/units.mk
