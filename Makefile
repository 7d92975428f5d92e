# Tessellator dmt: verification and sign-off targets

SIGNOFF_CONFIG ?= signoff/dmt.toml
SIGNOFF_CORES  ?= 4

.PHONY: all bench coverage model ci signoff check-routed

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

# what every landing runs: the bench, the flow through global placement,
# equivalence of its netlist, the early constraint checks and the floorplan check
ci: bench coverage model
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check-floorplan

# the whole sign-off run on the final layout
signoff:
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	for check in check-routed four-state scan-shift slvt clock-check; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# the floorplan and scan check again, on the routed design
check-routed:
	CHECK_DEF=build/dmt/final.def CHECK_NETLIST=build/dmt/synth.v \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

include tools/flow.mk
include tools/checks.mk
