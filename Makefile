#------------------------------------------------------------------------------
# Makefile  Conness-BPU build targets
#------------------------------------------------------------------------------
SHELL           := /usr/bin/env bash
.SHELLFLAGS     := -eu -o pipefail -c
.DEFAULT_GOAL   := place
.DELETE_ON_ERROR:

FLOW_HOME       ?= /opt/orfs/flow
PYTHON          ?= python3
export TMPDIR    = /tmp

# Runs repeat exactly only at one thread count: the run records name it
THREADS         ?= 12
override NUM_CORES := $(THREADS)

# Sign-off's functional constraints, and the flow's, which source them and
# free scan_en
SDC             ?= constraints/bpu_func.sdc
FLOW_SDC        ?= flow/bpu_flow.sdc

# RTL files in design.json's order, else every file in rtl/
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES       := $(sort $(wildcard rtl/*.sv))
endif
endif

BUILD           := build/flow
WORK            := $(abspath $(BUILD)/orfs)
PLATFORM_DIR    := $(abspath build/platform/asap7)
RESULTS         := $(WORK)/results/asap7/bpu/base
REPORTS         := $(WORK)/reports/asap7/bpu/base
STAMPS          := $(BUILD)/stamps

include flow/config.mk

# The platform's DONT_USE_CELLS overwrites any value but the command line's
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC maps nearly half the logic to SLVT when it may, against a 35% limit, so
# synthesis maps to LVT and RVT and timing repair swaps in SLVT where needed
SYNTH_DONT_USE  := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	HIST_LEN=$(HIST_LEN) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS="$(DONT_USE)"

#------------------------------------------------------------------------------
# Settings by stage
#------------------------------------------------------------------------------
# A stage reruns when one of its own settings changes, and every later stage
# follows by file date.
synth_VARS      = RTL_FILES VERILOG_TOP_PARAMS ASAP7_USE_VT CORNER CORNERS ADDER_MAP_FILE \
                  SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_HDL_FRONTEND \
                  ABC_CLOCK_PERIOD_IN_PS SYNTH_DONT_USE
floorplan_VARS  = CORE_UTILIZATION_TARGET CORE_ASPECT_WIDTH DIE_OUTLINE
macro_VARS      = MACRO_PLACE_HALO
tapcell_VARS    = MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
place_VARS      = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
resize_VARS     = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
cts_VARS        = CTS_BUF_LIST SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT HOLD_MAX_ITERATIONS
grt_VARS        = ROUTE_LAYER_ADJUSTMENTS ROUTE_SLEW_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT \
                  HOLD_MAX_ITERATIONS \
                  SKIP_INCREMENTAL_REPAIR
route_VARS      = DETAILED_ROUTE_END_ITERATION
eco_VARS        = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_KEEP_CLOCK_WIRES \
                  HOLD_BUFFER_PERCENT HOLD_MAX_ITERATIONS
eco_hold_VARS   = ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN HOLD_BUFFER_PERCENT HOLD_MAX_ITERATIONS \
                  DETAILED_ROUTE_END_ITERATION
trunk_VARS      = DETAILED_ROUTE_END_ITERATION
vt_VARS         = VT_SETUP_MARGIN VT_SKEW_MARGIN VT_HOLD_MARGIN VT_GUARD DONT_USE

.PHONY: FORCE
FORCE:

$(STAMPS)/%.vars: FORCE
	@mkdir -p $(STAMPS)
	@printf '%s\n' $(foreach v,$($*_VARS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings changed: $*"; fi

# Sources of each stage by content, so that a new checkout over a kept build
# reruns only the stages whose sources changed
platform_SRC    = flow/platform.py
synth_SRC       = $(RTL_FILES)
sdc_SRC         = $(SDC) $(FLOW_SDC)
floorplan_SRC   = flow/floorplan.tcl flow/scan_swap.tcl
macro_SRC       = flow/macro_place.tcl flow/util.tcl
pdn_SRC         = flow/pdn.tcl flow/util.tcl
pins_SRC        = flow/pins.tcl flow/util.tcl
place_SRC       = flow/global_place.tcl flow/scan_stitch.tcl flow/supplies.tcl
resize_SRC      = flow/supplies.tcl
cts_SRC         = $(CTS_SCRIPTS) flow/cts_resume.tcl $(SDC) $(FLOW_SDC)
grt_SRC         = $(GRT_SCRIPTS)
eco_SRC         = $(ECO_SCRIPTS) $(SDC) $(FLOW_SDC)
eco_hold_SRC    = $(ECO_HOLD_SCRIPTS) $(SDC) $(FLOW_SDC)
trunk_SRC       = $(TRUNK_SCRIPTS) $(SDC) $(FLOW_SDC)
vt_SRC          = $(VT_SCRIPTS) constraints/bpu_func.sdc constraints/bpu_shift.sdc
views_SRC       = flow/views.tcl constraints/bpu_func.sdc constraints/bpu_shift.sdc

$(STAMPS)/%.src: FORCE
	@mkdir -p $(STAMPS)
	@test -n "$($*_SRC)" || { echo "no sources listed for $*" >&2; exit 1; }
	@sha256sum $($*_SRC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sources changed: $*"; fi

PLATFORM_STAMP  := $(PLATFORM_DIR)/config.mk

$(PLATFORM_STAMP): $(STAMPS)/platform.src
	$(PYTHON) flow/platform.py --out $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_STAMP)

# Cell counts of one stage's database
define cell_count
	COUNT_ODB=$(RESULTS)/$(1).odb openroad -no_init -no_splash -exit -threads 1 flow/cell_count.tcl \
		| tee $(REPORTS)/$(1)_cell_count.txt
endef

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.src $(STAMPS)/synth.vars $(PLATFORM_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL files" >&2; exit 1; }
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

# The flow's SDC sources the functional one by a path relative to itself,
# which a copy in the results folder would break, so synthesis reads a line
# that sources it in place
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.src
	printf 'source %s\n' $(abspath $(FLOW_SDC)) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call cell_count,1_synth)

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.src $(STAMPS)/floorplan.vars
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macro.src $(STAMPS)/macro.vars
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.vars
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.src
	$(ORFS) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb $(STAMPS)/pins.src
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(STAMPS)/place.src $(STAMPS)/place.vars
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/resize.src $(STAMPS)/resize.vars
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb $(STAMPS)/resize.src
	$(ORFS) do-3_5_place_dp

$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc
	$(call cell_count,3_place)

.PHONY: place
place: $(RESULTS)/3_place.odb

#------------------------------------------------------------------------------
# CI flow through global placement
#------------------------------------------------------------------------------
# CHECK_SDC and CHECK_FAULT feed the checks a faulty input of their own
CHECK_SDC       ?= $(SDC)
CHECK_FAULT     ?=

.PHONY: ci-flow
ci-flow: $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath $(CHECK_SDC)) \
	CHECK_FAULT=$(if $(CHECK_FAULT),$(abspath $(CHECK_FAULT))) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks

# Each fault of tests/cases must make the checks fail
CASES           := build/flow/cases
CI_FLOW_FAULTS  := CHECK_SDC=$(CASES)/extra_port.sdc \
                   CHECK_SDC=$(CASES)/no_upd_output.sdc \
                   CHECK_FAULT=tests/cases/ci_flow_macro_overlap.tcl \
                   CHECK_FAULT=tests/cases/ci_flow_supply_open.tcl

.PHONY: ci-flow-self-test
ci-flow-self-test: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CASES)
	cat $(SDC) tests/cases/ci_flow_extra_port.tcl > $(CASES)/extra_port.sdc
	sed -f tests/cases/ci_flow_no_upd_output.sed $(SDC) > $(CASES)/no_upd_output.sdc
	@caught=0; missed=0; \
	for fault in $(CI_FLOW_FAULTS); do \
	  log=$(CASES)/$$(basename $${fault#*=}).log; \
	  if $(MAKE) --no-print-directory ci-flow -o $(RESULTS)/3_3_place_gp.odb $$fault > $$log 2>&1; then \
	    echo "MISSED $$fault"; missed=$$((missed + 1)); \
	  else \
	    echo "caught $$fault: $$(grep -m1 '^FAIL' $$log)"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "ci-flow self-test: $$caught passed, $$missed failed"; \
	test $$missed -eq 0

#------------------------------------------------------------------------------
# Sign-off command and project checks
#------------------------------------------------------------------------------
include flow/checks.mk
include formal/formal.mk

SIGNOFF_CONFIG  := signoff/bpu.toml
SIGNOFF_OUT     := build/signoff

# Bench, mutants and coverage need only the sources. The goals are left
# out: the outline goal (die_area_um2) needs a layout, and a run that
# measures none stops the goals check; the whole sign-off run judges them.
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(SIGNOFF_OUT)/function

.PHONY: early
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j 4 --out $(SIGNOFF_OUT)/early

.PHONY: targets targets-self-test
targets: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_targets.py --results $(RESULTS) --placed $(RESULTS)/3_3_place_gp.odb

targets-self-test: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_targets.py --results $(RESULTS) --placed $(RESULTS)/3_3_place_gp.odb --self-test

# key_ack meets a two-flop synchronizer on another clock, so it must come
# from a flop through buffers and inverters only. The check has no
# prerequisites, so that it never starts a stage and fails without a netlist.
KEY_ACK_NETLISTS ?= $(RESULTS)/1_2_yosys.v

.PHONY: check-key-ack check-key-ack-self-test
check-key-ack:
	$(PYTHON) scripts/check_key_ack.py $(KEY_ACK_NETLISTS)

check-key-ack-self-test:
	$(PYTHON) scripts/check_key_ack.py --self-test

# The trunk stage holds the trunk wires FIXED while the second pass draws
# the blockers (flow/wire_type.tcl): a wire written FIXED and ROUTED again
# must keep its raw ops, and wires with ops that it does not write again
# faithfully must stop it
.PHONY: wire-type-self-test
wire-type-self-test: $(RESULTS)/3_3_place_gp.odb
	WIRE_TYPE_ODB=$(RESULTS)/3_3_place_gp.odb openroad -no_splash -no_init -threads 1 -exit scripts/wire_type_self_test.tcl

# Landing checks. The function checks run beside the flow, the checks on
# the placed database run side by side once it is built, and every step
# runs whatever the others give, so one log shows every miss. The placed
# database is taken as built (-o), since side-by-side makes that each
# checked the stamps of every stage raced on their files.
CI_PLACED_STEPS := early targets targets-self-test ci-flow-self-test check-key-ack check-key-ack-self-test \
                   wire-type-self-test check-clock-slew-self-test

.PHONY: ci
ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.status
	@( $(MAKE) --no-print-directory function > build/ci/function.log 2>&1; echo $$? > build/ci/function.status ) &
	@echo "=== ci-flow"; \
	if $(MAKE) --no-print-directory ci-flow > build/ci/ci-flow.log 2>&1; then \
	  echo 0 > build/ci/ci-flow.status; \
	else \
	  echo 1 > build/ci/ci-flow.status; \
	fi; \
	for step in $(CI_PLACED_STEPS); do \
	  if [ -s $(RESULTS)/3_3_place_gp.odb ]; then \
	    ( $(MAKE) --no-print-directory $$step -o $(RESULTS)/3_3_place_gp.odb > build/ci/$$step.log 2>&1; \
	      echo $$? > build/ci/$$step.status ) & \
	  else \
	    echo "no placed database" > build/ci/$$step.log; echo 1 > build/ci/$$step.status; \
	  fi; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in ci-flow $(CI_PLACED_STEPS) function; do \
	  while [ ! -s build/ci/$$step.status ]; do sleep 5; done; \
	  if [ $$step = function ]; then \
	    grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|error|survivor' build/ci/function.log || true; \
	  fi; \
	  if [ "$$(cat build/ci/$$step.status)" = 0 ]; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; tail -20 build/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
CTS_SCRIPTS     := flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_nets.tcl flow/clock_report.tcl \
                   flow/timing_report.tcl flow/hold_buffers.tcl flow/scan_reorder.tcl flow/cts_repair.tcl

# The tree stage ends with the tree saved; repair follows in a session of its
# own that reads it (see cts_finish.tcl)
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.src $(STAMPS)/cts.vars
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_resume.tcl) RUN_LOG_NAME_STEM=4_1_cts_resume

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts
	$(call cell_count,4_cts)

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Global routing is judged on its own (make grt): overflow, clock figures and
# timing at both corners are in the reports before detailed routing starts.
GRT_SCRIPTS     := flow/route_prepare.tcl flow/route_finish.tcl flow/clock_nets.tcl \
                   flow/clock_report.tcl flow/timing_report.tcl flow/hold_buffers.tcl \
                   flow/leaf_split.tcl flow/eco_common.tcl flow/clock_edits.tcl flow/trunk_rows.tcl

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.src $(STAMPS)/grt.vars
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.vars
	$(ORFS) do-5_2_route

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

.PHONY: grt route
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb

#------------------------------------------------------------------------------
# ECO on the routed database
#------------------------------------------------------------------------------
# Writes the routed database with clashing net names apart when it has
# nothing else to mend
ECO_SCRIPTS     := flow/eco.tcl flow/eco_extract.tcl flow/timing_report.tcl flow/hold_buffers.tcl flow/route_prepare.tcl \
                   flow/leaf_split.tcl flow/clock_nets.tcl flow/eco_common.tcl flow/clock_edits.tcl \
                   flow/net_names.tcl

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.src $(STAMPS)/eco.vars
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# Last hold round of the stage, on the ECO's routed wires with the wires of
# untouched nets kept (flow/eco_hold.tcl). Its detailed route runs again
# when it stops with DRT-1231 on a pin, with that pin listed for the next
# session (flow/eco_hold_route.tcl); any other stop fails the stage.
ECO_HOLD_SCRIPTS := flow/eco_hold.tcl flow/eco_hold_route.tcl flow/timing_report.tcl flow/hold_buffers.tcl \
                   flow/eco_common.tcl flow/route_prepare.tcl flow/clock_nets.tcl flow/clock_edits.tcl
ECO_HOLD_LOG    := $(WORK)/logs/asap7/bpu/base/5_4_eco_hold_route

$(RESULTS)/5_4_eco_hold.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/eco_hold.src $(STAMPS)/eco_hold.vars
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_hold
	rm -f $(RESULTS)/5_4_eco_hold_pins.txt $@
	for attempt in 1 2 3 4 5 6 7 8; do \
	  if $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold_route.tcl) \
	       RUN_LOG_NAME_STEM=5_4_eco_hold_route_$$attempt; then \
	    break; \
	  fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	         $(ECO_HOLD_LOG)_$$attempt.log); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "hold round: DRT-1231 on $$pin in route attempt $$attempt, routed again"; \
	  printf "%s\n" "$$pin" >> $(RESULTS)/5_4_eco_hold_pins.txt; \
	done
	test -s $@

# Clock-trunk nets with wire below M5 beyond pin access, the trunk nets next
# to them and the nets in their way on M5 and M6 are drawn again, the trunk
# nets first (scripts/trunk_reroute_nets.py lists them, flow/trunk_route.tcl
# draws them, with their guides below M5 lifted by flow/trunk_guides.tcl).
# The two passes run in sessions of their own (TRUNK_PASS), since the
# router keeps the FIXED trunk wires of the first only when it reads them
# from a database. A third session runs the router's design-rule check over
# the die on the database as written and a fourth draws again the nets
# that its markers name beside a trunk net, since the router missed such a
# marker in r42 while it held the trunk wires FIXED; the check then runs
# once more on the stage's database, for the log. A stop
# with DRT-1231 on a pin in any session lists that pin's net too, and the
# stage runs again from the first pass, as in the hold round; any other
# stop fails it.
TRUNK_SCRIPTS   := flow/trunk_route.tcl flow/trunk_guides.tcl flow/wire_type.tcl scripts/trunk_reroute_nets.py scripts/clock_layers.py \
                   flow/timing_report.tcl flow/clock_nets.tcl
TRUNK_LOG       := $(WORK)/logs/asap7/bpu/base/5_5_trunk
TRUNK_LIST      := $(RESULTS)/5_5_trunk_nets.txt

$(RESULTS)/5_5_trunk.odb: $(RESULTS)/5_4_eco_hold.odb $(STAMPS)/trunk.src $(STAMPS)/trunk.vars
	rm -f $@
	openroad -no_splash -no_init -threads 1 -python -exit scripts/trunk_reroute_nets.py $< $(TRUNK_LIST)
	for attempt in 1 2 3 4 5 6 7 8; do \
	  rm -f $(RESULTS)/5_5_trunk_drawn.odb $(RESULTS)/5_5_trunk_blocked.odb \
	    $(TRUNK_LOG)_$$attempt.log $(TRUNK_LOG)_$${attempt}_*.log; \
	  if TRUNK_PASS=trunks $(ORFS) run RUN_SCRIPT=$(abspath flow/trunk_route.tcl) \
	       RUN_LOG_NAME_STEM=5_5_trunk_$$attempt && \
	     TRUNK_PASS=blockers $(ORFS) run RUN_SCRIPT=$(abspath flow/trunk_route.tcl) \
	       RUN_LOG_NAME_STEM=5_5_trunk_$${attempt}_blockers && \
	     TRUNK_PASS=check $(ORFS) run RUN_SCRIPT=$(abspath flow/trunk_route.tcl) \
	       RUN_LOG_NAME_STEM=5_5_trunk_$${attempt}_check && \
	     TRUNK_PASS=mend $(ORFS) run RUN_SCRIPT=$(abspath flow/trunk_route.tcl) \
	       RUN_LOG_NAME_STEM=5_5_trunk_$${attempt}_mend; then \
	    break; \
	  fi; \
	  pin=$$(cat $(TRUNK_LOG)_$$attempt.log $(TRUNK_LOG)_$${attempt}_blockers.log $(TRUNK_LOG)_$${attempt}_mend.log 2>/dev/null | \
	         sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p'); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "trunk reroute: DRT-1231 on $$pin in attempt $$attempt, routed again"; \
	  printf "pin %s\n" "$$pin" >> $(TRUNK_LIST); \
	done
	test -s $@
	TRUNK_PASS=recheck $(ORFS) run RUN_SCRIPT=$(abspath flow/trunk_route.tcl) \
	  RUN_LOG_NAME_STEM=5_5_trunk_recheck

# Setup and hold misses left at sign-off's own corners, one corner to a
# session, mended by threshold swaps, which keep every wire as drawn
VT_SCRIPTS      := scripts/vt_eco.py flow/vt_eco.tcl scripts/clock_slew.py
VT_LOG          := $(WORK)/logs/asap7/bpu/base/5_6_vt.log

$(RESULTS)/5_6_vt.odb: $(RESULTS)/5_5_trunk.odb $(STAMPS)/vt.src $(STAMPS)/vt.vars
	$(PYTHON) scripts/vt_eco.py --odb $< --spef $(RESULTS)/5_5_trunk_after.spef --out $@ \
	  --log $(VT_LOG) --dont-use "$(DONT_USE)"

$(RESULTS)/5_route.odb: $(RESULTS)/5_6_vt.odb
	cp $< $@
	$(ORFS) do-5_route.sdc
	$(call cell_count,5_route)

.PHONY: eco
eco: $(RESULTS)/5_route.odb

#------------------------------------------------------------------------------
# Final database and GDS
#------------------------------------------------------------------------------
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) SKIP_REPORT_METRICS=0 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call cell_count,6_final)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

.PHONY: final gds
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# One session for each corner, so that neither model takes the other's
# clock-to-output times
VIEWS           := build/flow/views
VIEW_FILES      := $(VIEWS)/bpu.gds $(VIEWS)/bpu.lef $(VIEWS)/bpu_ss_aged.lib $(VIEWS)/bpu_ff.lib $(VIEWS)/bpu.v \
                   $(VIEWS)/bpu.spef $(VIEWS)/bpu_func.sdc $(VIEWS)/bpu_shift.sdc $(VIEWS)/bpu_clock_layers.txt
clock_report_SRC = scripts/clock_layers.py

$(VIEWS)/bpu_ss_aged.lib: $(RESULTS)/6_final.odb $(STAMPS)/views.src
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_OUT=$(abspath $(VIEWS)) VIEW_SDC=$(abspath constraints/bpu_func.sdc) \
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_slow

$(VIEWS)/bpu_ff.lib: $(RESULTS)/6_final.odb $(STAMPS)/views.src
	@mkdir -p $(VIEWS)
	VIEW_CORNER=fast VIEW_OUT=$(abspath $(VIEWS)) VIEW_SDC=$(abspath constraints/bpu_func.sdc) \
	$(ORFS) CORNERS=fast run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_fast

$(VIEWS)/bpu_shift.sdc: $(RESULTS)/6_final.odb $(STAMPS)/views.src
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_OUT=$(abspath $(VIEWS)) VIEW_SDC=$(abspath constraints/bpu_shift.sdc) \
	VIEW_MODE=shift $(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_shift

$(VIEWS)/bpu.lef $(VIEWS)/bpu_func.sdc: $(VIEWS)/bpu_ss_aged.lib

$(VIEWS)/bpu.v: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/bpu.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.spef $@

$(VIEWS)/bpu.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The report is written whatever its verdict, which check-clock-layers judges
$(VIEWS)/bpu_clock_layers.txt: $(RESULTS)/6_final.odb $(STAMPS)/clock_report.src
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/clock_layers.py --odb $(patsubst $(CURDIR)/%,%,$<) --report $@

.PHONY: views
views: $(VIEW_FILES)

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
# Static drop from the bump landings on the placed database, with the
# macros' power from the hand-off sheet, and the current under each bump
# tile in a generated table
IR_TABLE        := flow/bump_tiles.txt

IR_STAGE        ?= 3_place

.PHONY: ir
ir: $(RESULTS)/$(IR_STAGE).odb flow/ir_estimate.tcl
	IR_STAGE=$(IR_STAGE) IR_TABLE=$(abspath $(IR_TABLE)) $(ORFS) run RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) \
		RUN_LOG_NAME_STEM=ir_estimate | grep -E "IR report|Worstcase|Percentage|Error"

# Feed points of the sign-off configuration, from the grid's M9 straps
.PHONY: bump-sources
bump-sources: $(RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(patsubst $(CURDIR)/%,%,$<) --write $(SIGNOFF_CONFIG)

#------------------------------------------------------------------------------
# Stage reruns
#------------------------------------------------------------------------------
# redo-STAGE runs one stage again from the database before it, whatever the
# dates of the earlier stages
.PHONY: redo-cts redo-cts-repair redo-grt redo-route redo-eco redo-final redo-gds
redo-cts:
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_resume.tcl) RUN_LOG_NAME_STEM=4_1_cts_resume
	$(ORFS) do-4_cts

# Repair alone, from the tree saved before it
redo-cts-repair:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_resume.tcl) RUN_LOG_NAME_STEM=4_1_cts_resume
	$(ORFS) do-4_cts
redo-grt:
	$(ORFS) do-5_1_grt
redo-route:
	$(ORFS) do-5_2_route do-5_3_fillcell
redo-eco:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb
redo-final:
	$(ORFS) SKIP_REPORT_METRICS=0 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
redo-gds:
	$(ORFS) do-gds

#------------------------------------------------------------------------------
# Full sign-off run
#------------------------------------------------------------------------------
# Rebuilds every stage from the sources, then runs the sign-off command and
# the project's own checks. It takes hours.
SIGNOFF_LOG     := build/signoff/bpu.log
CHECKS_LOG      := build/signoff/check-own.log

# Trunk wire below M5 beyond pin access by cause, on the detailed route
# before the ECO and on the final database, with close-ups of two escapes
TRUNK_ESCAPES   := build/checks/trunk_escapes

.PHONY: trunk-escapes
trunk-escapes: $(RESULTS)/5_2_route.odb $(RESULTS)/6_final.odb
	@mkdir -p $(dir $(TRUNK_ESCAPES))
	openroad -no_splash -no_init -threads 1 -python -exit scripts/trunk_escapes.py \
		$(RESULTS)/5_2_route.odb $(TRUNK_ESCAPES)_route > $(TRUNK_ESCAPES)_route.log 2>&1
	openroad -no_splash -no_init -threads 1 -python -exit scripts/trunk_escapes.py \
		$(RESULTS)/6_final.odb $(TRUNK_ESCAPES)_final > $(TRUNK_ESCAPES)_final.log 2>&1
	head -3 $(TRUNK_ESCAPES)_route.txt $(TRUNK_ESCAPES)_final.txt

.PHONY: signoff signoff-checks
signoff:
	$(MAKE) --no-print-directory clean-flow
	rm -rf $(PLATFORM_DIR)
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory signoff-checks

# The sign-off command and the project's own checks on what the stages built
signoff-checks:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 12 --record > $(SIGNOFF_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-own > $(CHECKS_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory targets >> $(CHECKS_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory trunk-escapes >> $(CHECKS_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-key-ack KEY_ACK_NETLISTS="$(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v" \
		>> $(CHECKS_LOG) 2>&1 || status=1; \
	echo "=== sign-off ($(SIGNOFF_LOG))"; \
	grep -E "^(FAIL|ERROR|OPEN)|SIGNOFF" $(SIGNOFF_LOG) || true; \
	echo "=== own checks ($(CHECKS_LOG))"; \
	grep -E "FAIL|own checks:|targets|key ack" $(CHECKS_LOG) || true; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK) $(STAMPS)
