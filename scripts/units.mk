# included by the root Makefile after the top's rules, whose variables it uses

# Every unit is synthesized alone with the level's own setup, and each level once more with its
# units as black boxes, so that the parts can be added up against the level's flat synthesis.
UNITS_DIR ?= build/units
UNITS_SDC ?= constraints/units.sdc
PORT_UNITS = lle_rx_deskew lle_rx_crc lle_rx_unpack lle_req_cdc lle_req_out lle_rsp_cdc lle_credit_cdc lle_tx_pack
TOP_UNITS = lle_ingress lle_dispatch lle_engine_queue lle_result_route lle_result_merge lle_rob lle_replay lle_cfg
# the deskew unit's own default depth differs from the partition's
PORT_DESKEW_DEPTH := $(shell sed -n 's/.*parameter int DESKEW_DEPTH = \([0-9]*\).*/\1/p' rtl/lle_port.sv)
unit_params_lle_rx_deskew = DEPTH=$(or $(DESKEW_DEPTH),$(PORT_DESKEW_DEPTH))
REGFILE_LEFS = $(filter-out $(PORT_LEF),$(TOP_MACRO_LEFS))
REGFILE_LIBS = $(filter-out $(PORT_VIEWS)/%,$(TOP_MACRO_LIBS))
UNIT_SYNTH = SYNTH_EFFORT=$(SYNTH_EFFORT) $(call SYNTH_RUN,$(@D)) > $(@D)/synth.log 2>&1

.PHONY: units layout-cells

units: $(foreach unit,$(PORT_UNITS) $(TOP_UNITS) lle_port lle_top,$(UNITS_DIR)/$(unit)/synth.counts) \
  $(PORT_DIR)/synth.v $(TOP_DIR)/synth.v
	python3 scripts/unit_sizes.py --units $(UNITS_DIR) --port-units $(PORT_UNITS) --top-units $(TOP_UNITS) \
	  --port-flat $(PORT_DIR) --top-flat $(TOP_DIR) | tee $(UNITS_DIR)/sizes.txt

$(foreach unit,$(PORT_UNITS),$(UNITS_DIR)/$(unit)/synth.counts): $(UNITS_DIR)/%/synth.counts: \
  $(PORT_RTL) $(UNITS_SDC) $(TOOL_FILES) flow/lib/asap7.tcl | libs
	@mkdir -p $(@D)
	DESIGN_TOP=$* RESULTS_DIR=$(@D) RTL_FILES="$(PORT_RTL)" RTL_PARAMS="$(unit_params_$*)" SDC_FILE=$(UNITS_SDC) \
	  $(UNIT_SYNTH)

$(foreach unit,$(TOP_UNITS),$(UNITS_DIR)/$(unit)/synth.counts): $(UNITS_DIR)/%/synth.counts: \
  $(TOP_RTL) $(UNITS_SDC) $(TOOL_FILES) flow/lib/asap7.tcl | libs
	@mkdir -p $(@D)
	DESIGN_TOP=$* RESULTS_DIR=$(@D) RTL_FILES="$(TOP_RTL)" RTL_PARAMS= SDC_FILE=$(UNITS_SDC) \
	  MACRO_LIBS="$(REGFILE_LIBS)" MACRO_LEFS="$(REGFILE_LEFS)" $(UNIT_SYNTH)

# each level's own logic, with its units boxed
$(UNITS_DIR)/lle_port/synth.counts: $(PORT_RTL) $(PORT_SDC) $(TOOL_FILES) flow/lib/asap7.tcl | libs
	@mkdir -p $(@D)
	DESIGN_TOP=lle_port RESULTS_DIR=$(@D) RTL_FILES="$(PORT_RTL)" RTL_BLACKBOXES="$(PORT_UNITS)" \
	  RTL_PARAMS="$(if $(DESKEW_DEPTH),DESKEW_DEPTH=$(DESKEW_DEPTH))" SDC_FILE=$(PORT_SDC) $(UNIT_SYNTH)

$(UNITS_DIR)/lle_top/synth.counts: $(TOP_RTL) $(TOP_SDC) $(TOOL_FILES) flow/lib/asap7.tcl $(TOP_MACRO_LEFS) \
  $(TOP_MACRO_LIBS) | libs
	@mkdir -p $(@D)
	DESIGN_TOP=lle_top RESULTS_DIR=$(@D) RTL_FILES="$(TOP_RTL)" RTL_BLACKBOXES="$(TOP_UNITS)" RTL_PARAMS= \
	  SDC_FILE=$(TOP_SDC) MACRO_LIBS="$(TOP_MACRO_LIBS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" $(UNIT_SYNTH)

# Cells that layout added, by step, from the routed databases as they stand; they are never
# rebuilt from here.
KIT_LEFS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

layout-cells:
	@mkdir -p $(UNITS_DIR)
	python3 scripts/layout_cells.py --netlist $(PORT_DIR)/synth.v --def $(PORT_DIR)/final.def --lef $(KIT_LEFS) \
	  | tee $(UNITS_DIR)/layout.lle_port.txt
	python3 scripts/layout_cells.py --netlist $(TOP_DIR)/synth.v --def $(TOP_DIR)/final.def \
	  --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) | tee $(UNITS_DIR)/layout.lle_top.txt
