# synthesis and layout programs, and how the flow calls them
SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SYNTH_THREADS := 4
PNR_THREADS := 4
SYNTH_EFFORT := medium
SYNTH_TIMEOUT := 3600
PNR_TIMEOUT := 7200

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIRS := /opt/signoff
PNR_HOOK_DIR := tools/hooks

# $(call run_synthesis,log)
run_synthesis = timeout $(SYNTH_TIMEOUT) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(call run_layout,script,log)
run_layout = timeout $(PNR_TIMEOUT) $(PNR_EXE) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# files whose change reruns every stage of that tool
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
PNR_TOOL_FILES := tools/tools.mk $(wildcard $(PNR_HOOK_DIR)/*.tcl)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# layout messages of constraints that name nothing or are dropped
PNR_CONSTRAINT_MISMATCH := STA-0363|STA-0366|STA-0473|STA-3294|not found

# equivalence of a layout netlist with the synthesized one
EQUIV_RUN := python3 tools/equiv.py --threads 4 --wall 1800

# synthesis summary lines: the design's size and whether it met the clock
SYNTH_SUMMARY := FLOW-04[012]
