# Gorse-EQ: reference model, bench, implementation and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/gorse_eq.toml
CONFIG_B = signoff/gorse_eq_b.toml

.PHONY: all cases model-check bench bench-units function early ci signoff signoff-base signoff-b clean

all: place

include flow/flow.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/check_model.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# BENCH AT OTHER ACS_UNITS VALUES
# Sign-off's bench may not override parameters, so a copy of the bench with ACS_UNITS set on the
# dut instance is built here for each value, with sign-off's Verilator options and its SRAM and
# clock gate models from the design check. At -O1 the largest generated file takes about ten
# minutes to compile, so the C++ is compiled at -O0. Every run must end with BENCH PASS.
BENCH_UNITS ?= 4 3
BENCH_UNITS_TESTS ?= workload corners interference malformed
BENCH_UNITS_DIR = build/bench_units
BENCH_UNITS_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CORE_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_UNITS_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --prefix Vbench --top-module gorse_eq_tb -o bench -Itb -Irtl -I. -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
bench-units:
	mkdir -p $(BENCH_UNITS_DIR)
	$(SIGNOFF) run $(CONFIG) --only design --out $(BENCH_UNITS_DIR)/signoff > $(BENCH_UNITS_DIR)/design.log \
	  || (cat $(BENCH_UNITS_DIR)/design.log; false)
	for units in $(BENCH_UNITS); do \
	  dir=$(BENCH_UNITS_DIR)/units_$$units; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed "s/^  gorse_eq dut (/  gorse_eq #(.ACS_UNITS($$units)) dut (/" tb/gorse_eq_tb.sv > $$dir/gorse_eq_tb.sv; \
	  grep -q "ACS_UNITS($$units)) dut" $$dir/gorse_eq_tb.sv || { echo "no dut instance to set ACS_UNITS on"; exit 1; }; \
	  $(BENCH_UNITS_VERILATOR) --Mdir $$dir/obj $(BENCH_UNITS_DIR)/signoff/design/bench/models.sv \
	    $(BENCH_UNITS_FILES) $$dir/gorse_eq_tb.sv > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
	  for test in $(BENCH_UNITS_TESTS); do \
	    $$dir/obj/bench +verilator+quiet +test=$$test +period_ns=$(CORE_PERIOD) > $$dir/$$test.log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v "^- " $$dir/$$test.log | tail -n 1); \
	    echo "ACS_UNITS $$units test $$test: $$last (exit $$status)"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed="$$failed $$units/$$test"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "bench-units failed:$$failed"; exit 1; }

# Four-state check that no control output is unknown after reset. RESET_X_RTL names the
# RTL folder, so that a copy under build/ with one reset removed can be shown to fail.
RESET_X_RTL ?= rtl


.PHONY: power-roles tree-power pinv-reset pinv-reset-broken check-wells check-wells-broken reset-x picture scan-shift scan-shift-broken check-layout check-layout-broken clock-report clock-report-broken

reset-x:
	RTL_DIR=$(RESET_X_RTL) scripts/check_reset_x.sh

# SCAN SHIFT THROUGH EVERY CHAIN
scan-shift:
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

# The same on copies with a chain one flop short and two flops swapped
scan-shift-broken:
	tests/cases/scan_broken.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt $(WORK_HOME)/scan_broken

# U_PINV PORT AGAINST ASYNCHRONOUS RESETS
# Static timing traced through the flops' clear arcs: no reset may reach the
# macro's inputs between clock edges. Seen failing on a copy whose read enable
# register takes the core reset.
PINV_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
pinv-reset:
	env PINV_CHECK_NETLIST=$(PINV_NETLIST) sta -no_splash -exit scripts/check_pinv_reset.tcl > $(WORK_HOME)/pinv_reset.txt \
	  || (grep -v "^Warning" $(WORK_HOME)/pinv_reset.txt; false)
	grep -v "^Warning" $(WORK_HOME)/pinv_reset.txt

pinv-reset-broken:
	mkdir -p $(BROKEN)
	env SOURCE_DATABASE=$(FLOW_RESULTS)/1_synth.odb BROKEN_NETLIST=$(BROKEN)/pinv_async.v \
	  openroad -exit -no_splash -no_init -threads 4 tests/cases/pinv_reset_async.tcl
	! env PINV_CHECK_NETLIST=$(BROKEN)/pinv_async.v sta -no_splash -exit scripts/check_pinv_reset.tcl > $(BROKEN)/pinv_async.log
	grep -q "^FAIL rst_n reaches" $(BROKEN)/pinv_async.log

# N-WELLS AROUND THE SRAMS
# The kit's N-well rules on clips of the routed GDS around each SRAM, with the
# macros' own layout, where sign-off's view of the macros reports NW.b1.
# Seen failing on a copy with two isolated N-well boxes 1 um apart.
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
check-wells:
	$(PYTHON_KLAYOUT) scripts/check_sram_wells.py $(FLOW_RESULTS)/6_final.gds $(WORK_HOME)/wells

check-wells-broken:
	mkdir -p $(BROKEN)
	$(PYTHON_KLAYOUT) tests/cases/wells_isolated.py $(FLOW_RESULTS)/6_final.gds $(BROKEN)/wells.gds
	! $(PYTHON_KLAYOUT) scripts/check_sram_wells.py $(BROKEN)/wells.gds $(BROKEN)/wells > $(BROKEN)/wells.log
	grep -q "^FAIL .*NW.b1" $(BROKEN)/wells.log

# LAYOUT FIGURES THAT SIGN-OFF DOES NOT MEASURE
OPENROAD = openroad -exit -no_splash -no_init -threads 4
LAYOUT_DATABASE ?= $(FLOW_RESULTS)/6_final.odb

check-layout:
	env LAYOUT_CHECK_DATABASE=$(LAYOUT_DATABASE) $(OPENROAD) scripts/check_layout.tcl > $(WORK_HOME)/check_layout.txt \
	  || (cat $(WORK_HOME)/check_layout.txt; false)
	grep -v "^\[" $(WORK_HOME)/check_layout.txt

# The layout check on copies with a pin on the wrong edge, hold buffers over the limit and a narrower core
BROKEN = $(WORK_HOME)/broken
check-layout-broken:
	mkdir -p $(BROKEN)
	env SOURCE_DATABASE=$(LAYOUT_DATABASE) MOVED_PIN_DATABASE=$(BROKEN)/pin.odb $(OPENROAD) tests/cases/layout_pin_wrong_edge.tcl
	! env LAYOUT_CHECK_DATABASE=$(BROKEN)/pin.odb $(OPENROAD) scripts/check_layout.tcl > $(BROKEN)/pin.log
	grep -q "^FAIL port in_valid at .* is on the east edge, planned west" $(BROKEN)/pin.log
	env SOURCE_DATABASE=$(LAYOUT_DATABASE) HOLD_DATABASE=$(BROKEN)/hold.odb $(OPENROAD) tests/cases/layout_hold_over_limit.tcl
	! env LAYOUT_CHECK_DATABASE=$(BROKEN)/hold.odb $(OPENROAD) scripts/check_layout.tcl > $(BROKEN)/hold.log
	grep -q "^FAIL hold buffers .* limit 8.0%" $(BROKEN)/hold.log
	env SOURCE_DATABASE=$(LAYOUT_DATABASE) SHRUNK_DATABASE=$(BROKEN)/shrunk.odb $(OPENROAD) tests/cases/layout_core_shrunk.tcl
	! env LAYOUT_CHECK_DATABASE=$(BROKEN)/shrunk.odb $(OPENROAD) scripts/check_layout.tcl > $(BROKEN)/shrunk.log
	grep -q "^FAIL core .* flow/config.mk sets CORE_AREA" $(BROKEN)/shrunk.log

# One corner a run: CLOCK_REPORT_CORNER = slow, typ or fast
CLOCK_REPORT_CORNER ?= slow
clock-report:
	env CLOCK_REPORT_CORNER=$(CLOCK_REPORT_CORNER) CLOCK_REPORT_DATABASE=$(LAYOUT_DATABASE) $(OPENROAD) scripts/clock_report.tcl > $(WORK_HOME)/clock_report_$(CLOCK_REPORT_CORNER).txt \
	  || (cat $(WORK_HOME)/clock_report_$(CLOCK_REPORT_CORNER).txt; false)
	grep -v "^\[" $(WORK_HOME)/clock_report_$(CLOCK_REPORT_CORNER).txt

# The clock report on the placed database, which has no tree, and on a copy with one SRAM clock pin off the tree
clock-report-broken:
	mkdir -p $(BROKEN)
	! env CLOCK_REPORT_DATABASE=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/clock_report.tcl > $(BROKEN)/placed.log
	grep -q "^FAIL no clock tree" $(BROKEN)/placed.log
	env SOURCE_DATABASE=$(LAYOUT_DATABASE) UNCLOCKED_DATABASE=$(BROKEN)/unclocked.odb $(OPENROAD) tests/cases/clock_sram_unclocked.tcl
	! env CLOCK_REPORT_DATABASE=$(BROKEN)/unclocked.odb $(OPENROAD) scripts/clock_report.tcl > $(BROKEN)/unclocked.log
	grep -q "^FAIL u_filt0/u_macro/A_CLK is not on the clk tree" $(BROKEN)/unclocked.log

# POWER BY ROLE
# Sign-off's power of each instance, summed by role (clock tree levels, pads,
# registers, other logic)
POWER_INSTANCES ?= build/signoff/gorse_eq/power/instances.tsv
power-roles:
	$(PYTHON) scripts/power_roles.py $(POWER_INSTANCES)

# Power of the tree stage, with placement parasitics. The activity is the
# workload's, from sign-off's own simulation of that stage's netlist. Its
# power group stops at extraction on the unrouted database, after the
# simulation has written build/signoff/tree_power/activity/activity.tcl, so
# its verdict is not read here. tree_power.tcl stops unless that file gives
# every connected pin of the database an activity.
TREE_POWER_DIR = build/signoff/tree_power
TREE_POWER_DATABASE ?= $(FLOW_RESULTS)/4_cts.odb
tree-power:
	-$(SIGNOFF) run $(CONFIG) --only power -D database=$(TREE_POWER_DATABASE) -j 2 --out $(TREE_POWER_DIR) > $(WORK_HOME)/tree_power_signoff.log
	env TREE_POWER_DATABASE=$(TREE_POWER_DATABASE) TREE_POWER_ACTIVITY=$(TREE_POWER_DIR)/activity/activity.tcl \
	  TREE_POWER_TABLE=$(WORK_HOME)/tree_power.tsv $(OPENROAD) scripts/tree_power.tcl > $(WORK_HOME)/tree_power.txt \
	  || (cat $(WORK_HOME)/tree_power.txt; false)
	$(PYTHON) scripts/power_roles.py $(WORK_HOME)/tree_power.tsv

# CONSTRAINTS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# LAYOUT PICTURE
# doc/layout.png is generated here, from the routed database by default
PICTURE_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
picture:
	env PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_FILE=$(WORK_HOME)/units.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init scripts/layout_picture.tcl
	convert $(WORK_HOME)/units.png -resize 640x -colors 32 -strip doc/layout.png

# HAND-OFF VIEWS
# From the routed results of gorse_eq by default. The second stepping is
# made with HANDOFF_RESULTS set to its own results and HANDOFF_NAME=gorse_eq_b,
# which also selects its mode constraints.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_NAME ?= gorse_eq
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF = env HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	$(HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/handoff.tcl > $(HANDOFF_LOGS)/$(HANDOFF_NAME)_views.log \
	  || (tail -n 20 $(HANDOFF_LOGS)/$(HANDOFF_NAME)_views.log; false)
	for mode in func capture shift; do \
	  $(HANDOFF) HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(OPENROAD) scripts/handoff.tcl > $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$$mode.log \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$$mode.log; exit 1; }; \
	done
	for corner in slow fast typ; do \
	  $(HANDOFF) HANDOFF_STEP=models HANDOFF_CORNER=$$corner $(OPENROAD) scripts/handoff.tcl > $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$$corner.log \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# CONTINUOUS INTEGRATION
# The function checks and the flow to placement are independent, so they run side by side
ci:
	$(MAKE) model-check reset-x bench-units
	$(MAKE) -j2 function place
	$(MAKE) check-floorplan check-floorplan-rotated check-floorplan-chains pinv-reset pinv-reset-broken early
	$(MAKE) check-layout check-layout-broken LAYOUT_DATABASE=$(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
# From a clean checkout: the flow to GDS, then the whole sign-off and the
# project's own checks of gorse_eq side by side with the second stepping's
# ECO, sign-off and checks, each on its own cores. Every step runs even when
# sign-off reports open items, and the exit status is that of both levels.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Each sign-off holds about 10 GB and runs up to four DRC decks of 2 to 5 GB
# at a time on this die, so two DRCs that start together pass the machine's
# 48 GiB (r22 and r23). The second stepping's sign-off therefore waits for
# the base's first DRC decks to finish, at most 90 minutes, and runs on
# fewer cores. With that order a clean run peaked at about 46,000 MiB, so
# the machine's memory in use is logged every 30 s while both run, and its
# peak is printed at the end.
SIGNOFF_CORES ?= 6
SIGNOFF_CORES_B ?= 3
SIGNOFF_WAIT_FILE = build/signoff/gorse_eq/drc/back.lyrdb
MEMORY_LOG = build/signoff/memory.txt
signoff:
	$(MAKE) finish
	mkdir -p build/signoff
	(while true; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; sleep 30; done) > $(MEMORY_LOG) & \
	  logger=$$!; $(MAKE) -j2 signoff-base signoff-b; status=$$?; kill $$logger; exit $$status
	total=$$(free -m | awk '/^Mem:/ {print $$2}'); sort -k2 -n $(MEMORY_LOG) | tail -n 1 \
	  | awk -v total=$$total '{print "memory in use at its peak: " $$2 " MiB of " total " MiB, at " $$1 " UTC"}'
	grep -q "signoff exit 0" build/signoff/exit.txt
	grep -q "signoff exit 0" build/signoff/exit_b.txt

signoff-base:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/gorse_eq; echo "signoff exit $$?" > build/signoff/exit.txt
	$(MAKE) scan-shift reset-x pinv-reset check-wells check-layout
	for corner in slow typ fast; do $(MAKE) clock-report CLOCK_REPORT_CORNER=$$corner || exit 1; done

# The ECO on the database that 'finish' built, its sign-off, and the layout
# check and scan shift on its own views
signoff-b:
	$(MAKE) eco-b
	for minute in $$(seq 90); do test -f $(SIGNOFF_WAIT_FILE) && break; sleep 60; done
	$(SIGNOFF) run $(CONFIG_B) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_B) --out build/signoff/gorse_eq_b; echo "signoff exit $$?" > build/signoff/exit_b.txt
	$(MAKE) check-layout WORK_HOME=$(ECO_B_WORK_HOME) FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT_DATABASE=$(ECO_B_RESULTS)/6_final.odb
	WORK_DIR=$(ECO_B_WORK_HOME)/scan_shift scripts/scan_shift.sh $(ECO_B_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

clean:
	rm -rf build/flow build/flow_b build/signoff
