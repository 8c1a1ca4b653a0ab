# Tool commands of the flow

# Threads of every tool, pinned
THREADS := 8

# Synthesis: script, design file, ordering-queue depth, output folder, threads
SYNTHESIZE = gatesyn tools/synth.tcl

# Summary lines of the synthesis log, the relaxed-clock warning among them
SYNTH_SUMMARY = grep -E "FLOW-040|synth:"

# Place and route: runs one OpenROAD Tcl script and exits, with the tool's own options from the hook file
LAYOUT_HOOKS_FILE = tools/layout_hooks.tcl
LAYOUT = env LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) laypnr -exit

# Equivalence of a layout's netlist with the RTL
include tools/equivalence.mk

# Pictures: OpenROAD's viewer without a display
PICTURE = env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) openroad -no_splash -exit

# Versions, for the README
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
.PHONY: tool-versions

# The project's own checks
include tools/checks.mk
