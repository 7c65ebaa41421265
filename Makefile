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
PORT_SETUP = flow/lle_port/setup.tcl $(FLOW_LIB) $(TOOL_FILES) $(PORT_SDC) $(wildcard constraints/*.sdc)

.PHONY: all libs synth-port floorplan-port global-port place-port report-port check-port \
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

# placed timing in each mode, from the mode's own constraints
report-port: $(PORT_DIR)/placed.odb flow/lle_port/report.tcl
	for mode in $(PORT_MODES); do \
	  RESULTS_DIR=$(PORT_DIR) SDC_FILE=constraints/lle_port.$$mode.sdc MODE=$$mode \
	    $(PNR_RUN) flow/lle_port/report.tcl 2>&1 | tee $(PORT_DIR)/logs/report.$$mode.log; \
	done
	cat $(addprefix $(PORT_DIR)/reports/placed.,$(addsuffix .clock_slack,$(PORT_MODES)))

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

signoff:
	signoff run signoff/lle_port.toml
	signoff run signoff/lle_top.toml

clean:
	rm -rf build/lle_port build/lle_top build/lib

FORCE:

include flow/lle_top/top.mk
include flow/lle_port/equiv.mk
