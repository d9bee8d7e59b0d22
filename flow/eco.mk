# Post-route ECO

# The ECO reads the database that detailed routing left, kept as 5_route_pre_eco.odb, and writes
# 5_route.odb again for the finish stage, so it can be run again on the same input. Each openroad
# session holds one mode. A report session extracts and writes the SPEF that the repair session
# after it reads: the functional repair, then the shift repair with global routing, then detailed
# routing in sessions of its own, then a report of each mode on the result. When neither repair
# changed a net, the routed database is kept as it was. A round whose result still has a setup,
# hold, slew or capacitance miss in either mode, or an SRAM clock pin whose extracted arrival lies
# outside the clk_core registers' range, is followed by another on its result, up to ECO_ROUNDS;
# the report sessions of the last round then show what is left.
#
# The stage is keyed on content: it runs again only when the routed input, the stage's scripts or
# the constraints differ from those of its last run, or 5_route.odb is no longer the one it wrote.
# 5_route.odb is taken as a new routing stage's output whenever it is not the ECO's own.
ECO_REPORTS = build/flow/reports/sky130hd/pinite_teq/$(FLOW_VARIANT)
ECO_WORK = build/flow/objects/sky130hd/pinite_teq/$(FLOW_VARIANT)/eco
ECO_INPUT = $(CURDIR)/$(RESULTS)/5_route_pre_eco.odb
ECO_FUNCTIONAL = $(CURDIR)/$(ECO_WORK)/5_4_eco_func
ECO_OUTPUT = $(CURDIR)/$(ECO_WORK)/5_4_eco
ECO_PREROUTE = $(CURDIR)/$(ECO_WORK)/5_4_eco_preroute.odb
ECO_ROUNDS ?= 2
# The clock report takes each sink midway between its early and late arrival, so a late window w is
# about w / 1.05 there under the 5% derate, and the ECO's own routing widened run r12's by 0.02 to
# 0.05 ns (late window 0.617 ns, final skew 0.636 ns). 0.52 ns aims at about 0.55 ns of the 0.6 ns.
ECO_CLOCK_WINDOW ?= 0.52
ECO_STATE = $(RESULTS)/5_4_eco.state
ECO_FILES = flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_free_pin.tcl \
  flow/scripts/pre_global_route.tcl flow/scripts/conb_padding.tcl flow/constraints/pinite_teq_func.sdc \
  flow/constraints/pinite_teq_shift.sdc
ECO_ENV = ECO_CLOCK_WINDOW=$(ECO_CLOCK_WINDOW) ECO_WORK=$(CURDIR)/$(ECO_WORK) ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS) ECO_PREROUTE=$(ECO_PREROUTE) \
  PINITE_CONSTRAINTS=$(CURDIR)/flow/constraints MACRO_VIEWS=$(CURDIR)/build/flow/macros \
  FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS_DIR=$(CURDIR)/flow/scripts PDK_ROOT=$(PDK_ROOT)
ECO_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

.PHONY: eco
eco: views
	mkdir -p $(ECO_WORK) $(ECO_REPORTS) $(LOGS)
	@if [ ! -f $(RESULTS)/5_route_pre_eco.odb ] || [ ! -f $(ECO_STATE) ] || \
	  [ "$$(cut -d' ' -f2 $(ECO_STATE))" != "$$(md5sum < $(RESULTS)/5_route.odb | cut -c1-32)" ]; then \
	  echo "eco: 5_route.odb is the routing stage's, kept as 5_route_pre_eco.odb"; \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb; fi
	@key=$$(cat $(RESULTS)/5_route_pre_eco.odb $(ECO_FILES) | md5sum | cut -c1-32); \
	if [ -f $(ECO_STATE) ] && [ "$$(cut -d' ' -f1 $(ECO_STATE))" = "$$key" ] && \
	  [ "$$(cut -d' ' -f2 $(ECO_STATE))" = "$$(md5sum < $(RESULTS)/5_route.odb | cut -c1-32)" ]; then \
	  echo "eco: up to date"; exit 0; fi; \
	rm -f $(ECO_STATE); \
	input=$(ECO_INPUT); round=1; \
	while :; do \
	  suffix=$$( [ $$round = 1 ] || echo _r$$round ); \
	  output=$(ECO_OUTPUT)$$suffix.odb; functional=$(ECO_FUNCTIONAL)$$suffix.odb; \
	  echo "eco: round $$round on $$input"; \
	  if [ $$round = 1 ]; then \
	    $(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=before ECO_IN=$$input ECO_OUT= ECO_ROUTE=0 \
	      $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_before.log flow/scripts/eco.tcl || exit 1; \
	      for corner in slow fast; do cp $(ECO_WORK)/$$corner.spef $(ECO_WORK)/pre_eco_$$corner.spef || exit 1; done; \
	  fi; \
	  $(ECO_ENV) PINITE_ECO_MODE=func ECO_LABEL=before ECO_IN=$$input ECO_OUT=$$functional ECO_ROUTE=0 \
	    $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_func$$suffix.log flow/scripts/eco.tcl || exit 1; \
	  $(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=functional ECO_IN=$$functional ECO_OUT= ECO_ROUTE=0 \
	    $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_functional$$suffix.log flow/scripts/eco.tcl || exit 1; \
	  rm -f $(ECO_PREROUTE); \
	  $(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=functional ECO_IN=$$functional ECO_OUT=$$output ECO_ROUTE=1 \
	    $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift$$suffix.log flow/scripts/eco.tcl || exit 1; \
	  if [ -f $(ECO_PREROUTE) ]; then \
	    attempt=1; \
	    until $(ECO_ENV) ECO_OUT=$$output $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_route$${suffix}_$$attempt.log flow/scripts/eco_route.tcl; do \
	      pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' $(LOGS)/5_4_eco_route$${suffix}_$$attempt.log | head -1); \
	      if [ -z "$$pin" ] || [ $$attempt -ge 5 ]; then echo "eco: FAIL: detailed routing stopped, see $(LOGS)/5_4_eco_route$${suffix}_$$attempt.log"; exit 1; fi; \
	      $(ECO_ENV) ECO_PIN_INSTANCE="$$pin" $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_free$${suffix}_$$attempt.log flow/scripts/eco_free_pin.tcl || exit 1; \
	      attempt=$$((attempt + 1)); \
	    done; \
	  fi; \
	  $(ECO_ENV) PINITE_ECO_MODE=func ECO_LABEL=after ECO_IN=$$output ECO_OUT= ECO_ROUTE=0 \
	    $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_func_after$$suffix.log flow/scripts/eco.tcl || exit 1; \
	  $(ECO_ENV) PINITE_ECO_MODE=shift ECO_LABEL=after ECO_IN=$$output ECO_OUT= ECO_ROUTE=0 \
	    $(ECO_OPENROAD) -log $(LOGS)/5_4_eco_shift_after$$suffix.log flow/scripts/eco.tcl || exit 1; \
	  clean=0; \
	  for mode in func shift; do \
	    line=$$(grep '^eco: after '$$mode' setup violations' $(LOGS)/5_4_eco_$${mode}_after$$suffix.log) || \
	      { echo "eco: FAIL: no summary line in $(LOGS)/5_4_eco_$${mode}_after$$suffix.log"; exit 1; }; \
	    echo "$$line"; \
	    case "$$line" in *"setup violations 0 hold violations 0 slew 0 capacitance 0") clean=$$((clean + 1));; esac; \
	  done; \
	  line=$$(grep '^eco: after func SRAM clock pins outside the register range' $(LOGS)/5_4_eco_func_after$$suffix.log) || \
	    { echo "eco: FAIL: no SRAM clock line in $(LOGS)/5_4_eco_func_after$$suffix.log"; exit 1; }; \
	  echo "$$line"; \
	  case "$$line" in *"range 0 ("*) ;; *) clean=0;; esac; \
	  if [ $$clean = 2 ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	  input=$$output; round=$$((round + 1)); \
	done; \
	[ $$clean = 2 ] && echo "eco: both modes and the SRAM clock pins clean after round $$round" || \
	  echo "eco: misses remain after round $$round, left to sign-off"; \
	cp $$output $(RESULTS)/5_route.odb; \
	echo "$$key $$(md5sum < $(RESULTS)/5_route.odb | cut -c1-32)" > $(ECO_STATE)

# Clock trees of the routed database before the ECO, on its own extraction of each corner
.PHONY: clock-report-pre-eco
clock-report-pre-eco:
	$(MAKE) --no-print-directory clock-report OWN_CHECKS_ODB=$(CURDIR)/$(RESULTS)/5_route_pre_eco.odb \
	  OWN_CHECKS_SPEF=$(CURDIR)/$(ECO_WORK)/pre_eco_CORNER.spef OWN_CHECKS_OUT=$(CURDIR)/build/own-checks-pre-eco
