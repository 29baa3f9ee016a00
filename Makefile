# Himachal-SPDM: synthesis, layout, checks and CI
# The tools' own commands are in tools/tools.mk; tools/README.rst says which tool runs each step.

include tools/tools.mk

FILE_LIST ?= rtl/files.f
RTL := $(shell grep -v '^ *\#' $(FILE_LIST))
SDC := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/config.tcl flow/kit.tcl
SIGNOFF_CONFIG := signoff/spdm_top.toml
PLACED_DEF := build/flow/6_place.def
FINAL_DEF := build/flow/final.def
FINAL_NETLIST := build/flow/final.v
FINAL_GDS := build/flow/final.gds
VIEW_CORNERS := slow typical fast
# hand-off set of one layout, release 1.0's unless views-eco or handoff-eco sets them
VIEW_LAYOUT_DIR ?= build/flow
VIEW_DATABASE ?= 11_final.odb
VIEW_DIR ?= build/views
VIEW_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
VIEW_SIGNOFF_DIR ?= build/signoff/spdm_top
VIEW_SYNTH_NETLIST ?= build/synth/spdm_top.v
export VIEW_LAYOUT_DIR VIEW_DATABASE VIEW_DIR VIEW_SIGNOFF_CONFIG VIEW_SIGNOFF_DIR VIEW_SYNTH_NETLIST
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_JOBS := 8
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.DELETE_ON_ERROR:
.PHONY: synth floorplan place layout views ci lock function signoff-early check-floorplan check-multiplier \
	check-slvt checks xprop formal reset-random equivalence signoff signoff-run final-floorplan final-multiplier \
	final-slvt final-xprop final-scan final-clock-slew cell-counts layout-picture test-long model clean \
	check-abstract check-gds-notch handoff views-eco handoff-eco compare-views eco-sources eco-synth eco-layout \
	eco-signoff-run eco-secret-list eco-erasure eco-scan-dump eco-final-floorplan eco-final-multiplier eco-final-slvt \
	eco-final-xprop eco-final-scan eco-final-clock-slew eco-unit-pmul

# synthesis
synth: build/synth/spdm_top.v

build/synth/spdm_top.v: $(RTL) $(SDC) tools/synth.tcl
	mkdir -p build/synth
	$(SYNTHESIZE)

# layout, one database a stage
floorplan: build/flow/2_pdn.odb

place: $(PLACED_DEF)

layout: $(FINAL_GDS)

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

build/flow/7_cts.odb: $(PLACED_DEF) flow/cts.tcl flow/timing_report.tcl
	$(call layout_stage,cts)

build/flow/8_global_route.odb: build/flow/7_cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)

build/flow/9_detail_route.odb: build/flow/8_global_route.odb flow/detail_route.tcl
	$(call layout_stage,detail_route)

build/flow/10_eco.odb: build/flow/9_detail_route.odb flow/eco.tcl
	$(call layout_stage,eco)

$(FINAL_DEF): build/flow/10_eco.odb flow/finish.tcl
	$(call layout_stage,finish)

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	python3 scripts/merge_gds.py $(FINAL_DEF) $@ > build/flow/merge_gds.log 2>&1 || (tail -5 build/flow/merge_gds.log; exit 1)
	tail -1 build/flow/merge_gds.log

# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of both modes
views: $(VIEW_LAYOUT_DIR)/final.gds flow/views.tcl scripts/abstract_lef.py scripts/check_abstract.py
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do $(call layout_view,$${corner},func) || exit 1; done
	$(call layout_view,slow,shift)
	$(call layout_view,slow,abstract)
	python3 scripts/abstract_lef.py $(VIEW_LAYOUT_DIR)/$(basename $(VIEW_DATABASE))_bloated.lef $(VIEW_DIR)/spdm_top.lef
	python3 scripts/check_abstract.py $(VIEW_DIR)/spdm_top.lef $(VIEW_DIR)/spdm_top.v
	cp $(VIEW_LAYOUT_DIR)/final.gds $(VIEW_DIR)/spdm_top.gds
	ls $(VIEW_DIR)

# the abstract of the placed database, which is as far as CI builds
check-abstract: $(PLACED_DEF) flow/views.tcl scripts/abstract_lef.py scripts/check_abstract.py
	mkdir -p $(VIEW_DIR)
	$(call layout_view,slow,placed_abstract)
	python3 scripts/abstract_lef.py build/flow/6_place_bloated.lef build/flow/6_place.lef
	python3 scripts/check_abstract.py build/flow/6_place.lef build/flow/6_place.v

check-gds-notch: $(FINAL_GDS)
	python3 scripts/check_gds_notch.py $(FINAL_GDS)

# hand-off: the views, the timing views read back against the flat layout, the pin table, sign-off's
# own timing reports with a manifest, and the GDS clear of the notch
handoff: views
	python3 scripts/liberty_readback.py "$(OPENROAD)" $(VIEW_CORNERS) > $(VIEW_DIR)/readback.txt || (cat $(VIEW_DIR)/readback.txt; exit 1)
	cat $(VIEW_DIR)/readback.txt
	python3 scripts/pin_table.py $(VIEW_DIR)/spdm_top.lef $(VIEW_DIR)/pins.rst
	cmp -s $(VIEW_DIR)/pins.rst doc/pins.rst || (echo "handoff: doc/pins.rst is not the pin table of this abstract"; exit 1)
	python3 scripts/handoff_manifest.py
	python3 scripts/check_gds_notch.py $(VIEW_DIR)/spdm_top.gds

# The ECO keeps release 1.0's pins, so its set is checked against doc/pins.rst as well.
# Its final database is 11_final.odb or final.odb, whichever is there when the views start. A wrong
# pick stops the abstract session, whose database must give back the signed-off DEF.
ECO_FLOW_DIR := build/eco/flow
ECO_DATABASE ?= $(if $(wildcard $(ECO_FLOW_DIR)/11_final.odb),11_final.odb,final.odb)
ECO_SIGNOFF_CONFIG ?= signoff/spdm_top_eco.toml
ECO_VIEW_SETTINGS = VIEW_LAYOUT_DIR=$(ECO_FLOW_DIR) VIEW_DATABASE=$(ECO_DATABASE) \
	VIEW_DIR=build/eco/views VIEW_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	VIEW_SIGNOFF_DIR=build/signoff/spdm_top_eco VIEW_SYNTH_NETLIST=build/eco/synth/spdm_top.v

views-eco handoff-eco: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_VIEW_SETTINGS)

# two hand-off sets side by side: pins, abstract and each corner's timing view
compare-views:
	python3 scripts/compare_views.py build/views build/eco/views

# equivalence of the placed netlist with the RTL
equivalence: $(PLACED_DEF)
	$(PROVE_EQUIVALENCE) build/flow/6_place.v build/synth/stages

# sign-off
lock:
	signoff lock

# The bench passes, so its mutants run at every landing too.
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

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

xprop: build/synth/spdm_top.v
	bash scripts/own_check.sh reset_xprop bash tests/xprop/run.sh build/synth/spdm_top.v

# proofs that settle surviving mutants, each beside a broken variant that must fail
formal:
	bash scripts/own_check.sh formal_proofs bash tests/formal/run.sh

# the bench's reset runs from random start states of every register and memory word
reset-random:
	bash scripts/own_check.sh reset_random bash tests/reset_random/run.sh

# sign-off of both final layouts, release 1.0's and the erasure ECO's: the command, then the project's
# own checks on each, all run before the verdict
SIGNOFF_STEPS := signoff-run final-floorplan final-multiplier final-slvt final-xprop final-scan final-clock-slew \
	eco-signoff-run eco-secret-list eco-erasure eco-final-floorplan eco-final-multiplier eco-final-slvt \
	eco-final-xprop eco-final-scan eco-final-clock-slew eco-scan-dump

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "== signoff: $$step done in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) passed, 0 failed"

signoff-run: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

final-floorplan: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) bash scripts/own_check.sh floorplan_scan $(OPENROAD) scripts/check_floorplan.tcl

final-multiplier: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=build/flow/final.spef \
	  bash scripts/own_check.sh multiplier_fanout_spread $(OPENROAD) scripts/check_multiplier.tcl

final-slvt: $(FINAL_DEF)
	bash scripts/own_check.sh slvt_share python3 scripts/check_slvt.py $(FINAL_NETLIST)

final-xprop: $(FINAL_DEF)
	bash scripts/own_check.sh reset_xprop bash tests/xprop/run.sh build/synth/spdm_top.v $(FINAL_NETLIST)

final-scan: $(FINAL_DEF)
	bash scripts/own_check.sh scan_shift bash tests/scan/run.sh $(FINAL_NETLIST)

# the clock trees on the parasitics that sign-off extracted, from its run on this layout
SIGNOFF_OUT ?= build/signoff/spdm_top

final-clock-slew: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) SIGNOFF_DIR=$(SIGNOFF_OUT) bash scripts/own_check.sh clock_slew $(OPENROAD) scripts/check_clock_slew.tcl

cell-counts: build/synth/spdm_top.v
	python3 scripts/count_cells.py build/synth/spdm_top.v

layout-picture: $(FINAL_DEF)
	python3 scripts/layout_picture.py $(FINAL_DEF) doc/layout.png

# release 1.1: the erasure change, as patches on a copy of the RTL and bench and an ECO on the routed
# database of release 1.0
ECO_DIR := build/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard eco/design.patch)
ECO_FINAL_DEF := $(ECO_FLOW)/final.def
ECO_FINAL_GDS := $(ECO_FLOW)/final.gds

eco-sources: $(ECO_DIR)/files.f $(ECO_DIR)/design.json

eco-synth: $(ECO_DIR)/synth/spdm_top.v

eco-layout: $(ECO_FINAL_GDS) $(ECO_DIR)/design.json

$(ECO_DIR)/files.f: $(RTL) rtl/files.f $(wildcard tb/*) eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO_DIR) < eco/rtl.patch
	patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO_DIR) < eco/tb.patch
	sed 's|^rtl/|$(ECO_DIR)/rtl/|' rtl/files.f > $@

$(ECO_DIR)/design.json: design.json $(ECO_PATCHES) scripts/eco_design.py
	mkdir -p $(ECO_DIR)
	cp design.json $(ECO_DIR)/design.base.json
	if [ -f eco/design.patch ]; then \
	  patch -F0 -N --batch --no-backup-if-mismatch $(ECO_DIR)/design.base.json < eco/design.patch || exit 1; fi
	python3 scripts/eco_design.py $(ECO_DIR)/design.base.json $(ECO_DIR) $@
	rm $(ECO_DIR)/design.base.json

$(ECO_DIR)/synth/spdm_top.v: $(ECO_DIR)/files.f $(SDC) tools/synth.tcl
	mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_DIR)/files.f,$(ECO_DIR)/synth)

# the netlist change, found by function between the two syntheses
$(ECO_DIR)/change.txt: build/synth/spdm_top.v $(ECO_DIR)/synth/spdm_top.v $(FINAL_DEF) scripts/eco_netlist.py
	python3 scripts/eco_netlist.py build/synth/spdm_top.v $(ECO_DIR)/synth/spdm_top.v $(FINAL_NETLIST) $@ \
	  $(ECO_DIR)/change_report.txt

# ECO stages on the routed database of release 1.0, one database a stage
ECO_SETTINGS := flow/eco_common.tcl $(FLOW_SETTINGS)

$(ECO_FLOW)/1_netlist.odb: build/flow/11_final.odb $(ECO_DIR)/change.txt flow/eco_netlist.tcl scripts/eco_frozen.py \
	$(ECO_SETTINGS)
	mkdir -p $(ECO_FLOW)
	$(call layout_stage_in,$(ECO_FLOW),eco_netlist)

$(ECO_FLOW)/2_route.odb: $(ECO_FLOW)/1_netlist.odb flow/eco_route.tcl $(ECO_SETTINGS)
	$(call layout_stage_in,$(ECO_FLOW),eco_route)

$(ECO_FLOW)/3_repair.odb: $(ECO_FLOW)/2_route.odb flow/eco_repair.tcl $(ECO_SETTINGS)
	$(call layout_stage_in,$(ECO_FLOW),eco_repair)

$(ECO_FINAL_DEF): $(ECO_FLOW)/3_repair.odb flow/eco_finish.tcl $(ECO_SETTINGS)
	$(call layout_stage_in,$(ECO_FLOW),eco_finish)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/merge_gds.py
	python3 scripts/merge_gds.py $(ECO_FINAL_DEF) $@ > $(ECO_FLOW)/merge_gds.log 2>&1 \
	  || (tail -5 $(ECO_FLOW)/merge_gds.log; exit 1)
	tail -1 $(ECO_FLOW)/merge_gds.log

# the datapath's unit test on the patched RTL, in a copy of the folders it reads, since the
# microprogram chapter's listing and cycle counts are release 1.1's
eco-unit-pmul: $(ECO_DIR)/files.f eco/tests.patch
	rm -rf $(ECO_DIR)/unit
	mkdir -p $(ECO_DIR)/unit/tests/unit $(ECO_DIR)/unit/tests/cases
	cp -r $(ECO_DIR)/rtl sim doc model $(ECO_DIR)/unit/
	cp -r tests/unit/pmul $(ECO_DIR)/unit/tests/unit/
	cp -r tests/cases/pmul $(ECO_DIR)/unit/tests/cases/
	patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO_DIR)/unit < eco/tests.patch
	bash $(ECO_DIR)/unit/tests/unit/pmul/run.sh

# the same for the erasure ECO's layout
ECO_SIGNOFF_CONFIG ?= signoff/spdm_top_eco.toml
ECO_NETLIST := $(ECO_FLOW)/final.v
ECO_SECRETS := $(ECO_DIR)/secret_registers.txt

eco-signoff-run: $(ECO_FINAL_GDS) $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the registers that a secret can reach, traced in the patched RTL; the interface document's table
$(ECO_SECRETS): $(ECO_DIR)/files.f scripts/secret_registers.py
	python3 scripts/secret_registers.py $(ECO_DIR)/files.f $@ $(ECO_DIR)/secret_registers.rst

eco-secret-list: $(ECO_SECRETS)
	cmp -s $(ECO_DIR)/secret_registers.rst doc/secret_registers.rst \
	  || { echo "eco-secret-list: doc/secret_registers.rst is not the table of the patched RTL"; exit 1; }
	echo "eco-secret-list: doc/secret_registers.rst is the table of the patched RTL"

# the bench's erasure run with its register checks, and the scan chains read after two requests
eco-erasure: $(ECO_SECRETS)
	SECRET_REGISTERS=$(ECO_SECRETS) bash scripts/own_check.sh erasure bash tests/erasure/run.sh \
	  $(ECO_DIR)/files.f $(ECO_DIR)/tb

eco-scan-dump: $(ECO_FINAL_DEF) $(ECO_SECRETS)
	SECRET_REGISTERS=$(ECO_SECRETS) bash scripts/own_check.sh scan_dump bash tests/scan_dump/run.sh \
	  $(ECO_NETLIST) $(ECO_DIR)/files.f $(ECO_DIR)/tb

eco-final-floorplan: $(ECO_FINAL_DEF)
	LAYOUT_DEF=$(ECO_FINAL_DEF) bash scripts/own_check.sh floorplan_scan $(OPENROAD) scripts/check_floorplan.tcl

eco-final-multiplier: $(ECO_FINAL_DEF)
	LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_SPEF=$(ECO_FLOW)/final.spef \
	  bash scripts/own_check.sh multiplier_fanout_spread $(OPENROAD) scripts/check_multiplier.tcl

eco-final-slvt: $(ECO_FINAL_DEF)
	bash scripts/own_check.sh slvt_share python3 scripts/check_slvt.py $(ECO_NETLIST)

eco-final-xprop: $(ECO_FINAL_DEF)
	XPROP_FILE_LIST=$(ECO_DIR)/files.f bash scripts/own_check.sh reset_xprop bash tests/xprop/run.sh \
	  $(ECO_DIR)/synth/spdm_top.v $(ECO_NETLIST)

eco-final-scan: $(ECO_FINAL_DEF)
	bash scripts/own_check.sh scan_shift bash tests/scan/run.sh $(ECO_NETLIST)

eco-final-clock-slew: $(ECO_FINAL_DEF)
	LAYOUT_DEF=$(ECO_FINAL_DEF) SIGNOFF_DIR=build/signoff/spdm_top_eco CLOCK_SLEW_REPORTS=$(ECO_FLOW)/reports \
	  bash scripts/own_check.sh clock_slew $(OPENROAD) scripts/check_clock_slew.tcl

# CI: the function and model checks, then the flow through placement with its proof and checks, and the
# erasure ECO's register trace and the bench's erasure run on the patched RTL
CI_STEPS := lock function model formal reset-random place check-abstract equivalence signoff-early check-floorplan check-multiplier \
	check-slvt xprop eco-secret-list eco-erasure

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
	rm -rf build/synth build/flow build/equivalence build/signoff build/views build/formal build/reset_random build/eco
