# Pinite-TEQ build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

FLOW_VARIANT ?= base
WORK = $(CURDIR)/build/flow
RESULTS = build/flow/results/sky130hd/pinite_teq/$(FLOW_VARIANT)
LOGS = build/flow/logs/sky130hd/pinite_teq/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8
CONFIG = signoff/pinite_teq.toml

.PHONY: views synth floorplan place ci-place cts route gds report-place check-floorplan early \
  signoff ci synth-taps clean-flow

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

ci-place: place report-place

cts: views
	$(ORFS) cts

route: views
	$(ORFS) route

gds: views
	$(ORFS) finish

# Placed timing at the slow corner
report-place:
	cd $(RESULTS) && RESULTS_DIR=$(CURDIR)/$(RESULTS) PINITE_SDC=$(CURDIR)/flow/constraints/pinite_teq_func.sdc \
	  PINITE_FLOW=1 MACRO_VIEWS=$(CURDIR)/build/flow/macros \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 8 $(CURDIR)/flow/scripts/report_placed.tcl \
	  | tee $(CURDIR)/$(LOGS)/report_placed.log

# Floorplan and scan targets on the placed design
check-floorplan:
	$(OPENROAD) -exit -no_init -threads 8 -python scripts/check_floorplan.py $(RESULTS)/3_place.odb

# Constraints and taps on the placed design
early:
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-early

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff-full

# Trial synthesis at each tap count, with the package copied and changed in the build folder
synth-taps:
	for taps in 2 3 4; do \
	  mkdir -p build/flow/taps$$taps && \
	  sed -e "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $$taps;/" rtl/pinite_teq_pkg.sv > build/flow/taps$$taps/pinite_teq_pkg.sv && \
	  grep -q "TAPS = $$taps;" build/flow/taps$$taps/pinite_teq_pkg.sv && \
	  $(MAKE) synth FLOW_VARIANT=taps$$taps PINITE_PACKAGE=$(CURDIR)/build/flow/taps$$taps/pinite_teq_pkg.sv || exit 1; \
	done

# Continuous integration
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-ci-function
	$(MAKE) ci-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-ci-early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects
