# Hand-off views

HANDOFF = $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_DB = $(CURDIR)/$(RESULTS)/6_final
# Each corner with the RC of the kit's OpenRCX rules that sign-off pairs with it
HANDOFF_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) MACRO_VIEWS=$(CURDIR)/build/flow/macros \
  HANDOFF_ODB=$(HANDOFF_DB).odb HANDOFF_OUT=$(HANDOFF) HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff handoff-check

handoff:
	@for file in $(HANDOFF_DB).odb $(HANDOFF_DB).gds $(CURDIR)/build/flow/macros/*_TT_1p8V_25C.lib; do \
	  test -s $$file || { echo "handoff: FAIL: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)

# Copy the GDS, which the flow has merged with the SRAM layouts
	cp $(HANDOFF_DB).gds $(HANDOFF)/pinite_teq.gds

# Copy the constraints of both modes and the committed west pin order
	cp flow/constraints/pinite_teq_func.sdc flow/constraints/pinite_teq_shift.sdc $(HANDOFF)/
	cp doc/generated/pinite_teq_west_pins.csv $(HANDOFF)/

# Drop the driving cell from the model's constraints, since write_timing_model would count it into every arc
	grep -v '^set_driving_cell ' flow/constraints/pinite_teq_func.sdc > $(HANDOFF_WORK)/pinite_teq_func_model.sdc
	@test $$(( $$(wc -l < flow/constraints/pinite_teq_func.sdc) - $$(wc -l < $(HANDOFF_WORK)/pinite_teq_func_model.sdc) )) -eq 1 \
	  || { echo "handoff: FAIL: expected exactly one set_driving_cell line in pinite_teq_func.sdc"; exit 1; }

# Write the abstract and both netlists
	@echo "handoff: abstract and netlists"
	@$(HANDOFF_ENV) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/abstract.log

# Extract and write the timing model in a session of each corner, with only that corner loaded
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  echo "handoff: corner $$corner"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_RC=$${pair##*:} HANDOFF_SDC=$(HANDOFF_WORK)/pinite_teq_func_model.sdc \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_corner.tcl \
	    > $(HANDOFF_WORK)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_WORK)/$$corner.log; \
	done

# Gather the clock latencies
	@( echo "Pinite-TEQ clock latency"; echo; \
	  echo "Database: $(RESULTS)/6_final.odb, written $$(date -u -r $(HANDOFF_DB).odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Checkout: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow rtl || echo ' with local changes')"; \
	  echo "Parasitics: extracted with the kit's OpenRCX rules, max RC at ss, nominal at tt, min at ff"; \
	  echo "Constraints: pinite_teq_func.sdc, clocks propagated"; \
	  echo; \
	  echo "Insertion delay in ns from the clock port to each register and SRAM clock pin, midway between the"; \
	  echo "early and late arrival. Scan lockup latches are left out. The last column is the mean over the"; \
	  echo "registers alone, from which the port budgets of the SDC count."; \
	  echo; \
	  printf "%-14s %-10s %6s %8s %8s %8s %8s %8s\n" corner clock pins min mean max skew budget; \
	  for pair in $(HANDOFF_CORNERS); do cat $(HANDOFF_WORK)/clock_latency_$${pair%%:*}.txt; done ) \
	  > $(HANDOFF)/pinite_teq_clock_latency.txt
	@cat $(HANDOFF)/pinite_teq_clock_latency.txt

	$(MAKE) --no-print-directory handoff-check

# Read every view back
handoff-check:
	$(HANDOFF_ENV) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/check_handoff.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/check.log | grep '^check-handoff:'
	@grep -q '^check-handoff: PASS' $(HANDOFF_WORK)/check.log && ! grep -q '^check-handoff: FAIL' $(HANDOFF_WORK)/check.log
