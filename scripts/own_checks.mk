# Project checks beside signoff

OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
OWN_CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS_ROOT := $(abspath $(dir $(OWN_CHECKS_MK))..)
OWN_CHECKS_OUT = $(OWN_CHECKS_ROOT)/build/own-checks
OWN_CHECKS_RESULTS ?= $(OWN_CHECKS_ROOT)/build/flow/results/sky130hd/pinite_teq/$(or $(FLOW_VARIANT),base)
OWN_CHECKS_THREADS ?= 2

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad

# Latest database with a clock tree, and its parasitics once routed. With OWN_CHECKS_FINAL = 1
# (make signoff) only the final routed database is accepted. A final database is extracted here
# for each corner with the kit's rules, maximum RC at the slow corner and minimum RC at the fast
# one, as sign-off pairs them (scripts/extract_corners.tcl); the flow's 6_final.spef comes from
# the platform's typical rules. The word CORNER in OWN_CHECKS_SPEF stands for slow or fast.
OWN_CHECKS_FINAL ?= 0
ifeq ($(OWN_CHECKS_FINAL),1)
OWN_CHECKS_ODB ?= $(wildcard $(OWN_CHECKS_RESULTS)/6_final.odb)
else
OWN_CHECKS_ODB ?= $(firstword $(wildcard $(addprefix $(OWN_CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
endif
OWN_CHECKS_EXTRACTED = $(OWN_CHECKS_OUT)/parasitics/CORNER.spef
OWN_CHECKS_SPEF ?= $(if $(findstring 6_final.odb,$(OWN_CHECKS_ODB)),$(OWN_CHECKS_EXTRACTED))

OWN_CHECKS_TIMING_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  PINITE_ODB=$(OWN_CHECKS_ODB) PINITE_SPEF=$(OWN_CHECKS_SPEF) \
  PINITE_SDC=$(OWN_CHECKS_ROOT)/flow/constraints/pinite_teq_func.sdc \
  MACRO_VIEWS=$(OWN_CHECKS_ROOT)/build/flow/macros PINITE_OUT=$(OWN_CHECKS_OUT)/clock

.PHONY: own-checks reset-xcheck clock-report gray-skew elastic-figures scan-shift

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in reset-xcheck clock-report gray-skew elastic-figures scan-shift; do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(OWN_CHECKS_TOP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

reset-xcheck:
	cd $(OWN_CHECKS_ROOT) && PDK_ROOT=$(PDK_ROOT) scripts/reset_xcheck.sh --out $(OWN_CHECKS_OUT)/xcheck

# Clock trees and Gray buses, one session for each corner
clock-report gray-skew:
	@if [ -z "$(OWN_CHECKS_ODB)" ]; then \
	  echo "$@: FAIL: no database with a clock tree in $(OWN_CHECKS_RESULTS)"; exit 1; fi
	@if [ "$(OWN_CHECKS_FINAL)" = 1 ] && [ -z "$(OWN_CHECKS_SPEF)" ]; then \
	  echo "$@: FAIL: no parasitics for the final database in $(OWN_CHECKS_RESULTS)"; exit 1; fi
	@if [ "$(OWN_CHECKS_SPEF)" = "$(OWN_CHECKS_EXTRACTED)" ]; then \
	  $(MAKE) --no-print-directory -f $(OWN_CHECKS_TOP) own-checks-parasitics || exit 1; fi
	@echo "$@: database $(OWN_CHECKS_ODB), parasitics $(or $(OWN_CHECKS_SPEF),placement estimate)"
	@mkdir -p $(OWN_CHECKS_OUT)/clock
	@failed=0; \
	for corner in slow fast; do \
	  log=$(OWN_CHECKS_OUT)/clock/$@_$$corner.log; \
	  spef=$$(echo "$(OWN_CHECKS_SPEF)" | sed "s/CORNER/$$corner/"); \
	  cd $(OWN_CHECKS_ROOT) && $(OWN_CHECKS_TIMING_ENV) PINITE_CORNER=$$corner PINITE_SPEF=$$spef \
	    $(OPENROAD) -exit -no_init -threads $(OWN_CHECKS_THREADS) scripts/$(subst -,_,$@).tcl \
	    > $$log 2>&1 || failed=1; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $$log; \
	done; \
	exit $$failed

# Extract the final database at each corner, again only when the database differs from the one
# extracted last
.PHONY: own-checks-parasitics
own-checks-parasitics:
	@test -n "$(OWN_CHECKS_ODB)" || { echo "$@: FAIL: no final database in $(OWN_CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_OUT)/parasitics
	@key=$$(md5sum < $(OWN_CHECKS_ODB) | cut -c1-32); state=$(OWN_CHECKS_OUT)/parasitics/state; \
	if [ -f $$state ] && [ "$$(cat $$state)" = "$$key $(OWN_CHECKS_ODB)" ] && \
	  [ -s $(OWN_CHECKS_OUT)/parasitics/slow.spef ] && [ -s $(OWN_CHECKS_OUT)/parasitics/fast.spef ]; then \
	  echo "$@: up to date for $(OWN_CHECKS_ODB)"; exit 0; fi; \
	rm -f $$state; failed=0; pids=""; \
	for corner in slow fast; do \
	  ( cd $(OWN_CHECKS_OUT)/parasitics && PDK_ROOT=$(PDK_ROOT) PINITE_ODB=$(OWN_CHECKS_ODB) PINITE_CORNER=$$corner \
	    PINITE_SPEF_OUT=$(OWN_CHECKS_OUT)/parasitics/$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(OWN_CHECKS_THREADS) $(OWN_CHECKS_ROOT)/scripts/extract_corners.tcl \
	    > $(OWN_CHECKS_OUT)/parasitics/$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast; do \
	  grep '^extract-corners:' $(OWN_CHECKS_OUT)/parasitics/$$corner.log || echo "$@: FAIL: no result line for $$corner"; \
	  grep -q '^extract-corners: '$$corner' corner' $(OWN_CHECKS_OUT)/parasitics/$$corner.log || failed=1; \
	done; \
	test $$failed = 0 || { echo "$@: FAIL"; exit 1; }; \
	echo "$$key $(OWN_CHECKS_ODB)" > $$state

elastic-figures:
	cd $(OWN_CHECKS_ROOT) && PDK_ROOT=$(PDK_ROOT) $(PYTHON) scripts/elastic_figures.py --out $(OWN_CHECKS_OUT)/elastic

scan-shift:
	cd $(OWN_CHECKS_ROOT) && PDK_ROOT=$(PDK_ROOT) scripts/scan_shift.sh --expect $(OWN_CHECKS_RESULTS)/scan_chains.txt --out $(OWN_CHECKS_OUT)/scan
