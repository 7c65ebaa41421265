# scan shift through every chain of a level's netlist, SCAN_STAGE=final for the routed netlists
SCAN_STAGE ?= placed
SCAN_DIR ?= build/scan
scan_source = $(if $(filter final,$(SCAN_STAGE)),$(1)/final.v,$(1)/$(SCAN_STAGE).def)
scan_input = $(if $(filter %.v,$(2)),--$(1)netlist,--$(1)def) $(2)
SCAN_PORT = $(call scan_source,$(PORT_DIR))
SCAN_TOP = $(call scan_source,$(TOP_DIR))
# the router writes the netlist of a DEF
export OPENROAD = $(PNR)

.PHONY: scan-port scan-top scan-test

scan-port: $(SCAN_PORT)
	python3 scripts/scan_shift.py --level lle_port $(call scan_input,,$<) --out $(SCAN_DIR)/lle_port

scan-top: $(SCAN_TOP) $(SCAN_PORT) $(TOP_MACRO_LEFS)
	python3 scripts/scan_shift.py --level lle_top $(call scan_input,,$(SCAN_TOP)) \
	  $(call scan_input,part-,$(SCAN_PORT)) $(addprefix --lef ,$(TOP_MACRO_LEFS)) --out $(SCAN_DIR)/lle_top

# the partition's chains broken three ways, each run of which must fail
scan-test: $(SCAN_PORT)
	BUILD_DIR=$(SCAN_DIR)/test tests/scan/run.sh $(call scan_input,,$<)
