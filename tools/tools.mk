# Tool commands of the flow

# Threads of every tool, pinned
THREADS := 8

# Synthesis: script, design file, ordering-queue depth, output folder, threads
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: runs one OpenROAD Tcl script and exits
LAYOUT = laypnr -exit

# Equivalence: runs one job file
EQUIVALENCE = eqcheck --config

# Pictures: OpenROAD's viewer without a display
PICTURE = env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) openroad -no_splash -exit

# Versions, for the README
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
.PHONY: tool-versions
