# Tool commands for the Makefile. gatesyn synthesizes, laypnr runs the layout stages in flow/,
# eqcheck proves the last netlist against the RTL, and Poppy is the team's simulator.

# synthesis: tools/synth.tcl, with a run record, so that a failed SDC command fails the run
SYNTHESIZE = gatesyn --run-record build/synth/run.json tools/synth.tcl $(FILE_LIST) build/synth > build/synth/synth.log 2>&1 \
	|| (tail -30 build/synth/synth.log; exit 1)

# layout stage NAME: flow/NAME.tcl, ended by the checks of tools/hooks/stage_checks.tcl
# DRT-9890: the kit's technology LEF gives M5 and Pad density limits without a window step, which
# the router reports as an error and then leaves to the DRC deck.
# Each stage's wall time is appended to build/flow/stage_times.txt.
layout_stage = start=$$(date +%s); FLOW_STAGE_CHECKS=tools/hooks/stage_checks.tcl \
	laypnr --no-guess --allow DRT-9890 --run-record build/flow/$(1).json -exit flow/$(1).tcl > build/flow/$(1).log 2>&1 \
	|| { tail -30 build/flow/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> build/flow/stage_times.txt

# hand-off views of one corner and mode: flow/views.tcl in a session of its own
# LPN-0006: the timing model leaves out the clock-to-clock exceptions of the crossings, so the
# crossings' arcs in it are tighter than the SDC's bound.
layout_view = VIEW_CORNER=$(1) VIEW_MODE=$(2) laypnr --no-guess --allow DRT-9890,LPN-0006 -exit flow/views.tcl \
	> $(VIEW_DIR)/$(1)_$(2).log 2>&1 || (tail -30 $(VIEW_DIR)/$(1)_$(2).log; exit 1)

# equivalence of the placed netlist with the RTL
PROVE_EQUIVALENCE = FILE_LIST=$(FILE_LIST) bash tools/equivalence.sh

# simulator: four-state and scan runs
SIMULATE = bash tools/simulate.sh
