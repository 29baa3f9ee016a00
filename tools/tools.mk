# Tool commands for the Makefile. gatesyn synthesizes, laypnr runs the layout stages in flow/,
# eqcheck proves the last netlist against the RTL, and Poppy is the team's simulator.

# synthesis: tools/synth.tcl, with a run record, so that a failed SDC command fails the run
SYNTHESIZE = gatesyn --run-record build/synth/run.json tools/synth.tcl $(FILE_LIST) build/synth > build/synth/synth.log 2>&1 \
	|| (tail -30 build/synth/synth.log; exit 1)

# layout stage NAME: flow/NAME.tcl, ended by the checks of tools/hooks/stage_checks.tcl
layout_stage = FLOW_STAGE_CHECKS=tools/hooks/stage_checks.tcl \
	laypnr --no-guess --run-record build/flow/$(1).json -exit flow/$(1).tcl > build/flow/$(1).log 2>&1 \
	|| (tail -30 build/flow/$(1).log; exit 1)

# equivalence of the placed netlist with the RTL
PROVE_EQUIVALENCE = FILE_LIST=$(FILE_LIST) bash tools/equivalence.sh

# simulator: four-state and scan runs
SIMULATE = bash tools/simulate.sh
