THREADS ?= 4
export THREADS

SYNTH ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_MEMORY_MAX_BITS ?= 65536
export SYNTH_MEMORY_MAX_BITS
# the run record makes a failed constraint end the run with a nonzero status
SYNTH_RUN = $(SYNTH) --run-record $(1)/synth.run.json tools/synth.tcl

PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

SIM ?= poppy
export SIM
EQUIV ?= eqcheck

DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# router-only commands, sourced by the layout scripts where present
export FLOW_HOOKS = tools/hooks

TOOL_FILES = tools/tools.mk tools/synth.tcl $(wildcard tools/hooks/*.tcl)
