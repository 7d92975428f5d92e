# Tessellator dmt: verification and sign-off targets

SIGNOFF_CONFIG ?= signoff/dmt.toml
SIGNOFF_CORES  ?= 4

.PHONY: all bench ci signoff

all: bench

# testbench on the RTL, with the lock and design checks ahead of it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES)

# what every landing runs: the bench, the flow through global placement,
# equivalence of its netlist, the early constraint checks and the floorplan check
ci: bench
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check-floorplan

# the whole sign-off run on the final layout
signoff:
	$(MAKE) final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

-include tools/flow.mk
-include tools/checks.mk
