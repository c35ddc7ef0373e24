SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

LAYOUT_DIR ?= build/layout
ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
LAYOUT_THREADS ?= 8
PYTHON_EXE ?= python3
export LAYOUT_DIR LAYOUT_THREADS

# LEVELS
# The 115 MHz chip takes the constraints' own core period. The 130 MHz grade runs the same rules with
# CORE_PERIOD, its netlist and its flow settings given on a make call of its own (GRADE_MAKE below).
ifdef CORE_PERIOD
export CORE_PERIOD
endif
ifdef LEVEL_SETTINGS
export LEVEL_SETTINGS
endif

include tools/tools.mk

# CONTENT SIGNATURES
# A stage runs again when the content of its inputs changes, not their dates: each stage hangs on a
# signature file that is rewritten only when the hashes of its inputs differ.
SIGN = mkdir -p $(@D); md5sum $(filter-out FORCE,$^) | sed 's/ .*\// /' > $@.tmp; \
	if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
# The rule for $(SYNTH_NETLIST) is in tools/tools.mk.

# LAYOUT STAGES

FLOW_COMMON := flow/settings.tcl constraints/func.sdc constraints/board.tcl $(LEVEL_SETTINGS)
export NETLIST := $(SYNTH_NETLIST)

$(LAYOUT_DIR)/1_floorplan.sig: $(FLOW_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST) FORCE
	@$(SIGN)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sig
	$(PNR_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1

$(LAYOUT_DIR)/2_pads.sig: $(LAYOUT_DIR)/1_floorplan.sig flow/pads.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/2_pads.odb: $(LAYOUT_DIR)/2_pads.sig $(LAYOUT_DIR)/1_floorplan.odb
	$(PNR_RUN) flow/pads.tcl > $(LAYOUT_DIR)/pads.log 2>&1

$(LAYOUT_DIR)/3_macros.sig: $(LAYOUT_DIR)/2_pads.sig flow/macros.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/3_macros.odb: $(LAYOUT_DIR)/3_macros.sig $(LAYOUT_DIR)/2_pads.odb
	$(PNR_RUN) flow/macros.tcl > $(LAYOUT_DIR)/macros.log 2>&1

$(LAYOUT_DIR)/4_scan.sig: $(LAYOUT_DIR)/3_macros.sig flow/scan_insert.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/4_scan.odb: $(LAYOUT_DIR)/4_scan.sig $(LAYOUT_DIR)/3_macros.odb
	$(PNR_RUN) flow/scan_insert.tcl > $(LAYOUT_DIR)/scan_insert.log 2>&1

$(LAYOUT_DIR)/5_pdn.sig: $(LAYOUT_DIR)/4_scan.sig flow/pdn.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/5_pdn.odb: $(LAYOUT_DIR)/5_pdn.sig $(LAYOUT_DIR)/4_scan.odb
	$(PNR_RUN) flow/pdn.tcl > $(LAYOUT_DIR)/pdn.log 2>&1

$(LAYOUT_DIR)/6_place.sig: $(LAYOUT_DIR)/5_pdn.sig flow/place.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/6_place.odb: $(LAYOUT_DIR)/6_place.sig $(LAYOUT_DIR)/5_pdn.odb
	$(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1

# Only the clock tree and routing stages read the shift constraints.
$(LAYOUT_DIR)/7_cts.sig: $(LAYOUT_DIR)/6_place.sig constraints/shift.sdc flow/cts.tcl flow/hold_branches.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/7_cts.sig $(LAYOUT_DIR)/6_place.odb
	$(PNR_RUN) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1

$(LAYOUT_DIR)/8_route.sig: $(LAYOUT_DIR)/7_cts.sig flow/route.tcl flow/hold_branches.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.sig $(LAYOUT_DIR)/7_cts.odb
	$(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1

# A trial stops at the global route, with its repairs, ahead of the detailed route.
$(LAYOUT_DIR)/8_1_global.odb: $(LAYOUT_DIR)/8_route.sig $(LAYOUT_DIR)/7_cts.odb
	ROUTE_STOP=global $(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/global_route.log 2>&1

# The last setup misses are repaired on the extracted routes, and only the changed nets are routed again.
$(LAYOUT_DIR)/8_fix.sig: $(LAYOUT_DIR)/8_route.sig flow/route_fix.tcl flow/hold_branches.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/8_fix.odb: $(LAYOUT_DIR)/8_fix.sig $(LAYOUT_DIR)/8_route.odb
	$(PNR_RUN) flow/route_fix.tcl > $(LAYOUT_DIR)/route_fix.log 2>&1

$(LAYOUT_DIR)/final.sig: $(LAYOUT_DIR)/8_fix.sig flow/finish.tcl FORCE
	@$(SIGN)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sig $(LAYOUT_DIR)/8_fix.odb
	$(PNR_RUN) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1

$(LAYOUT_DIR)/gds.sig: $(LAYOUT_DIR)/final.sig flow/gds.py FORCE
	@$(SIGN)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sig $(LAYOUT_DIR)/final.odb
	$(PYTHON_EXE) flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1

# HAND-OFF VIEWS
# GDS, routed and synthesized netlists, LEF, Liberty for each corner (one session a corner), SPEF, and the SDC of
# each mode. $(call write_views,LAYOUT FOLDER,SYNTHESIZED NETLIST) writes them to LAYOUT FOLDER/views.
VIEW_CORNERS := slow typ fast
VIEW_INPUTS := flow/views.tcl flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc constraints/board.tcl
write_views = rm -rf $(1)/views; \
	mkdir -p $(1)/views; \
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner LAYOUT_DIR=$(1) $(PNR_RUN) flow/views.tcl > $(1)/views_$$corner.log 2>&1 || exit 1; \
	done; \
	cp $(1)/final.gds $(1)/views/hamlet_fbdec.gds; \
	cp $(2) $(1)/views/hamlet_fbdec_synth.v; \
	touch $(1)/views/done
$(LAYOUT_DIR)/views/done: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(SYNTH_NETLIST) $(VIEW_INPUTS)
	$(call write_views,$(LAYOUT_DIR),$(SYNTH_NETLIST))

# Readback: each Liberty view in a wrapper against the routed netlist and SPEF under the sign-off constraints, at
# the same corner, port by port.
VIEW_CHECK_RUN = sta -no_init -no_splash -exit -threads 2
check_views = for corner in $(VIEW_CORNERS); do \
		for session in netlist view; do \
			VIEW_DIR=$(1)/views VIEW_CORNER=$$corner CHECK_SESSION=$$session $(VIEW_CHECK_RUN) scripts/check_views.tcl \
				> $(1)/views/check/$${session}_$$corner.log 2>&1 || { tail -5 $(1)/views/check/$${session}_$$corner.log; exit 1; }; \
		done; \
		cat $(1)/views/check/readback_$$corner.txt; \
	done

# The readback table in doc/view_readback.rst from the readback of both databases' views, and the pad list in
# doc/pad_list.rst from the routed DEF and the sign-off reports of both. FROZEN_RUN and ECO_RUN name the runs
# that made them.
SIGNOFF_REPORTS ?= build/signoff
.PHONY: pad-list readback-table
readback-table:
	python3 scripts/readback_table.py --frozen $(LAYOUT_DIR)/views --eco $(ECO_LAYOUT)/views \
		--frozen-run '$(FROZEN_RUN)' --eco-run '$(ECO_RUN)' -o doc/view_readback.rst

pad-list:
	python3 scripts/pad_list.py --def $(LAYOUT_DIR)/final.def --frozen $(SIGNOFF_REPORTS)/hamlet_fbdec \
		--eco $(SIGNOFF_REPORTS)/hamlet_fbdec_eco --frozen-run '$(FROZEN_RUN)' --eco-run '$(ECO_RUN)' -o doc/pad_list.rst

.PHONY: floorplan place cts global-route route route-fix gds views check-views picture check-floorplan clock-report path-groups
cts: $(LAYOUT_DIR)/7_cts.odb
global-route: $(LAYOUT_DIR)/8_1_global.odb
route: $(LAYOUT_DIR)/8_route.odb
route-fix: $(LAYOUT_DIR)/8_fix.odb
gds: $(LAYOUT_DIR)/final.gds
views: $(LAYOUT_DIR)/views/done
check-views: $(LAYOUT_DIR)/views/done scripts/check_views.tcl
	rm -rf $(LAYOUT_DIR)/views/check
	mkdir -p $(LAYOUT_DIR)/views/check
	$(call check_views,$(LAYOUT_DIR))
	tclsh scripts/check_sdc_period.tcl $(LAYOUT_DIR)/views/hamlet_fbdec_func.sdc $(HANDOFF_PERIOD) $(OTHER_PERIODS)

# The func SDC of the hand-off views states this level's core period in every figure that follows it, and no
# other level's.
CORE_PERIODS := 8.695 7.692
HANDOFF_PERIOD = $(or $(CORE_PERIOD),8.695)
OTHER_PERIODS = $(filter-out $(HANDOFF_PERIOD),$(CORE_PERIODS))
.PHONY: handoff-sdc
handoff-sdc:
	tclsh flow/handoff_sdc.tcl $(LAYOUT_DIR)/views
	tclsh scripts/check_sdc_period.tcl $(LAYOUT_DIR)/views/hamlet_fbdec_func.sdc $(HANDOFF_PERIOD) $(OTHER_PERIODS)

clock-report: $(LAYOUT_DIR)/final.odb
	$(PNR_RUN) scripts/clock_report.tcl
floorplan: $(LAYOUT_DIR)/5_pdn.odb
place: $(LAYOUT_DIR)/6_place.odb

# Worst paths of each group (RAM reads and inputs, the code loop, the delta channels, crossings, read capture,
# shift) at a stage of the layout: PATH_REPORT_DB names it, 7_cts.odb by default.
PATH_REPORT ?= $(LAYOUT_DIR)/path_groups.rpt
path-groups:
	PATH_REPORT=$(PATH_REPORT) $(PNR_RUN) scripts/path_groups.tcl > $(PATH_REPORT:.rpt=.log) 2>&1 || { tail -5 $(PATH_REPORT:.rpt=.log); exit 1; }
	grep "^GROUP" $(PATH_REPORT)

picture: $(LAYOUT_DIR)/6_place.odb
	$(PICTURE_RUN) scripts/layout_picture.tcl

check-floorplan: $(LAYOUT_DIR)/6_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# PROJECT CHECKS

.PHONY: four-state scan-shift
four-state:
	SIM_FOURSTATE='$(SIM_FOURSTATE)' scripts/four_state_check.sh $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) \
		$(if $(FOUR_STATE_RTL),--rtl $(FOUR_STATE_RTL))

scan-shift: $(LAYOUT_DIR)/6_place.odb
	SIM_SCAN='$(SIM_SCAN)' scripts/scan_shift_check.sh --netlist $(or $(CHECK_NETLIST),$(LAYOUT_DIR)/6_place.v)

# REPAIRED SOURCES
# The RTL, scripts and frozen database of release 1.0 stay as they are. The ECO database and the 130 MHz grade are
# built from a copy of the RTL, testbench and interface notes with these patches applied in order: the saturating
# deltas, the stream parser's two host reset mends, and the repairs, which end with the testbench's SDRAM model and
# reference model brought to the interface. $(call repaired_source,FOLDER,CORE PERIOD,PATCHES,DESIGN EDIT) writes
# FOLDER/src and FOLDER/design.json, whose file list the DESIGN EDIT of sed commands may extend.
ECO_PATCH := eco/saturating_deltas.patch
GRADE_PATCH := grade/host_reset_dispatch.patch grade/host_reset_last_byte.patch
REPAIR_PATCH := $(addprefix repair/,sdram_read_delay.patch start_after_init.patch code_end_short.patch \
	reference_overflow_assertion.patch crossing_reset.patch host_reset_discard.patch sdram_model_cl3.patch \
	reference_model_short.patch core_reset_host_port.patch)
REPAIRED_PATCHES := $(ECO_PATCH) $(GRADE_PATCH) $(REPAIR_PATCH)
REPAIR_RTL_FILES := rtl/crossing_reset.sv
REPAIRED_DESIGN_EDIT = -e 's|^\( *\)"\([^"]*\)rtl/clocks_resets.sv",|&\n\1"\2rtl/crossing_reset.sv",|'

repaired_source = rm -rf $(1)/src; \
	mkdir -p $(1)/src/doc; \
	cp -r rtl tb $(1)/src/; \
	cp doc/interface.rst $(1)/src/doc/; \
	for source_patch in $(3); do patch -s -d $(1)/src -p1 < $$source_patch || exit 1; done; \
	sed -e 's|"rtl/|"$(1)/src/rtl/|' -e 's|"tb/|"$(1)/src/tb/|' -e 's|\(_ns": \)8\.695|\1$(2)|' \
		$(4) design.json > $(1)/design.json

# ECO DATABASE
# The saturating deltas with the repairs, synthesized and laid out afresh at 115 MHz in build/eco, where the stage
# rules above run on a make call of their own with the level's flow settings.
ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES) $(REPAIR_RTL_FILES))
ECO_MAKE = $(MAKE) LEVEL_SETTINGS=flow/hamlet_fbdec_eco.tcl LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_DIR=$(ECO_DIR)/synth \
	RTL_FILES='$(ECO_RTL_FILES)' EQ_DIR=$(ECO_DIR)/equivalence EQ_LAYOUT_DIR=$(ECO_DIR)/equivalence_layout

$(ECO_DIR)/src.sig: $(REPAIRED_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) doc/interface.rst design.json FORCE
	@$(SIGN)
$(ECO_DIR)/design.json: $(ECO_DIR)/src.sig
	$(call repaired_source,$(ECO_DIR),8.695,$(REPAIRED_PATCHES),$(REPAIRED_DESIGN_EDIT))

.PHONY: eco-source eco-synth eco-place eco-cts eco-global-route eco-route eco eco-views eco-path-groups
eco-source: $(ECO_DIR)/design.json
eco-synth eco-place eco-cts eco-global-route eco-route eco eco-views eco-path-groups: eco-source
eco-synth:
	$(ECO_MAKE) synth
eco-place:
	$(ECO_MAKE) place
eco-cts:
	$(ECO_MAKE) cts
eco-global-route:
	$(ECO_MAKE) global-route
eco-route:
	$(ECO_MAKE) route-fix
eco:
	$(ECO_MAKE) gds
eco-views:
	$(ECO_MAKE) views
eco-path-groups:
	$(ECO_MAKE) path-groups

.PHONY: check-eco-views
check-eco-views: eco-source
	$(ECO_MAKE) check-views

# Instances that the ECO database adds, removes, moves, resizes or reconnects against the frozen database of
# release 1.0, filler cells aside, under the specification's 1%.
.PHONY: check-eco
check-eco:
	python3 scripts/check_eco.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def

# RELEASE 1.0
# Both databases of release 1.0 rebuild exactly: their final DEF and GDS against the checksums of the release run.
# The frozen design builds from this tree. The released ECO, which flow/eco.tcl made on the frozen routed database,
# builds at the release commit, where that script and its rules run, from the frozen build of this tree.
RELEASE_COMMIT := 651a0fa
RELEASE_DIR := build/release_1.0
RELEASE_CHECKSUMS := runs/release_1.0_checksums.txt
.PHONY: release-eco check-release
release-eco: $(LAYOUT_DIR)/final.gds
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	cp -rp build/synth $(LAYOUT_DIR) $(RELEASE_DIR)/build/
	$(MAKE) -C $(RELEASE_DIR) eco LAYOUT_DIR=build/layout > $(RELEASE_DIR)/make.log 2>&1 || { tail -5 $(RELEASE_DIR)/make.log; exit 1; }

check-release: release-eco
	python3 scripts/layout_checksums.py --check $(RELEASE_CHECKSUMS) frozen_def=$(LAYOUT_DIR)/final.def \
		frozen_gds=$(LAYOUT_DIR)/final.gds eco_def=$(RELEASE_DIR)/build/eco/layout/final.def \
		eco_gds=$(RELEASE_DIR)/build/eco/layout/final.gds

# REPAIR RUNS
# Directed runs of the chip bench that show each repair, in the simulator: read_order, init_start, code_short,
# reset_overflow and host_reset_bytes, with host_ready_core_reset, which holds host_ready to its limit after a core
# reset. They are a patch of the bench in tests/cases, kept out of the sign-off bench, which holds at most twelve
# runs and never looks inside the design, while reset_overflow times its reset from the lanes' reference counts.
# They run on the ECO database's sources, and the five of the repairs on a copy with the testbench's models but
# none of the RTL repairs, on which every one of them must fail.
REPAIR_RUNS := read_order init_start code_short reset_overflow host_reset_bytes
REPAIR_CHECK_RUNS := $(REPAIR_RUNS) host_ready_core_reset
REPAIR_RUNS_PATCH := tests/cases/repair_runs.patch
REPAIR_CHECK_DIR := build/checks/repairs
UNREPAIRED_PATCHES := $(ECO_PATCH) $(GRADE_PATCH) repair/sdram_model_cl3.patch repair/reference_model_short.patch
.PHONY: check-repairs check-repairs-unrepaired
check-repairs: $(REPAIRED_PATCHES) $(REPAIR_RUNS_PATCH) scripts/bench_runs.sh
	$(call repaired_source,$(REPAIR_CHECK_DIR)/repaired,8.695,$(REPAIRED_PATCHES) $(REPAIR_RUNS_PATCH),$(REPAIRED_DESIGN_EDIT))
	SIM_BENCH='$(SIM_BENCH)' scripts/bench_runs.sh --design $(REPAIR_CHECK_DIR)/repaired/design.json \
		--work $(REPAIR_CHECK_DIR)/repaired/runs $(REPAIR_CHECK_RUNS)

check-repairs-unrepaired: $(UNREPAIRED_PATCHES) $(REPAIR_RUNS_PATCH) scripts/bench_runs.sh
	$(call repaired_source,$(REPAIR_CHECK_DIR)/unrepaired,8.695,$(UNREPAIRED_PATCHES) $(REPAIR_RUNS_PATCH))
	SIM_BENCH='$(SIM_BENCH)' scripts/bench_runs.sh --design $(REPAIR_CHECK_DIR)/unrepaired/design.json \
		--work $(REPAIR_CHECK_DIR)/unrepaired/runs --expect fail $(REPAIR_RUNS)

# host_ready_core_reset must fail on the repaired RTL without the core soft reset's handshake with the host port.
PORT_UNREPAIRED_PATCHES := $(filter-out repair/core_reset_host_port.patch,$(REPAIRED_PATCHES))
.PHONY: check-repairs-port-unrepaired
check-repairs-port-unrepaired: $(PORT_UNREPAIRED_PATCHES) $(REPAIR_RUNS_PATCH) scripts/bench_runs.sh
	$(call repaired_source,$(REPAIR_CHECK_DIR)/port_unrepaired,8.695,$(PORT_UNREPAIRED_PATCHES) $(REPAIR_RUNS_PATCH),$(REPAIRED_DESIGN_EDIT))
	SIM_BENCH='$(SIM_BENCH)' scripts/bench_runs.sh --design $(REPAIR_CHECK_DIR)/port_unrepaired/design.json \
		--work $(REPAIR_CHECK_DIR)/port_unrepaired/runs --expect fail host_ready_core_reset

# CROSSING RESETS
# The crossing reset blocks of the repaired RTL, with a FIFO and a pulse channel each way between every pair of
# domains, and the host FIFO with its count of discarded bytes, under resets of one domain at random phases. Each
# runs with the RTL's synchronizer and with a model that resolves an input which changes near the edge one edge
# late, at random, which zero-delay simulation otherwise never does.
CROSSING_TEST_DIR := build/checks/crossing_reset
CROSSING_TEST_RTL ?= $(ECO_DIR)/src/rtl
CROSSING_TEST_SEEDS ?= 1 2 3 4 5
CROSSING_TEST_UNITS := reset_sync clock_mux clocks_resets crossing_reset async_fifo pulse_sync host_if
CROSSING_TEST_CASES := crossing_reset_tb:rtl crossing_reset_tb:random host_reset_discard_tb:rtl host_reset_discard_tb:random
.PHONY: check-crossing-reset
check-crossing-reset: $(ECO_DIR)/design.json
	rm -rf $(CROSSING_TEST_DIR)
	failed=0; \
	for test_case in $(CROSSING_TEST_CASES); do \
		top=$${test_case%%:*}; sync=$${test_case##*:}; folder=$(CROSSING_TEST_DIR)/$${top}_$$sync; \
		mkdir -p $$folder; \
		{ if [ $$sync = rtl ]; then echo $(CROSSING_TEST_RTL)/sync_bit.sv; else echo tests/cases/sync_bit_random.sv; fi; \
		  for unit in $(CROSSING_TEST_UNITS); do echo $(CROSSING_TEST_RTL)/$$unit.sv; done; \
		  echo tests/cases/$$top.sv; \
		  echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
		  echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; } > $$folder/files.f; \
		for seed in $(CROSSING_TEST_SEEDS); do \
			status=0; \
			timeout 600 $(call SIM_UNIT,$$folder,$$top,+seed=$$seed) > $$folder/sim_$$seed.log 2>&1 || status=$$?; \
			if [ $$status -ne 0 ] || ! grep -q "TEST PASS" $$folder/sim_$$seed.log; then \
				failed=$$((failed + 1)); \
				echo "$$top with the $$sync synchronizer, seed $$seed: $$(grep -m1 'TEST FAIL\|ERROR' $$folder/sim_$$seed.log || echo 'no result line'), exit $$status"; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then \
		echo "check-crossing-reset: FAIL on $(CROSSING_TEST_RTL), $$failed runs, logs in $(CROSSING_TEST_DIR)"; exit 1; fi
	echo "check-crossing-reset: PASS on $(CROSSING_TEST_RTL), $(words $(CROSSING_TEST_CASES)) cases at $(words $(CROSSING_TEST_SEEDS)) seeds"

# 130 MHZ GRADE
# hamlet_fbdec_130 has the ECO database's sources, synthesized and laid out afresh with clk_core at 7.692 ns, in
# build/grade, on a make call of its own with the grade's core period and flow settings.
GRADE_DIR := build/grade
GRADE_PERIOD := 7.692
GRADE_RTL_FILES = $(addprefix $(GRADE_DIR)/src/,$(RTL_FILES) $(REPAIR_RTL_FILES))
GRADE_MAKE = $(MAKE) CORE_PERIOD=$(GRADE_PERIOD) LEVEL_SETTINGS=flow/hamlet_fbdec_130.tcl \
	LAYOUT_DIR=$(GRADE_DIR)/layout SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES='$(GRADE_RTL_FILES)' \
	EQ_DIR=$(GRADE_DIR)/equivalence EQ_LAYOUT_DIR=$(GRADE_DIR)/equivalence_layout

$(GRADE_DIR)/src.sig: $(REPAIRED_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) doc/interface.rst design.json FORCE
	@$(SIGN)
$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.sig
	$(call repaired_source,$(GRADE_DIR),$(GRADE_PERIOD),$(REPAIRED_PATCHES),$(REPAIRED_DESIGN_EDIT))

# The bench's throughput check must fail on the grade's RTL with one stall cycle added to every literal pixel,
# which still decodes about 10.0 Mpixel/s a lane, above the 115 MHz goal of 9.5.
STALL_PATCH := tests/cases/literal_stall.patch
.PHONY: check-stall
check-stall: $(GRADE_DIR)/design.json $(STALL_PATCH)
	rm -rf $(GRADE_DIR)/stall
	mkdir -p $(GRADE_DIR)/stall
	cp -r $(GRADE_DIR)/src/rtl $(GRADE_DIR)/src/tb $(GRADE_DIR)/stall/
	patch -s -d $(GRADE_DIR)/stall -p1 < $(STALL_PATCH)
	sed -e 's|$(GRADE_DIR)/src/|$(GRADE_DIR)/stall/|' $(GRADE_DIR)/design.json > $(GRADE_DIR)/stall/design.json
	if signoff run signoff/hamlet_fbdec_130.toml --only bench -D design=$(GRADE_DIR)/stall/design.json \
		--out build/signoff/stall-130 > $(GRADE_DIR)/stall/bench.log 2>&1; then \
		echo "check-stall: FAIL, the bench passed the stalled lanes"; exit 1; fi
	grep -h "throughput" build/signoff/stall-130/bench/*workload*.log || \
		{ echo "check-stall: FAIL, no throughput message in the workload run"; exit 1; }
	echo "check-stall: PASS, the workload run failed on the stalled lanes"

# The grade's stream parser under a host reset in each of its states, by a directed test at fixed seeds, which
# set the lanes' backpressure, the source's gaps and the packets. The released parser fails it on the two faults
# that the grade's patches mend (PARSER_TEST_RTL=rtl, runs r26 and r27).
PARSER_TEST_DIR := build/checks/parser_reset
PARSER_TEST_SEEDS ?= $(shell seq 1 60)
PARSER_TEST_RTL ?= $(GRADE_DIR)/src/rtl
.PHONY: check-parser-reset
check-parser-reset: $(GRADE_DIR)/design.json
	rm -rf $(PARSER_TEST_DIR)
	mkdir -p $(PARSER_TEST_DIR)
	printf '%s\n' $(PARSER_TEST_RTL)/hamlet_fbdec_pkg.sv $(PARSER_TEST_RTL)/stream_parser.sv \
		tests/cases/parser_host_reset_tb.sv > $(PARSER_TEST_DIR)/files.f
	failed=0; \
	for seed in $(PARSER_TEST_SEEDS); do \
		status=0; \
		$(call SIM_UNIT,$(PARSER_TEST_DIR),tb_parser_host_reset,+case=all +seed=$$seed) \
			> $(PARSER_TEST_DIR)/sim_$$seed.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q "^PARSER TEST PASS" $(PARSER_TEST_DIR)/sim_$$seed.log; then \
			failed=$$((failed + 1)); \
			echo "seed $$seed: $$(grep -m1 '^PARSER TEST' $(PARSER_TEST_DIR)/sim_$$seed.log || echo 'no result line'), exit $$status"; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then \
		echo "check-parser-reset: FAIL on $(PARSER_TEST_RTL), $$failed of $(words $(PARSER_TEST_SEEDS)) seeds, logs in $(PARSER_TEST_DIR)"; \
		exit 1; fi
	echo "check-parser-reset: PASS on $(PARSER_TEST_RTL), $(words $(PARSER_TEST_SEEDS)) seeds"

.PHONY: grade-source grade-synth grade-place grade-cts grade-global-route grade-route grade grade-views grade-handoff-sdc grade-path-groups
grade-source: $(GRADE_DIR)/design.json
grade-synth grade-place grade-cts grade-global-route grade-route grade grade-views grade-handoff-sdc grade-path-groups: grade-source
grade-synth:
	$(GRADE_MAKE) synth
grade-place:
	$(GRADE_MAKE) place
grade-cts:
	$(GRADE_MAKE) cts
grade-global-route:
	$(GRADE_MAKE) global-route
grade-route:
	$(GRADE_MAKE) route-fix
grade:
	$(GRADE_MAKE) gds
grade-views:
	$(GRADE_MAKE) views
grade-handoff-sdc:
	$(GRADE_MAKE) handoff-sdc
grade-path-groups:
	$(GRADE_MAKE) path-groups

# SIGN-OFF

SIGNOFF_CONFIG := signoff/hamlet_fbdec.toml

.PHONY: signoff signoff-frozen signoff-eco signoff-130 signoff-extra signoff-quick signoff-early
# The whole sign-off from a clean build: every stage to GDS, the views, the command and the project's own checks,
# for the signed-off design and then for its ECO, one after the other.
SIGNOFF_CORES ?= 12

# The project's own checks run whatever the verdict, and the target fails if the verdict or any of them fails.
signoff:
	status=0; \
	$(MAKE) signoff-frozen || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-130 || status=1; \
	exit $$status

signoff-frozen: $(LAYOUT_DIR)/final.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) check-floorplan four-state scan-shift clock-report check-views equivalence || status=1; \
	$(MAKE) four-state CHECK_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	exit $$status

# The ECO database from its own synthesis to GDS and views, the command, its instance count against the frozen
# database, the same own checks as the frozen design on its build and repaired RTL, the repairs' bench runs in the
# simulator, and the rebuild of release 1.0.
signoff-eco: eco-source $(LAYOUT_DIR)/final.odb
	status=0; \
	$(ECO_MAKE) gds views || status=1; \
	signoff run signoff/hamlet_fbdec_eco.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) check-eco || status=1; \
	$(ECO_MAKE) check-floorplan four-state scan-shift clock-report check-views equivalence \
		FOUR_STATE_RTL=$(ECO_DIR)/src/rtl || status=1; \
	$(MAKE) check-parser-reset PARSER_TEST_RTL=$(ECO_DIR)/src/rtl || status=1; \
	$(MAKE) check-repairs || status=1; \
	$(ECO_MAKE) four-state CHECK_NETLIST=$(ECO_LAYOUT)/final.v || status=1; \
	$(MAKE) check-release || status=1; \
	exit $$status

# The 130 MHz grade from its own synthesis to GDS and views, the command, and the same own checks as the frozen
# design, on the grade's build and patched RTL.
signoff-130: grade-source
	status=0; \
	$(GRADE_MAKE) gds views || status=1; \
	signoff run signoff/hamlet_fbdec_130.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(GRADE_MAKE) check-floorplan four-state scan-shift clock-report check-views equivalence \
		FOUR_STATE_RTL=$(GRADE_DIR)/src/rtl || status=1; \
	$(MAKE) check-parser-reset || status=1; \
	$(GRADE_MAKE) four-state CHECK_NETLIST=$(GRADE_DIR)/layout/final.v || status=1; \
	exit $$status

# The extra rule sets of the kit's deck, which the whole sign-off leaves out as a release does.
signoff-extra: $(LAYOUT_DIR)/final.gds
	signoff run signoff/hamlet_fbdec_extra.toml --only drc --out build/signoff/extra -j $(SIGNOFF_CORES)

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/quick

signoff-early: $(LAYOUT_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place.def --out build/signoff/early

# CONTINUOUS INTEGRATION

.PHONY: ci
# The ECO database's repaired RTL and testbench are built and run too, with the bench runs of the repairs and the
# unit tests of the crossing resets, and its constraints are held to its limits on its synthesized netlist. The
# 130 MHz grade gets the same checks of its sources and bench at its own clock and the same early sign-off. CI
# places neither.
# The synthesized netlist is proved equal to the RTL by the equivalence tool, unit by unit and then flat against
# the units, and the placed netlist equal to the synthesized one; the sign-off command's rtl check also proves the
# placed netlist against the RTL.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) place
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --only rtl -D layout_def=$(LAYOUT_DIR)/6_place.def --out build/signoff/ci-rtl
	$(MAKE) equivalence-layout EQ_LAYOUT_NETLIST=$(LAYOUT_DIR)/6_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place.def --out build/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) four-state
	$(MAKE) handoff-sdc
	$(MAKE) eco-source
	signoff run signoff/hamlet_fbdec_eco.toml --only lock,design,bench --out build/signoff/ci-eco
	$(MAKE) check-repairs
	$(MAKE) check-crossing-reset
	$(MAKE) eco-synth
	signoff run signoff/hamlet_fbdec_eco.toml --early $(ECO_DIR)/synth/hamlet_fbdec.v --out build/signoff/early-eco
	$(MAKE) grade-source
	signoff run signoff/hamlet_fbdec_130.toml --only lock,design,bench --out build/signoff/ci-130
	$(MAKE) check-parser-reset
	$(MAKE) grade-synth
	signoff run signoff/hamlet_fbdec_130.toml --early $(GRADE_DIR)/synth/hamlet_fbdec.v --out build/signoff/early-130
	$(MAKE) grade-handoff-sdc
