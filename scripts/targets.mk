# included by the root Makefile after the top's rules, whose variables it uses

TARGETS_DIR ?= build/targets
# placed until the routed databases exist, then final
TARGET_STAGE ?= placed
TARGET_CORNERS ?= slow fast
TARGET_MODES ?= full half shift
# a layout without a tree is timed with ideal clocks
TARGET_CLOCKS ?= $(if $(filter placed,$(TARGET_STAGE)),ideal,propagated)

# netlists and parasitics, by default written from the databases; CORNER in a path is replaced by
# the corner's name, so that the sign-off's own extraction can stand in
TARGET_PORT_NETLIST ?= $(TARGETS_DIR)/lle_port.v
TARGET_TOP_NETLIST ?= $(TARGETS_DIR)/lle_top.v
TARGET_PORT_SPEF ?= $(TARGETS_DIR)/lle_port.spef
TARGET_TOP_SPEF ?= $(TARGETS_DIR)/lle_top.spef
TARGET_INPUTS = PORT_NETLIST=$(TARGET_PORT_NETLIST) TOP_NETLIST=$(TARGET_TOP_NETLIST) \
  PORT_SPEF=$(TARGET_PORT_SPEF) TOP_SPEF=$(TARGET_TOP_SPEF) MODES="$(TARGET_MODES)"

.PHONY: targets targets-export clock-tree flat-timing targets-layout targets-test

targets: clock-tree flat-timing targets-layout

# The layouts are measured as they stand and never rebuilt from here, so the exports run each time.
targets-export: | libs
	@mkdir -p $(TARGETS_DIR)/logs
	LEVEL=lle_port DATABASE=$(PORT_DIR)/$(TARGET_STAGE).odb TARGETS_DIR=$(TARGETS_DIR) $(PNR_RUN) \
	  scripts/targets_export.tcl 2>&1 | tee $(TARGETS_DIR)/logs/export.lle_port.log
	LEVEL=lle_top DATABASE=$(TOP_DIR)/$(TARGET_STAGE).odb TARGETS_DIR=$(TARGETS_DIR) PORT_VIEWS=$(PORT_VIEWS) \
	  $(PNR_RUN) scripts/targets_export.tcl 2>&1 | tee $(TARGETS_DIR)/logs/export.lle_top.log

# each level and the flat chip at every corner; every run ends before the status counts
clock-tree: targets-export
	status=0; \
	for corner in $(TARGET_CORNERS); do \
	  for level in lle_port lle_top flat; do \
	    CORNER=$$corner LEVEL=$$level PORT_LIB=$(PORT_VIEWS)/lle_port.$$corner.lib $(TARGET_INPUTS) \
	      $(PNR_RUN) scripts/clock_tree.tcl > $(TARGETS_DIR)/clock_tree.$$level.$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO|error)' $(TARGETS_DIR)/clock_tree.$$level.$$corner.log || true; \
	  done; \
	done; \
	exit $$status

flat-timing: targets-export
	status=0; \
	for corner in $(TARGET_CORNERS); do \
	  CORNER=$$corner CLOCKS=$(TARGET_CLOCKS) $(TARGET_INPUTS) $(PNR_RUN) scripts/flat_timing.tcl \
	    > $(TARGETS_DIR)/flat_timing.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|error)' $(TARGETS_DIR)/flat_timing.$$corner.log || true; \
	done; \
	exit $$status

targets-layout:
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/targets.py --port-floorplan $(PORT_DIR)/floorplan.def --port-def $(PORT_DIR)/$(TARGET_STAGE).def \
	  --top-def $(TOP_DIR)/$(TARGET_STAGE).def --port-lef $(PORT_LEF) | tee $(TARGETS_DIR)/layout.log

# each target script on small good and bad cases
targets-test: | libs
	PNR_RUN="$(PNR_RUN)" BUILD_DIR=$(TARGETS_DIR)/test tests/targets/run.sh
