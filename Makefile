# pucch_rx build: model, bench, flow and sign-off
SIGNOFF_CONFIG = signoff/pucch_rx.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci cases-check signoff-function signoff
all: bench

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include $(sort $(wildcard tb/unit/*.mk))

# CONTINUOUS INTEGRATION
# The vectors must be what the model writes, the RTL must pass sign-off's function checks, and the
# flow must place the design and stitch its chains with the constraints, floorplan and scan targets intact.
ci: model-test cases-check signoff-function ci-flow

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(MAKE) cases
	diff -r build/cases-check/committed tests/cases

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/function --only lock,design,bench,coverage,mutants

# SIGN-OFF
# From a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's
# own checks on the routed design, each of which is first seen to fail on a bad input.
signoff: finish views
	status=0; \
	$(MAKE) -k check-floorplan check-floorplan-fault check-chains check-chains-fault \
	  check-spares check-spares-fault mutant-replay test-mutant-replay test-backend-checks backend-checks hold-buffers test-check-views check-views test-eco-setup-slew $(ECO_ROUTE_TESTS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	exit $$status
