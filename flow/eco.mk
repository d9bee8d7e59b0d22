# Post-route ECO

# The ECO reads the database that detailed routing left, kept as 5_route_pre_eco.odb, and writes
# 5_route.odb again for the finish stage, so it can be run again on the same input. Each openroad
# session holds one mode. A report session extracts and writes the SPEF that the repair session
# after it reads: the functional repair, then the shift repair with global routing, then detailed
# routing in sessions of its own, then a report of each mode on the result. When neither repair
# changed a net, the routed database is kept as it was.
ECO_REPORTS = build/flow/reports/sky130hd/pinite_teq/$(FLOW_VARIANT)
ECO_WORK = build/flow/objects/sky130hd/pinite_teq/$(FLOW_VARIANT)/eco
ECO_INPUT = $(CURDIR)/$(RESULTS)/5_route_pre_eco.odb
ECO_FUNCTIONAL = $(CURDIR)/$(ECO_WORK)/5_4_eco_func.odb
ECO_OUTPUT = $(CURDIR)/$(RESULTS)/5_route.odb
ECO_PREROUTE = $(CURDIR)/$(ECO_WORK)/5_4_eco_preroute.odb
ECO_ENV = ECO_WORK=$(CURDIR)/$(ECO_WORK) ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS) ECO_PREROUTE=$(ECO_PREROUTE) \
  PINITE_CONSTRAINTS=$(CURDIR)/flow/constraints MACRO_VIEWS=$(CURDIR)/build/flow/macros \
  FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS_DIR=$(CURDIR)/flow/scripts PDK_ROOT=$(PDK_ROOT)
ECO_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

.PHONY: eco
eco: views
	test -f $(RESULTS)/5_route_pre_eco.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(LOGS)
	$(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=before ECO_IN=$(ECO_INPUT) ECO_OUT= ECO_ROUTE=0 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_before.log flow/scripts/eco.tcl
	$(ECO_ENV) PINITE_ECO_MODE=func ECO_LABEL=before ECO_IN=$(ECO_INPUT) ECO_OUT=$(ECO_FUNCTIONAL) ECO_ROUTE=0 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_func.log flow/scripts/eco.tcl
	$(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=functional ECO_IN=$(ECO_FUNCTIONAL) ECO_OUT= ECO_ROUTE=0 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_functional.log flow/scripts/eco.tcl
	rm -f $(ECO_PREROUTE)
	$(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=functional ECO_IN=$(ECO_FUNCTIONAL) ECO_OUT=$(ECO_OUTPUT) ECO_ROUTE=1 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift.log flow/scripts/eco.tcl
	@# Route the changes in detail. A stop on DRT-1231 frees the named pin's surroundings and routes again.
	@if [ -f $(ECO_PREROUTE) ]; then \
	  attempt=1; \
	  until $(ECO_ENV) ECO_OUT=$(ECO_OUTPUT) $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_route_$$attempt.log flow/scripts/eco_route.tcl; do \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' $(LOGS)/5_4_eco_route_$$attempt.log | head -1); \
	    if [ -z "$$pin" ] || [ $$attempt -ge 5 ]; then echo "eco: FAIL: detailed routing stopped, see $(LOGS)/5_4_eco_route_$$attempt.log"; exit 1; fi; \
	    $(ECO_ENV) ECO_PIN_INSTANCE="$$pin" $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_free_$$attempt.log flow/scripts/eco_free_pin.tcl || exit 1; \
	    attempt=$$((attempt + 1)); \
	  done; \
	fi
	$(ECO_ENV) PINITE_ECO_MODE=func ECO_LABEL=after ECO_IN=$(ECO_OUTPUT) ECO_OUT= ECO_ROUTE=0 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_func_after.log flow/scripts/eco.tcl
	$(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=after ECO_IN=$(ECO_OUTPUT) ECO_OUT= ECO_ROUTE=0 \
	  $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_after.log flow/scripts/eco.tcl
