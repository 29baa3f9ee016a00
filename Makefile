# Himachal-SPDM: synthesis, layout, checks and CI
# The tools' own commands are in tools/tools.mk; tools/README.rst says which tool runs each step.

include tools/tools.mk

FILE_LIST ?= rtl/files.f
RTL := $(shell grep -v '^ *\#' $(FILE_LIST))
SDC := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/config.tcl flow/kit.tcl
SIGNOFF_CONFIG := signoff/spdm_top.toml
PLACED_DEF := build/flow/6_place.def
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_JOBS := 8

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci lock function signoff-early check-floorplan check-multiplier check-slvt \
	checks equivalence cell-counts layout-picture test-long model clean

# synthesis
synth: build/synth/spdm_top.v

build/synth/spdm_top.v: $(RTL) $(SDC) tools/synth.tcl
	mkdir -p build/synth
	$(SYNTHESIZE)

# layout, one database a stage
floorplan: build/flow/2_pdn.odb

place: $(PLACED_DEF)

build/flow/1_floorplan.odb: build/synth/spdm_top.v flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC)
	mkdir -p build/flow
	$(call layout_stage,floorplan)

build/flow/2_pdn.odb: build/flow/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

build/flow/3_scan_swap.odb: build/flow/2_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

build/flow/4_global_place.odb: build/flow/3_scan_swap.odb flow/global_place.tcl
	$(call layout_stage,global_place)

build/flow/5_scan_stitch.odb: build/flow/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch)

$(PLACED_DEF): build/flow/5_scan_stitch.odb flow/detail_place.tcl
	$(call layout_stage,detail_place)

# equivalence of the placed netlist with the RTL
equivalence: $(PLACED_DEF)
	$(PROVE_EQUIVALENCE) build/flow/6_place.v build/synth/stages

# sign-off
lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# the project's own checks
check-floorplan: $(PLACED_DEF)
	bash scripts/own_check.sh floorplan_scan $(OPENROAD) scripts/check_floorplan.tcl

check-multiplier: $(PLACED_DEF)
	bash scripts/own_check.sh multiplier_fanout_spread $(OPENROAD) scripts/check_multiplier.tcl

check-slvt: $(PLACED_DEF)
	bash scripts/own_check.sh slvt_share python3 scripts/check_slvt.py build/flow/6_place.v

checks: check-floorplan check-multiplier check-slvt

cell-counts: build/synth/spdm_top.v
	python3 scripts/count_cells.py build/synth/spdm_top.v

layout-picture: $(PLACED_DEF)
	python3 scripts/layout_picture.py $(PLACED_DEF) doc/layout.png

# CI: the function checks, then the flow through placement with its proof and checks
CI_STEPS := lock function place equivalence signoff-early check-floorplan check-multiplier check-slvt

ci:
	@for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	  echo "== ci: $$step done in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

test-long:
	bash tests/long/run.sh

model:
	bash tests/model/run.sh

clean:
	rm -rf build/synth build/flow build/equivalence build/signoff
