# Rhodesite-VCE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME ?= build/flow
PLACE_REPAIR ?= 1
ROUTE_REPAIR ?= 0
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SIGNOFF_CONFIG = signoff/rhodesite_vce.toml

export TMPDIR = /tmp

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/rhodesite_vce/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT) \
       WORK_HOME=$(abspath $(WORK_HOME)) NUM_CORES=$(NUM_CORES) PLACE_REPAIR=$(PLACE_REPAIR) \
       RTL_FILES="$(abspath $(RTL_FILES))"

.PHONY: all synth floorplan place cts route final gds eco antenna eco-selftest views checks signoff early check-floorplan ci clean FORCE
all: place

# Stage inputs
# A stage runs again when the content of its inputs or its settings change, not their dates.
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/scripts/synth.tcl flow/constraints/func.sdc \
               flow/constraints/flow.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/scripts/metal_rev_ties.tcl flow/scripts/floorplan.tcl flow/scripts/tracks.tcl \
                   flow/scripts/scan_replace.tcl flow/scripts/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scripts/io.tcl flow/scripts/scan_stitch.tcl flow/scripts/pin_registers.tcl \
               flow/scripts/spare_cells.tcl \
               flow/scripts/place_setup.tcl flow/scripts/place_repair.tcl \
               flow/scripts/place_report.tcl
PLACE_SETTINGS = PLACE_REPAIR=$(PLACE_REPAIR)
CTS_INPUTS = flow/config.mk flow/scripts/cts.tcl flow/scripts/post_cts.tcl flow/constraints/func.sdc \
              flow/constraints/flow.sdc
ROUTE_INPUTS = flow/config.mk flow/scripts/global_route_setup.tcl flow/scripts/route_setup.tcl \
               flow/scripts/macro_diodes.tcl flow/scripts/route_report.tcl flow/scripts/decap.tcl
ROUTE_SETTINGS = ROUTE_REPAIR=$(ROUTE_REPAIR)
FINAL_INPUTS = flow/config.mk
ECO_INPUTS = flow/config.mk flow/scripts/eco_run.sh flow/scripts/eco.tcl flow/scripts/eco_load.tcl \
             flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl flow/scripts/route_setup.tcl \
             flow/scripts/macro_diodes.tcl \
             flow/constraints/func.sdc flow/constraints/shift.sdc
ANTENNA_INPUTS = flow/config.mk flow/scripts/antenna_eco.sh flow/scripts/antenna_eco.tcl flow/scripts/route_setup.tcl \
                 checks/antenna_strict.py

content_hash = $(shell (echo $(1) $(2); cat $(1)) | sha256sum | cut -c1-32)
stage = $(shell echo $* | tr a-z A-Z)

$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo "$(call content_hash,$($(stage)_INPUTS),$($(stage)_SETTINGS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cat $(WORK_HOME)/reports/ihp-sg13g2/rhodesite_vce/$(FLOW_VARIANT)/synth_cells.txt
	touch $@

# Floorplan, macros, scan flops, power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	rm -f $@
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# Global placement, pins, scan chains, repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	rm -f $@
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

# Clock tree, with timing repair once the constraints are read again
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	rm -f $@
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global route, antenna repair, detailed route and fill cells
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	rm -f $@
	$(ORFS) clean_route
	$(ORFS) do-route ROUTE_REPAIR=$(ROUTE_REPAIR)
	touch $@

# Final report, parasitics and GDS
final: $(STAMPS)/final.done
gds: final
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/route.done
	rm -f $@
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Repair on the routed design
# Each step is an OpenROAD session with one corner and one mode loaded, on the parasitics that
# sign-off extracts: slew, capacitance, fanout and setup at the slow corner in functional mode, then
# hold in both modes from the fast corner to the slow one, then detailed routing of the changed nets.
# Later rounds repair what the round before leaves, on its extracted wires, and the stage fails when
# the last round still leaves a miss. Both modes are timed at
# every corner before and after, in eco_report.txt. The stage starts from the
# filled layout ahead of the final report, whose extracted RC stops the estimator (EST-0104). The
# result is finished and streamed as a variant of its own.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/rhodesite_vce/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/rhodesite_vce/$(ECO_VARIANT)
ECO_ENV = FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(NUM_CORES) ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 \
          SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
          FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
          MACRO_PLACE_HALO="$(shell sed -n 's/^export MACRO_PLACE_HALO = //p' flow/config.mk)"
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/final.done
	rm -f $@
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_ENV) ECO_INPUT=$(RESULTS)/6_1_fill.odb ECO_RESULTS=$(ECO_RESULTS) ECO_LOGS=$(ECO_LOGS) \
	  flow/scripts/eco_run.sh 2>&1 | tee $(ECO_LOGS)/7_eco.log
	grep -q "^eco: PASS" $(ECO_LOGS)/7_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_layout.odb
	touch $@

# Antenna diodes on the repaired layout
# Each round runs the strict antenna check on the GDS, puts a diode beside each gate under a marker
# and each pin that check_antennas flags, routes those nets again, and reports and streams the layout
# again; the stage fails if three rounds of diodes leave a gate to protect. It writes the repaired
# variant in place, and starts again from the ECO stage's layout when it runs again.
antenna: $(STAMPS)/antenna.done
$(STAMPS)/antenna.done: $(STAMPS)/antenna.key $(STAMPS)/eco.done
	rm -f $@
	mkdir -p $(ECO_LOGS)
	ANTENNA_RESULTS=$(ECO_RESULTS) ANTENNA_LOGS=$(ECO_LOGS) ANTENNA_THREADS=$(NUM_CORES) ANTENNA_ROUNDS=3 \
	  PYTHON_EXE=$(PYTHON_EXE) FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  ANTENNA_FINISH='$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds' \
	  flow/scripts/antenna_eco.sh 2>&1 | tee $(ECO_LOGS)/8_antenna.log
	grep -q "^antenna: stage PASS" $(ECO_LOGS)/8_antenna.log
	touch $@

# ECO stage selftest
# The round check must pass on a repaired layout and fail on a copy of it with one clock net
# given loads past its fanout limit.
ECO_SELFTEST_INPUT ?= $(ECO_RESULTS)/6_1_fill.odb
ECO_SELFTEST = build/eco_selftest
eco-selftest:
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	$(ECO_ENV) ECO_INPUT=$(ECO_SELFTEST_INPUT) ECO_RESULTS=$(ECO_SELFTEST) ECO_LOGS=$(ECO_SELFTEST)/logs \
	  flow/scripts/eco_run.sh --selftest 2>&1 | tee $(ECO_SELFTEST)/eco_selftest.log
	grep -q "^eco: selftest PASS" $(ECO_SELFTEST)/eco_selftest.log

# Hand-off views
# One session writes the abstract, the netlists, the parasitics and the constraints, and the timing
# model of each mode and corner is written in a session of its own. The pin order must agree with the
# integration notes, and the read-back reads every view again and checks them against each other.
VIEWS = build/views
VIEW_ENV = VIEW_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
           VIEW_FUNC_SDC=flow/constraints/func.sdc VIEW_SHIFT_SDC=flow/constraints/shift.sdc
VIEW_SIGNOFF = $(if $(wildcard $(SIGNOFF_OUT)/report.json),--signoff $(SIGNOFF_OUT)/report.json)
views: $(STAMPS)/antenna.done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/rhodesite_vce.gds
	$(VIEW_ENV) VIEW_STEP=abstract openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/views.tcl
	for mode in func shift; do for corner in slow typ fast; do \
	  $(VIEW_ENV) VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner openroad -no_init -no_splash -exit \
	    -threads $(NUM_CORES) flow/scripts/views.tcl || exit 1; \
	done; done
	@status=0; \
	python3 flow/scripts/pin_order.py --odb $(ECO_RESULTS)/6_final.odb $(VIEW_SIGNOFF) --out $(VIEWS) || status=1; \
	$(PYTHON_EXE) flow/scripts/views_readback.py $(VIEWS) --def $(ECO_RESULTS)/6_final.def || status=1; \
	ls -l $(VIEWS); \
	exit $$status

# Own checks on the routed design
# They cover what the sign-off command does not measure. Each prints a PASS or FAIL line, and the
# target ends with a count. The timing checks read the sign-off run's extracted parasitics. The
# strict antenna check runs the kit's antenna deck, made strict, on the GDS; sign-off runs it beside
# its own checks and passes its log and exit status on in ANTENNA_RESULT.
CHECK_RESULTS ?= $(ECO_RESULTS)
PYTHON_EXE ?= python3
SIGNOFF_OUT ?= build/signoff
ANTENNA_DIR = build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_CHECK = $(PYTHON_EXE) checks/antenna_strict.py $(CHECK_RESULTS)/6_final.gds --def $(CHECK_RESULTS)/6_final.def \
                --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)
ANTENNA_RESULT ?=
checks:
	@passed=0; failed=0; \
	run() { echo "checks: $$1"; shift; if "$$@"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: FAILED"; fi; }; \
	run "scan flush" python3 checks/scan_flush.py $(CHECK_RESULTS)/6_final.odb --reference $(RESULTS)/3_place.odb; \
	run "four-state reset" python3 checks/reset_x.py $(CHECK_RESULTS)/6_final.odb; \
	for mode in func shift; do for corner in slow typical fast; do \
	  run "clock tree, $$mode, $$corner" checks/run_timing_checks.sh clock_tree $(CHECK_RESULTS)/6_final.odb \
	    $(SIGNOFF_OUT)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; typical) echo typ_1p20V_25C;; \
	    fast) echo fast_1p32V_m40C;; esac).spef $$corner $$mode; \
	done; done; \
	run "hold buffers" checks/run_timing_checks.sh hold_buffers $(CHECK_RESULTS)/6_final.odb; \
	run "utilization" checks/run_timing_checks.sh utilization $(RESULTS)/2_floorplan.odb $(CHECK_RESULTS)/6_final.odb; \
	run "spare reach" env DATABASE=$(CHECK_RESULTS)/6_final.odb timeout 1800 openroad -no_init -no_splash -exit -threads 1 checks/spare_reach.tcl; \
	run "decap" env DATABASE=$(CHECK_RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads 1 checks/decap.tcl; \
	run "idle power" python3 checks/idle_power.py --odb $(CHECK_RESULTS)/6_final.odb --design design.json; \
	run "current density" python3 checks/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(CHECK_RESULTS)/6_final.odb; \
	run "TopMetal2" $(PYTHON_EXE) checks/topmetal2.py $(CHECK_RESULTS)/6_final.gds; \
	run "strict antenna selftest" $(PYTHON_EXE) checks/antenna_strict.py --selftest --out build/antenna_selftest; \
	if [ -n "$(ANTENNA_RESULT)" ]; then \
	  run "strict antenna" sh -c 'cat $(ANTENNA_RESULT).log && exit "$$(cat $(ANTENNA_RESULT).status)"'; \
	else \
	  run "strict antenna" $(ANTENNA_CHECK); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off
# The level is built from the sources to the repaired GDS, judged by the sign-off command and then
# by the own checks. The configuration reads the repaired variant. The record item compares the
# run's figures with runs/signoff.csv, and SIGNOFF_ARGS=--record writes them there in its place.
SIGNOFF_ARGS ?=
signoff: $(STAMPS)/antenna.done
	@status=0; rm -f $(ANTENNA_DIR).log $(ANTENNA_DIR).status; \
	{ $(ANTENNA_CHECK) > $(ANTENNA_DIR).log 2>&1; echo $$? > $(ANTENNA_DIR).status; } & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	wait $$antenna; \
	$(MAKE) --no-print-directory checks ANTENNA_RESULT=$(ANTENNA_DIR) || status=1; \
	exit $$status

# Constraints and taps on the placed database
early: $(STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

# Floorplan and scan targets on the placed database
check-floorplan: $(STAMPS)/place.done
	CHECK_RESULTS=$(RESULTS) CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit -threads 4 flow/scripts/check_floorplan.tcl
	@echo "check: self-test on a spoiled copy"
	@if CHECK_SELFTEST=1 CHECK_RESULTS=$(RESULTS) CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit -threads 4 flow/scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan_selftest.log 2>&1; then \
	  echo "check: FAIL self-test, the spoiled floorplan passed"; exit 1; fi
	@grep -q "FAIL  u_work_store.u_work.* not in the interior" $(RESULTS)/check_floorplan_selftest.log && \
	  grep -q "FAIL  u_mac_array.u_frf0 in MX" $(RESULTS)/check_floorplan_selftest.log || \
	  { echo "check: FAIL self-test, the spoiled floorplan failed for another reason"; exit 1; }
	@echo "check: self-test fails on the spoiled floorplan, as it must"

# Continuous integration
# CI builds in a folder of its own, on four cores, and leaves the placement timing repair out.
CI_FLOW = WORK_HOME=build/ci NUM_CORES=4 PLACE_REPAIR=0
ci:
	@passed=0; failed=0; \
	run() { echo "ci: $$1"; shift; if "$$@"; then passed=$$((passed + 1)); return 0; \
	  else failed=$$((failed + 1)); echo "ci: FAILED"; return 1; fi; }; \
	run "sign-off of lock, design, bench, coverage and mutants" signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants || true; \
	if run "flow through detailed placement" $(MAKE) --no-print-directory place $(CI_FLOW); then \
	  run "early sign-off on the placed database" $(MAKE) --no-print-directory early $(CI_FLOW) || true; \
	  run "floorplan and scan check" $(MAKE) --no-print-directory check-floorplan $(CI_FLOW) || true; \
	else \
	  echo "ci: early sign-off and floorplan check skipped, because the flow failed"; \
	  failed=$$((failed + 2)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(WORK_HOME) build/ci build/signoff
