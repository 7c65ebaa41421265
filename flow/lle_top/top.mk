# included by the root Makefile after the partition's rules, whose variables and stamp it uses

TOP_DIR ?= build/lle_top
TOP_SDC ?= constraints/lle_top.flow.sdc
TOP_MODES ?= full half shift

# the partition's own files stay out of the top's synthesis; the package and
# the synchronizers serve both levels
TOP_COMMON_RTL = rtl/lle_pkg.sv rtl/lle_sync.sv rtl/lle_rst_sync.sv
TOP_RTL ?= $(filter-out $(filter-out $(TOP_COMMON_RTL),$(PORT_RTL)),$(call design_files,design.json))

# partition views from its placed database, one session a corner
PORT_VIEWS ?= $(PORT_DIR)/views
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
TOP_SETUP = flow/lle_top/setup.tcl $(FLOW_LIB) $(TOOL_FILES) $(TOP_SDC) $(wildcard constraints/*.sdc) \
  $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

.PHONY: views-port synth-top floorplan-top global-top place-top report-top check-top

views-port: $(PORT_LIBS) $(PORT_LEF)

$(PORT_VIEWS)/views.stamp: $(PORT_DIR)/placed.odb flow/lle_port/views.tcl $(PORT_VIEW_SDC) $(FLOW_LIB) \
  $(TOOL_FILES) FORCE
	$(call stamp)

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
