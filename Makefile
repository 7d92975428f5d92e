# Tessellator dmt: verification and sign-off targets

SIGNOFF_CONFIG ?= signoff/dmt.toml
SIGNOFF_CORES  ?= 8

.PHONY: all bench coverage model ci signoff check-routed gated-reset

all: final

# testbench on the RTL, with the lock and design checks ahead of it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

# coverage and mutants of the testbench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_coverage

# self-checks of the reference model and of the generated cases
model:
	python3 model/test_model.py

# what every landing runs: the bench, the levels set, the mixed set from random
# start states, the flow through global placement, the reset reach,
# equivalence of the placed netlist, the early constraint checks and the
# floorplan check
ci: bench coverage model
	$(MAKE) levels
	$(MAKE) random-start
	$(MAKE) place
	$(MAKE) gated-reset
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check-floorplan

# the whole sign-off run on the final layout
signoff:
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	for check in check-routed gated-reset levels four-state scan-shift slvt clock-check; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# the floorplan and scan check again, on the routed design
check-routed:
	CHECK_DEF=build/dmt/final.def CHECK_NETLIST=build/dmt/synth.v \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# every register that takes a synchronous reset must be clocked during the
# reset, so the check must first reject a netlist that breaks this
GATED_RESET_BAD = tests/cases/gated_reset_bad.v
gated-reset:
	@mkdir -p build/checks
	@python3 scripts/check_gated_reset.py $(GATED_RESET_BAD) --top bad_gate > build/checks/gated_reset_bad.log 2>&1; \
	  if grep -q "^gated-reset: FAIL 1 registers take a reset behind a gate" build/checks/gated_reset_bad.log; then \
	    echo "gated-reset: $(GATED_RESET_BAD) rejected as it must be"; \
	  else \
	    cat build/checks/gated_reset_bad.log; echo "gated-reset: FAILED, $(GATED_RESET_BAD) was not rejected"; exit 1; \
	  fi
	python3 scripts/check_gated_reset.py build/dmt/synth.v --models tests/models/fakeram7_128x64.v tests/models/fakeram_256x128.v

include tools/flow.mk
include tools/checks.mk
