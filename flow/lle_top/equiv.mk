# top: the synthesized netlist against the RTL, with the partitions and register files as
# boxes; its scan outputs are compared too, because synthesis stitches no chain
TOP_EQUIV_DIR ?= $(TOP_DIR)/equiv
TOP_EQUIV_NETLIST ?= $(TOP_DIR)/synth.v
TOP_EQUIV_LIBS = $(PORT_EQUIV_LIBS) $(TOP_MACRO_LIBS)

.PHONY: equiv-top

equiv-top: $(TOP_EQUIV_NETLIST) tools/equiv/prove.sh tools/equiv/lle_top.job | libs
	@mkdir -p $(TOP_EQUIV_DIR)
	DESIGN_TOP=lle_top RTL_FILES="$(TOP_RTL)" LIBERTY_FILES="$(TOP_EQUIV_LIBS)" NETLIST=$(TOP_EQUIV_NETLIST) \
	  STAGES_DIR=$(TOP_DIR)/stages EQUIV_DIR=$(TOP_EQUIV_DIR) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	  tools/equiv/prove.sh 2>&1 | tee $(TOP_EQUIV_DIR)/prove.log
