# Himachal-SPDM: synthesis, layout, checks and CI
# The tools' own commands are in tools/tools.mk; tools/README.rst says which tool runs each step.

include tools/tools.mk

FILE_LIST ?= rtl/files.f
RTL := $(shell grep -v '^ *\#' $(FILE_LIST))
SDC := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/config.tcl flow/kit.tcl
SIGNOFF_NAME := spdm_top_1200mhz
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
PLACED_DEF := build/flow/6_place.def
FINAL_DEF := build/flow/final.def
FINAL_NETLIST := build/flow/final.v
FINAL_GDS := build/flow/final.gds
VIEW_CORNERS := slow typical fast
# release 2.0's final layout, built from its release commit (see release-2.0)
RELEASE_2_0 := a30e585
RELEASE_2_0_DIR := build/release_2_0
RELEASE_2_0_DEF := $(RELEASE_2_0_DIR)/build/flow/final.def
RELEASE_2_0_NETLIST := $(RELEASE_2_0_DIR)/build/flow/final.v
# registers that a secret can reach, traced in the RTL (see secret-list)
SECRETS := build/secret_registers.txt
# hand-off set of the layout
VIEW_LAYOUT_DIR ?= build/flow
VIEW_DATABASE ?= 11_final.odb
VIEW_DIR ?= build/views
VIEW_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
VIEW_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
VIEW_SYNTH_NETLIST ?= build/synth/spdm_top.v
VIEW_SETTINGS := VIEW_LAYOUT_DIR VIEW_DATABASE VIEW_DIR VIEW_SIGNOFF_CONFIG VIEW_SIGNOFF_DIR VIEW_SYNTH_NETLIST
export $(VIEW_SETTINGS)
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_JOBS := 8
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.DELETE_ON_ERROR:
.PHONY: synth floorplan place layout views ci lock function signoff-early check-floorplan check-multiplier \
	check-slvt checks xprop formal reset-random equivalence signoff signoff-run final-floorplan final-multiplier \
	final-slvt final-xprop final-scan final-clock-slew final-spares final-scan-dump final-scan-dump-reset \
	final-scan-dump-debug final-scan-dump-vault scan-dump-planted spare-plan cell-counts cell-account path-table \
	path-table-synth layout-picture test-long \
	model clean check-abstract check-gds-notch gds-repeat handoff compare-views secret-list erasure erasure-signing \
	unit-pmul release-2.0 views-2.0 release tool-commands elements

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

build/flow/3_spares.odb: build/flow/3_scan_swap.odb flow/spares.tcl flow/row_spans.tcl flow/spare_plan.csv
	$(call layout_stage,spares)

build/flow/4_global_place.odb: build/flow/3_spares.odb flow/global_place.tcl
	$(call layout_stage,global_place)

build/flow/5_scan_stitch.odb: build/flow/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch)

$(PLACED_DEF): build/flow/5_scan_stitch.odb flow/detail_place.tcl
	$(call layout_stage,detail_place)

build/flow/7_cts.odb: $(PLACED_DEF) flow/cts.tcl flow/scan_restitch.tcl flow/timing_report.tcl
	$(call layout_stage,cts)

build/flow/8_global_route.odb: build/flow/7_cts.odb flow/global_route.tcl
	$(call layout_stage,global_route)

build/flow/9_detail_route.odb: build/flow/8_global_route.odb flow/detail_route.tcl
	$(call layout_stage,detail_route)

build/flow/10_eco.odb: build/flow/9_detail_route.odb flow/eco.tcl
	$(call layout_stage,eco)

$(FINAL_DEF): build/flow/10_eco.odb flow/finish.tcl
	$(call layout_stage,finish)

# The spare cells' plan is committed, so that the stage that places them can't set what the check
# compares against. This target writes it afresh from the floorplan, and fails where it differs.
spare-plan: build/flow/2_pdn.odb flow/spare_plan.tcl flow/row_spans.tcl $(FLOW_SETTINGS)
	$(call layout_stage,spare_plan)
	cmp -s build/flow/spare_plan.csv flow/spare_plan.csv \
	  || { echo "spare-plan: flow/spare_plan.csv is not the plan of this floorplan (build/flow/spare_plan.csv)"; exit 1; }
	echo "spare-plan: flow/spare_plan.csv is the plan of this floorplan"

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
	bash scripts/own_check.sh start_utilization $(OPENROAD) scripts/check_start_utilization.tcl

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

# the bench's datapath and control runs on builds with one and with three multiplier elements
elements:
	bash scripts/own_check.sh elements bash tests/elements/run.sh

# Sign-off of the layout: the command, then the project's own checks, all run before the verdict. Once
# the inputs are built, two lanes run side by side, each step in turn whatever the step before gave: the
# command followed by the clock-slew check that reads its parasitics, and the other own checks, which
# are mostly single-threaded simulations. Each lane has its own log, printed in turn at the end.
SIGNOFF_INPUTS = $(FINAL_GDS) $(RELEASE_2_0_DEF) $(SECRETS)
SIGNOFF_LANE_command := signoff-run final-clock-slew
SIGNOFF_LANE_checks := final-floorplan final-multiplier final-slvt final-xprop final-scan final-spares secret-list \
	erasure final-scan-dump formal elements scan-dump-planted
SIGNOFF_LANES := command checks
SIGNOFF_STEPS := $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))
SIGNOFF_LOG_DIR := build/signoff_steps

signoff:
	@rm -rf $(SIGNOFF_LOG_DIR)
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@echo "== signoff: inputs"
	@$(MAKE) --no-print-directory $(SIGNOFF_INPUTS) || { echo "signoff: the inputs could not be built"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 $(foreach lane,$(SIGNOFF_LANES),signoff-lane-$(lane)); \
	for lane in $(SIGNOFF_LANES); do cat $(SIGNOFF_LOG_DIR)/$$lane.log; done; \
	passed=$$(cat $(SIGNOFF_LOG_DIR)/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat $(SIGNOFF_LOG_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ] || [ $$passed -ne $(words $(SIGNOFF_STEPS)) ]; then \
	  echo "signoff: $$passed of $(words $(SIGNOFF_STEPS)) passed, failed: $${failed:-none, but not every step ran}"; \
	  exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) passed, 0 failed"

signoff-lane-%:
	@( for step in $(SIGNOFF_LANE_$*); do \
	    echo "== signoff: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then echo $$step >> $(SIGNOFF_LOG_DIR)/$*.passed; \
	    else echo $$step >> $(SIGNOFF_LOG_DIR)/$*.failed; fi; \
	    echo "== signoff: $$step done in $$(( $$(date +%s) - start )) s"; \
	  done ) > $(SIGNOFF_LOG_DIR)/$*.log 2>&1; \
	echo "== signoff: lane $* ended"

# The planted scan-dump fault reads the register trace and release 2.0's netlist in its copy of the
# build, where nothing may make them.
signoff-run: $(FINAL_GDS) $(RELEASE_2_0_DEF) $(SECRETS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

final-floorplan: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) bash scripts/own_check.sh floorplan_scan $(OPENROAD) scripts/check_floorplan.tcl
	LAYOUT_DEF=$(FINAL_DEF) bash scripts/own_check.sh start_utilization $(OPENROAD) scripts/check_start_utilization.tcl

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
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)

final-clock-slew: $(FINAL_DEF)
	LAYOUT_DEF=$(FINAL_DEF) SIGNOFF_DIR=$(SIGNOFF_OUT) bash scripts/own_check.sh clock_slew $(OPENROAD) scripts/check_clock_slew.tcl

# spare cells by type and region, each where the committed plan puts it, inputs tied and outputs free
final-spares: $(FINAL_DEF) scripts/check_spares.py flow/spare_plan.csv
	bash scripts/own_check.sh spares python3 scripts/check_spares.py $(FINAL_DEF) flow/spare_plan.csv

cell-counts: build/synth/spdm_top.v
	python3 scripts/count_cells.py build/synth/spdm_top.v

# the final layout's cells, cell area and workload power by kind of cell, each repair cell charged to
# the stage that added it, with the registers' clock-pin power apart (after make signoff)
ACCOUNT_STAGES := 3_spares 4_global_place 6_place 7_cts 8_global_route 10_eco
ACCOUNT_DIR := build/account

cell-account: $(FINAL_DEF)
	mkdir -p $(ACCOUNT_DIR)
	for stage in $(ACCOUNT_STAGES); do \
	  STAGE_DATABASE=build/flow/$$stage.odb CELL_LIST=$(ACCOUNT_DIR)/$$stage.txt \
	    $(call layout_session,scripts/stage_cells.tcl) > $(ACCOUNT_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(ACCOUNT_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_account.py $(FINAL_DEF) $(ACCOUNT_DIR) build/flow $(SIGNOFF_OUT)/power/instances.tsv \
	  > $(ACCOUNT_DIR)/account.txt
	SIGNOFF_DIR=$(SIGNOFF_OUT) SPLIT_FILE=$(ACCOUNT_DIR)/register_clock_pins.txt \
	  $(OPENROAD) scripts/power_split.tcl > $(ACCOUNT_DIR)/power_split.log 2>&1 \
	  || { tail -5 $(ACCOUNT_DIR)/power_split.log; exit 1; }
	cat $(ACCOUNT_DIR)/account.txt $(ACCOUNT_DIR)/register_clock_pins.txt

# Failing setup endpoints by class at SS in the functional mode, on the final layout with its own
# extraction. LAYOUT_DEF, SPEF, LIBERTY_DIR (a sign-off run folder) and CONSTRAINTS time another
# layout as it stands, and path-table-synth times the synthesized netlist with ideal clocks and no wires.
PATH_TABLE ?= build/path_table.rst
PATH_TABLE_SYNTH ?= build/path_table_synth.rst

path-table: $(if $(LAYOUT_DEF),,$(FINAL_DEF))
	env -u NETLIST OUT=$(PATH_TABLE) $(call timing_session,scripts/path_table.tcl) > $(PATH_TABLE:.rst=.log) 2>&1 \
	  || { grep FAIL $(PATH_TABLE:.rst=.log) || tail -5 $(PATH_TABLE:.rst=.log); exit 1; }
	sed -n '/^Setup endpoints/,/^path table written/p' $(PATH_TABLE:.rst=.log)

path-table-synth: build/synth/spdm_top.v
	env -u LAYOUT_DEF -u SPEF NETLIST=build/synth/spdm_top.v OUT=$(PATH_TABLE_SYNTH) \
	  $(call timing_session,scripts/path_table.tcl) > $(PATH_TABLE_SYNTH:.rst=.log) 2>&1 \
	  || { grep FAIL $(PATH_TABLE_SYNTH:.rst=.log) || tail -5 $(PATH_TABLE_SYNTH:.rst=.log); exit 1; }
	sed -n '/^Setup endpoints/,/^path table written/p' $(PATH_TABLE_SYNTH:.rst=.log)

layout-picture: $(FINAL_DEF)
	python3 scripts/layout_picture.py $(FINAL_DEF) doc/layout.png --mark 'spare_*' --mark-label 'spare cells'

# the registers that a secret can reach, traced in the RTL; the interface document's table
$(SECRETS): $(RTL) rtl/files.f scripts/secret_registers.py
	mkdir -p build
	python3 scripts/secret_registers.py rtl/files.f $@ build/secret_registers.rst

secret-list: $(SECRETS)
	cmp -s build/secret_registers.rst doc/secret_registers.rst \
	  || { echo "secret-list: doc/secret_registers.rst is not the table of the RTL"; exit 1; }
	echo "secret-list: doc/secret_registers.rst is the table of the RTL"

# the bench's erasure run in its parts, key_edges and the fm_wdata runs, with the register checks, the
# key register, the key slice and fm_wdata among the registers that must read zero after a core reset
# and after DEBUG_ENTER
erasure: $(SECRETS)
	SECRET_REGISTERS=$(SECRETS) bash scripts/own_check.sh erasure bash tests/erasure/run.sh rtl/files.f tb

# the run that cuts a signed MEASUREMENTS while fm_wdata holds d and k, alone, for the planted fault
erasure-signing: $(SECRETS)
	ERASURE_ONLY=+test=fm_wdata_signing SECRET_REGISTERS=$(SECRETS) bash scripts/own_check.sh erasure \
	  bash tests/erasure/run.sh rtl/files.f tb

# the scan chains of the final netlist read after a core reset of the minimum length that cuts a signed
# MEASUREMENTS as fm_wdata holds a word of d, and after DEBUG_ENTER that follows such a reset
final-scan-dump: final-scan-dump-reset final-scan-dump-debug

# one dump: own check $(1), after $(2) (reset or debug_enter), with the settings $(3) in front
scan_dump = $(3) SCAN_DUMP_AFTER=$(2) SCAN_DUMP_FM_WDATA_ERASED=1 SECRET_REGISTERS=$(SECRETS) \
	bash scripts/own_check.sh $(1) \
	bash tests/scan_dump/run.sh $(FINAL_NETLIST) rtl/files.f tb

final-scan-dump-reset: $(FINAL_DEF) $(SECRETS)
	$(call scan_dump,scan_dump_reset,reset)

final-scan-dump-debug: $(FINAL_DEF) $(SECRETS)
	$(call scan_dump,scan_dump_debug,debug_enter)

# the same at full length with the vault's key, for the release
final-scan-dump-vault: $(FINAL_DEF) $(SECRETS)
	$(call scan_dump,scan_dump_vault_reset,reset,SCAN_DUMP_VAULT=1)
	$(call scan_dump,scan_dump_vault_debug,debug_enter,SCAN_DUMP_VAULT=1)

# the scan dump's search for a 64-bit run of a secret, on a planted dump that has one
scan-dump-planted:
	bash scripts/own_check.sh scan_dump_planted_run bash tests/scan_dump/planted_run.sh

# the datapath's unit test: microprogram listing, cycle counts and results
unit-pmul:
	bash tests/unit/pmul/run.sh

# Release 2.0's final layout, built from its release commit in a worktree. Its final DEF is the start of
# sign-off's frozen check and its final netlist that of the planted scan-dump fault. The worktree's make
# gets none of this make's flags and hand-off settings, which would name this build's files.
RELEASE_2_0_MAKE = env -u MAKEFLAGS -u MFLAGS $(foreach name,$(VIEW_SETTINGS),-u $(name)) \
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR)

release-2.0: $(RELEASE_2_0_DEF)

$(RELEASE_2_0_DEF):
	git worktree prune
	[ -e $(RELEASE_2_0_DIR)/.git ] || git worktree add --force --detach $(RELEASE_2_0_DIR) $(RELEASE_2_0)
	test "$$(git -C $(RELEASE_2_0_DIR) rev-parse --short=7 HEAD)" = $(RELEASE_2_0)
	$(RELEASE_2_0_MAKE) layout > build/release_2_0.log 2>&1 || { tail -30 build/release_2_0.log; exit 1; }
	tail -1 build/release_2_0.log

$(RELEASE_2_0_NETLIST): $(RELEASE_2_0_DEF)

# release 2.0's hand-off views, and this layout's beside them (make views first)
RELEASE_2_0_VIEWS := $(RELEASE_2_0_DIR)/build/views/spdm_top.lef

views-2.0: $(RELEASE_2_0_VIEWS)

$(RELEASE_2_0_VIEWS): $(RELEASE_2_0_DEF)
	$(RELEASE_2_0_MAKE) views > build/release_2_0_views.log 2>&1 || { tail -30 build/release_2_0_views.log; exit 1; }

compare-views: $(RELEASE_2_0_VIEWS)
	python3 scripts/compare_views.py $(RELEASE_2_0_DIR)/build/views $(VIEW_DIR)

# the GDS written a second time from the same final DEF, which must give the same bytes
gds-repeat: build/flow/final.gds
	python3 scripts/merge_gds.py build/flow/final.def build/flow/final_repeat.gds \
	  > build/flow/merge_gds_repeat.log 2>&1 || (tail -5 build/flow/merge_gds_repeat.log; exit 1)
	sha256sum build/flow/final.gds build/flow/final_repeat.gds
	[ "$$(sha256sum < build/flow/final.gds)" = "$$(sha256sum < build/flow/final_repeat.gds)" ] \
	  || { echo "gds-repeat: the GDS written again differs from build/flow/final.gds"; exit 1; }
	echo "gds-repeat: the GDS written again from build/flow/final.def has the same SHA-256"

# The release, after make signoff on the same build: the release bars in a folder of their own, the
# full-length scan dumps, the hand-off set, its views against release 2.0's and the GDS written again
release: $(FINAL_GDS) $(RELEASE_2_0_DEF) $(SECRETS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release
	$(MAKE) --no-print-directory final-scan-dump-vault
	$(MAKE) --no-print-directory handoff VIEW_SIGNOFF_DIR=build/signoff/release
	$(MAKE) --no-print-directory compare-views
	$(MAKE) --no-print-directory gds-repeat

# CI in four groups of steps, each run in order up to the first step that fails, with its own log. The
# function checks, on four of sign-off's jobs, the short checks of the sources and the simulation runs
# at other element counts and of the erasure check, each on three threads at most, run side by side; the
# flow, whose stages take eight threads, follows the function checks while the others go on. The logs
# are printed in turn once every group has ended.
CI_GROUP_function := lock function
CI_GROUP_short := model unit-pmul formal reset-random secret-list scan-dump-planted
CI_GROUP_erasure := elements erasure
CI_GROUP_flow := place spare-plan check-abstract equivalence signoff-early check-floorplan check-multiplier \
	check-slvt xprop layout
CI_GROUPS := function short erasure flow
CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
CI_SETTINGS_function := SIGNOFF_JOBS=4
CI_DIR := build/ci

tool-commands:
	@echo $(TOOL_COMMANDS)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 3 ci-lane-main ci-group-short ci-group-erasure; \
	for group in $(CI_GROUPS); do cat $(CI_DIR)/$$group.log; done; \
	passed=$$(cat $(CI_DIR)/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat $(CI_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ] || [ $$passed -ne $(words $(CI_STEPS)) ]; then \
	  echo "ci: $$passed of $(words $(CI_STEPS)) passed, failed: $${failed:-none, but not every step ran}"; exit 1; fi; \
	echo "ci: $$passed passed, 0 failed"

ci-lane-main:
	@$(MAKE) --no-print-directory ci-group-function; $(MAKE) --no-print-directory ci-group-flow

ci-group-%:
	@start=$$(date +%s); \
	( for step in $(CI_GROUP_$*); do \
	    echo "== ci: $$step"; \
	    begun=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step $(CI_SETTINGS_$*) \
	      || { echo "ci: $$step failed"; echo $$step >> $(CI_DIR)/$*.failed; exit 1; }; \
	    echo "== ci: $$step done in $$(( $$(date +%s) - begun )) s"; \
	    echo $$step >> $(CI_DIR)/$*.passed; \
	  done ) > $(CI_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "== ci: $* group ended in $$(( $$(date +%s) - start )) s"; \
	exit $$status

test-long:
	bash tests/long/run.sh

model:
	bash tests/model/run.sh

clean:
	rm -rf build/synth build/flow build/equivalence build/signoff build/views build/formal build/reset_random build/secret_registers.* \
	  build/scan_dump build/ci build/path_table*
