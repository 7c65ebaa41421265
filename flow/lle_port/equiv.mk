# partition: the netlist of global placement (or of PORT_EQUIV_STAGE) against the RTL
PORT_EQUIV_STAGE ?= global
PORT_EQUIV_DIR = $(PORT_DIR)/equiv$(if $(filter-out global,$(PORT_EQUIV_STAGE)),.$(PORT_EQUIV_STAGE))
PORT_SCAN_OUTPUTS = scan_out
# the slow corner's views of the threshold flavors in use, as synthesis reads them
PORT_EQUIV_LIBS = $(strip $(foreach lib,$(LIBS),$(foreach vt,$(VT_FLAVORS),$(if $(findstring _$(vt)_SS_,$(lib)),$(lib)))))
PORT_EQUIV_NETLIST ?= $(PORT_EQUIV_DIR)/$(PORT_EQUIV_STAGE).functional.v

.PHONY: equiv-port

equiv-port: $(PORT_DIR)/$(PORT_EQUIV_STAGE).odb tools/equiv/netlist.tcl tools/equiv/prove.sh tools/equiv/lle_port.job | libs
	@mkdir -p $(PORT_EQUIV_DIR)
	ODB_FILE=$(PORT_DIR)/$(PORT_EQUIV_STAGE).odb SCAN_OUTPUTS="$(PORT_SCAN_OUTPUTS)" \
	  NETLIST_FILE=$(PORT_EQUIV_DIR)/$(PORT_EQUIV_STAGE).v \
	  FUNCTIONAL_NETLIST_FILE=$(PORT_EQUIV_DIR)/$(PORT_EQUIV_STAGE).functional.v \
	  $(PNR_RUN) tools/equiv/netlist.tcl 2>&1 | tee $(PORT_EQUIV_DIR)/netlist.log
	DESIGN_TOP=lle_port RTL_FILES="$(PORT_RTL)" RTL_PARAMS="$(if $(DESKEW_DEPTH),DESKEW_DEPTH=$(DESKEW_DEPTH))" \
	  LIBERTY_FILES="$(PORT_EQUIV_LIBS)" NETLIST=$(PORT_EQUIV_NETLIST) STAGES_DIR=$(PORT_DIR)/stages \
	  SCAN_OUTPUTS="$(PORT_SCAN_OUTPUTS)" EQUIV_DIR=$(PORT_EQUIV_DIR) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	  tools/equiv/prove.sh 2>&1 | tee $(PORT_EQUIV_DIR)/prove.log
