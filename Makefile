# Pinite-TEQ build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

FLOW_VARIANT ?= base
WORK = $(CURDIR)/build/flow
RESULTS = build/flow/results/sky130hd/pinite_teq/$(FLOW_VARIANT)
LOGS = build/flow/logs/sky130hd/pinite_teq/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
CONFIG = signoff/pinite_teq.toml
NUM_CORES ?= 8
REPORT_THREADS ?= $(NUM_CORES)

.PHONY: views synth floorplan place ci-place cts shift-hold grt shift-hold-grt route gds flow layout-picture report-place pin-order check-floorplan early \
  signoff ci formal synth-taps clean-flow

# Run-time macro views
views: build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef: flow/scripts/macro_views.py
	$(PYTHON) flow/scripts/macro_views.py build/flow/macros

# Flow stages
synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place

# Global placement with the scan chains stitched, which continuous integration judges
ci-place: views
	$(ORFS) 3_3_place_gp

cts: views
	$(ORFS) cts
	$(MAKE) shift-hold

# Hold repair in scan shift on the repaired tree, written over 4_cts.odb. The stage is keyed on
# content: it runs again only when the tree stage's database or the stage's own files differ from
# those of its last run, or 4_cts.odb is no longer the one that it wrote.
SHIFT_HOLD_FILES = flow/scripts/shift_hold.tcl flow/scripts/pre_global_route.tcl flow/scripts/conb_padding.tcl \
  flow/constraints/pinite_teq_shift.sdc
SHIFT_HOLD_ENV = PINITE_SHIFT_SDC=$(CURDIR)/flow/constraints/pinite_teq_shift.sdc MACRO_VIEWS=$(CURDIR)/build/flow/macros \
  FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS_DIR=$(CURDIR)/flow/scripts PDK_ROOT=$(PDK_ROOT)

# $(call shift_hold,stage input written by ORFS,copy kept as the functional database,log)
define shift_hold
	@key=$$(cat $(RESULTS)/$(2) $(SHIFT_HOLD_FILES) | md5sum | cut -c1-32); \
	state=$(RESULTS)/$(basename $(3)).state; \
	if [ -f $(RESULTS)/$(1) ] && [ -f $$state ] && \
	  [ "$$(cat $$state)" = "$$key $$(md5sum < $(RESULTS)/$(1) | cut -c1-32)" ]; then \
	  echo "$(3): up to date"; exit 0; fi; \
	set -e; \
	$(SHIFT_HOLD_ENV) SHIFT_HOLD_IN=$(CURDIR)/$(RESULTS)/$(2) SHIFT_HOLD_OUT=$(CURDIR)/$(RESULTS)/$(1) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(CURDIR)/$(LOGS)/$(3).log flow/scripts/shift_hold.tcl; \
	echo "$$key $$(md5sum < $(RESULTS)/$(1) | cut -c1-32)" > $$state
endef

shift-hold:
	@# A tree database newer than the kept copy is a new tree stage's output
	@if [ ! -f $(RESULTS)/4_1_cts_func.odb ] || [ $(RESULTS)/4_1_cts.odb -nt $(RESULTS)/4_1_cts_func.odb ]; then \
	  cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_1_cts_func.odb; fi
	$(call shift_hold,4_cts.odb,4_1_cts_func.odb,4_2_shift_hold)

grt: views
	$(ORFS) grt
	$(MAKE) shift-hold-grt

# Hold repair in scan shift again after the repair at global routing, written over 5_1_grt.odb.
# 5_1_grt.odb is a new global routing stage's output when it is not the one that this stage wrote.
shift-hold-grt:
	@state=$(RESULTS)/5_1_shift_hold.state; \
	if [ ! -f $$state ] || [ "$$(cut -d' ' -f2 $$state)" != "$$(md5sum < $(RESULTS)/5_1_grt.odb | cut -c1-32)" ]; then \
	  cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_func.odb; fi
	$(call shift_hold,5_1_grt.odb,5_1_grt_func.odb,5_1_shift_hold)

route: views
	$(ORFS) route

gds: views
	$(ORFS) finish

# Small picture of the routed layout for the README
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.gds runs/layout.png \
	  --layers $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp --width 1000

# Placed timing at the slow corner
report-place:
	cd $(RESULTS) && RESULTS_DIR=$(CURDIR)/$(RESULTS) PINITE_SDC=$(CURDIR)/flow/constraints/pinite_teq_func.sdc \
	  PINITE_FLOW=1 MACRO_VIEWS=$(CURDIR)/build/flow/macros \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) $(CURDIR)/flow/scripts/report_placed.tcl \
	  | tee $(CURDIR)/$(LOGS)/report_placed.log

# West pin order for the lane receivers, copied from the flow's floorplan
pin-order:
	mkdir -p doc/generated
	cp $(RESULTS)/pinite_teq_west_pins.csv doc/generated/pinite_teq_west_pins.csv

# Floorplan and scan targets on the placed design
check-floorplan:
	$(OPENROAD) -exit -no_init -threads 8 -python scripts/check_floorplan.py $(RESULTS)/3_place.odb

# Constraints and taps on the placed design
early:
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-early

# Every stage to GDS, in order, with the shift hold repairs between them and the ECO after routing
flow: views
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) gds

# Sign-off, the project's own checks and the hand-off views, all run, failing at the end if any failed
signoff: flow
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --out build/signoff-full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_FINAL=1 || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# Trial synthesis at each tap count, with the package copied and changed in the build folder
synth-taps:
	for taps in 2 3 4; do \
	  mkdir -p build/flow/taps$$taps && \
	  sed -e "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $$taps;/" rtl/pinite_teq_pkg.sv > build/flow/taps$$taps/pinite_teq_pkg.sv && \
	  grep -q "TAPS = $$taps;" build/flow/taps$$taps/pinite_teq_pkg.sv && \
	  $(MAKE) synth FLOW_VARIANT=taps$$taps PINITE_PACKAGE=$(CURDIR)/build/flow/taps$$taps/pinite_teq_pkg.sv || exit 1; \
	done

# Formal checks of the channel-state access and the register crossing, each in its own work folder
formal:
	@mkdir -p build/formal
	@for name in channel_state_access register_crossing; do \
	  echo "formal: $$name"; \
	  rm -rf build/formal/$$name; \
	  ( cd formal && sby -d $(CURDIR)/build/formal/$$name -f $$name.sby > $(CURDIR)/build/formal/$$name.log 2>&1 ); \
	  grep -q "DONE (PASS, rc=0)" build/formal/$$name.log || { tail -n 5 build/formal/$$name.log; echo "formal: FAIL: $$name"; exit 1; }; \
	  echo "formal: $$name PASS"; \
	done

# Continuous integration: the sign-off subset and the formal checks beside the flow through global
# placement, then the early check and the floorplan check on the placed database
CI_FUNCTION_THREADS ?= 7
ci:
	@mkdir -p build
	@( $(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) \
	    --out build/signoff-ci-function > build/ci-function.log 2>&1; echo $$? > build/ci-function.rc; \
	    $(MAKE) --no-print-directory formal > build/ci-formal.log 2>&1; echo $$? > build/ci-formal.rc ) & \
	$(MAKE) --no-print-directory ci-place; place=$$?; \
	wait; \
	echo "ci: sign-off subset"; tail -n 40 build/ci-function.log; \
	test "$$(cat build/ci-function.rc)" = 0 || { echo "ci: FAIL: sign-off subset"; exit 1; }; \
	echo "ci: formal checks"; cat build/ci-formal.log; \
	test "$$(cat build/ci-formal.rc)" = 0 || { echo "ci: FAIL: formal checks"; exit 1; }; \
	test $$place = 0 || { echo "ci: FAIL: flow through global placement"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-ci-early
	$(OPENROAD) -exit -no_init -threads 8 -python scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb

clean-flow:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects

# Project checks beside signoff
include scripts/own_checks.mk
include flow/eco.mk
include flow/handoff.mk
