# Tessellator dmt: verification and sign-off targets

SIGNOFF_CONFIG ?= signoff/dmt.toml
POWER_CONFIG   ?= signoff/dmt_power.toml
POWER_BUILD    ?= build/dmt_power
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

.PHONY: all bench coverage model ci signoff check-routed fanout-routed gated-reset check-views proofs check-power

all: final eco-power

# testbench on the RTL, with the lock and design checks ahead of it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

# coverage and mutants of the testbench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_coverage

# self-checks of the reference model and of the generated cases
model:
	python3 model/test_model.py

# what every landing runs: the bench, the configuration of the power recovery
# ECO read, the levels set, the mixed set from random start states, the flow
# through global placement, the reset reach, equivalence of the placed
# netlist, the early constraint checks and the floorplan check
ci: bench coverage model
	signoff validate $(POWER_CONFIG)
	$(MAKE) levels
	$(MAKE) random-start
	$(MAKE) place
	$(MAKE) gated-reset
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# proofs of branches that no bench run reaches, each also run on a copy of
# the RTL with its guard weakened, where it must fail
proofs:
	PROOF_CPUS=$(FLOW_CPUS) formal/run_proofs.sh

# The whole sign-off run and the own checks on release 1.0's layout, then the power recovery
# ECO on it with its own sign-off run and the own checks that read a layout
# (SIGNOFF_FLAGS=--record keeps the figures of both).
signoff:
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in check-routed fanout-routed gated-reset levels four-state scan-shift slvt clock-check proofs; do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) eco-power || status=1; \
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-power || status=1; \
	exit $$status

# the own checks that read a layout, on the power recovery ECO's layout
POWER_SIGNOFF = build/signoff/dmt-power
check-power:
	status=0; \
	for check in check-routed fanout-routed scan-shift slvt clock-check; do \
	  $(MAKE) $$check LAYOUT_BUILD=$(POWER_BUILD) CHECKS_BUILD=build/checks_power \
	    SCAN_NETLIST=$(POWER_BUILD)/final.v SLVT_DESIGN=$(POWER_BUILD)/final.def \
	    CLOCK_DESIGN=$(POWER_SIGNOFF)/layout/final.v CLOCK_SPEF=$(POWER_SIGNOFF)/parasitics/SS.spef || status=1; \
	done; \
	exit $$status

# the floorplan and scan check again, on the routed design
LAYOUT_BUILD ?= build/dmt
check-routed:
	CHECK_DEF=$(LAYOUT_BUILD)/final.def CHECK_NETLIST=build/dmt/synth.v \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# lane-register fanout on the routed design, at most 16 loads on each lane register's own net
FANOUT_ROUTED_DEF ?= $(LAYOUT_BUILD)/final.def
fanout-routed:
	@test -f $(FANOUT_ROUTED_DEF) || { echo "fanout: FAIL no routed design $(FANOUT_ROUTED_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)/reports
	FANOUT_DEF=$(FANOUT_ROUTED_DEF) FANOUT_REPORT=$(LAYOUT_BUILD)/reports/fanout_routed.rpt \
	  openroad -exit -no_init -no_splash scripts/report_fanout.tcl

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

# sign-off slack by mode and corner on the power recovery ECO's layout, which the views are
# held to; after a whole run, VIEWS_SLACK=build/signoff/dmt-power takes its report instead
VIEWS_SLACK ?= build/signoff_slack
$(VIEWS_SLACK)/report.json: $(POWER_BUILD)/final.def
	signoff run $(POWER_CONFIG) --only slack -j $(SIGNOFF_CORES) --out $(VIEWS_SLACK)

# the hand-off views read back, after the check has rejected an abstract with four faults
PYTHON_EXE ?= python3
VIEWS_DIR ?= build/views
VIEWS_BAD = build/checks/views_bad
VIEW_FILES = dmt.gds dmt.lef dmt.v dmt_SS.lib dmt_FF.lib dmt_SS.spef dmt_FF.spef dmt_func.sdc dmt_shift.sdc
check-views: $(VIEWS_SLACK)/report.json
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for view in $(filter-out dmt.lef,$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/$$view; done
	@python3 tests/cases/views_bad_lef.py $(VIEWS_DIR)/dmt.lef $(VIEWS_BAD)/dmt.lef
	@$(PYTHON_EXE) scripts/check_views.py $(VIEWS_BAD) --only lef > $(VIEWS_BAD)/check.log 2>&1; \
	  for finding in "FAIL lef: class CORE" "FAIL lef: size 207.792 x 125 um" "FAIL lef: pin clk on M5" \
	    "FAIL lef: pin vtx0_valid .* planned east" "FAIL 4 findings in lef"; do \
	    grep -q "^views: $$finding" $(VIEWS_BAD)/check.log || \
	      { cat $(VIEWS_BAD)/check.log; echo "check-views: FAILED, the bad abstract was not rejected for '$$finding'"; exit 1; }; \
	  done; \
	  echo "check-views: the bad abstract in $(VIEWS_BAD) was rejected for all four faults, as it must be"
	taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --signoff $(VIEWS_SLACK)/report.json \
	  --layout $(POWER_BUILD)/final.def

include tools/flow.mk
include tools/checks.mk
