# Tool commands for the Makefile. gatesyn synthesizes, laypnr runs the layout stages in flow/,
# eqcheck proves the last netlist against the RTL, and Poppy is the team's simulator.

# synthesis of file list $(1) into folder $(2): tools/synth.tcl, with a run record, so that a failed
# SDC command fails the run
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	|| (tail -30 $(2)/synth.log; exit 1)
SYNTHESIZE = $(call synthesize,$(FILE_LIST),build/synth)

# layout stage NAME: flow/NAME.tcl, ended by the checks of tools/hooks/stage_checks.tcl; layout_stage_in
# takes the result folder first
# DRT-9890: the kit's technology LEF gives M5 and Pad density limits without a window step, which
# the router reports as an error and then leaves to the DRC deck.
# Each stage's wall time is appended to stage_times.txt in its result folder.
layout_stage_in = start=$$(date +%s); FLOW_STAGE_CHECKS=tools/hooks/stage_checks.tcl \
	laypnr --no-guess --allow DRT-9890 --run-record $(1)/$(2).json -exit flow/$(2).tcl > $(1)/$(2).log 2>&1 \
	|| { tail -30 $(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/stage_times.txt
layout_stage = $(call layout_stage_in,build/flow,$(1))

# hand-off views of one corner and mode: flow/views.tcl in a session of its own
# LPN-0006: the timing model leaves out the clock-to-clock exceptions of the crossings, so the
# crossings' arcs in it are tighter than the SDC's bound.
layout_view = VIEW_CORNER=$(1) VIEW_MODE=$(2) laypnr --no-guess --allow DRT-9890,LPN-0006 -exit flow/views.tcl \
	> $(VIEW_DIR)/$(1)_$(2).log 2>&1 || (tail -30 $(VIEW_DIR)/$(1)_$(2).log; exit 1)

# equivalence of the placed netlist with the RTL
PROVE_EQUIVALENCE = FILE_LIST=$(FILE_LIST) bash tools/equivalence.sh

# simulator: four-state and scan runs
SIMULATE = bash tools/simulate.sh

# the commands of these tools, which CI looks for before it starts
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# a session of the layout tool on one of the project's report scripts, which reads a stage database
layout_session = laypnr --no-guess -exit $(1)

# a session of the layout tool on one of the project's timing reports, which ends on the report's own
# verdict and on the checks of hooks/report_checks.tcl
timing_session = REPORT_CHECKS=tools/hooks/report_checks.tcl laypnr --no-guess -exit $(1)
