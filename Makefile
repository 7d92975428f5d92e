# Tessellator dmt: verification and sign-off targets

SIGNOFF_CONFIG ?= signoff/dmt.toml
POWER_CONFIG   ?= signoff/dmt_power.toml
SPARE_CONFIG   ?= signoff/dmt_spare.toml
METAL_CONFIG   ?= signoff/dmt_metal.toml
POWER_BUILD    ?= build/dmt_power
SPARE_BUILD    ?= build/dmt_spare
METAL_BUILD    ?= build/dmt_metal
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

.PHONY: all bench coverage model ci ci-released ci-fast signoff signoff-all check-releases check-layout check-power check-spare-layout check-spares \
  check-fast-layout \
  check-routed fanout-routed gated-reset check-views proofs check-metal-layout metal-rtl-checks \
  check-metal-spares

all: final eco-power eco-spare eco-metal metal-synth fast

# testbench on the RTL, with the lock and design checks ahead of it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

# coverage and mutants of the testbench
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_coverage

# self-checks of the reference model and of the generated cases
model:
	python3 model/test_model.py

# what every landing runs: the bench, the configurations of the three ECOs
# read, revision 2's bench against both revisions, the levels set, the mixed
# set from random start states, the flow through global placement, the reset
# reach, equivalence of the placed netlist, the early constraint checks and
# the floorplan check; beside them, the speed grade's steps
CI_FAST_CPUS ?= 7-14
ci:
	@mkdir -p build
	$(MAKE) ci-fast FLOW_CPUS=$(CI_FAST_CPUS) > build/ci_fast.log 2>&1 & fast=$$!; \
	status=0; \
	$(MAKE) ci-released || status=1; \
	wait $$fast || { echo "ci: the speed grade's steps failed"; status=1; }; \
	cat build/ci_fast.log; \
	exit $$status

ci-released: bench coverage model
	signoff validate $(POWER_CONFIG)
	signoff validate $(SPARE_CONFIG)
	signoff validate $(METAL_CONFIG)
	$(MAKE) check-revision
	$(MAKE) levels
	$(MAKE) random-start
	$(MAKE) place
	$(MAKE) gated-reset
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# the speed grade's configuration read and its lock check, its flow through global placement,
# the floorplan check and the early constraint checks on the placed design
ci-fast:
	signoff validate $(FAST_CONFIG)
	signoff run $(FAST_CONFIG) --only lock --out build/signoff_fast_lock
	$(MAKE) fast-place
	$(FAST_MAKE) check-floorplan
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/place.def --out build/signoff_fast_early

# proofs of branches that no bench run reaches, each also run on a copy of
# the RTL with its guard weakened, where it must fail
proofs:
	PROOF_CPUS=$(FLOW_CPUS) formal/run_proofs.sh

# Release 1.4: the layouts of releases 1.0 to 1.3 built again and held to their releases' sha256,
# revision 2's netlist proved against the synthesis of the patched RTL and run in the patched bench,
# the whole sign-off runs of both products, dmt-metal and dmt-fast, with the own checks on each
# layout and on revision 2's RTL (SIGNOFF_FLAGS=--record keeps their figures).
RTL_CHECKS = gated-reset levels four-state proofs
signoff:
	$(MAKE) eco-metal metal-synth fast
	status=0; \
	$(MAKE) check-releases || status=1; \
	$(MAKE) equivalence-metal || status=1; \
	$(MAKE) metal-gatesim || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-metal-layout || status=1; \
	$(MAKE) metal-rtl-checks || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-fast-layout || status=1; \
	exit $$status

# all five configurations signed off, each with the own checks on its layout
signoff-all:
	$(MAKE) eco-metal metal-synth fast
	status=0; \
	$(MAKE) check-releases || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-layout || status=1; \
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-power || status=1; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-spare-layout || status=1; \
	for check in $(RTL_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) equivalence-metal || status=1; \
	$(MAKE) metal-gatesim || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-metal-layout || status=1; \
	$(MAKE) metal-rtl-checks || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-fast-layout || status=1; \
	exit $$status

# The 1.12 GHz speed grade: revision 2's patched copy built from synthesis at 892 ps with the
# released scripts, in a build folder of its own, with the settings that differ in flow/fast.mk.
FAST_BUILD  ?= build/dmt_fast
FAST_CONFIG ?= signoff/dmt_fast.toml
FAST_SDC     = constraints/fast_func.sdc
FAST_MAKE    = $(MAKE) --no-print-directory DMT_BUILD=$(FAST_BUILD) DMT_RTL="$(METAL_RTL)" \
  DMT_SDC=$(FAST_SDC) DMT_SETTINGS="flow/fast.mk flow/config.mk flow/spare.mk" \
  DMT_PLACE_HOOKS="flow/place_spares.tcl flow/spare_clusters.tcl flow/setup_band.tcl flow/units.tcl"
.PHONY: fast fast-place
fast: metal-source eco-metal
	$(FAST_MAKE) final
	@echo "$(RELEASE_1_3_DEF_SHA256)  $(METAL_BUILD)/final.def" | sha256sum --check --status || \
	  { echo "fast: FAIL $(METAL_BUILD)/final.def is not release 1.3's routed layout"; exit 1; }
	cp $(METAL_BUILD)/final.def $(FAST_BUILD)/start.def

fast-place: metal-source
	$(FAST_MAKE) place

# the own checks on revision 2's RTL and on its reference netlist
METAL_CHECKS = build/checks_metal
METAL_SWAP = $(foreach file,$(sort $(wildcard rtl/*.v)) tests/tb_pkg.sv tests/tb_prim_setup.sv tests/tb_ring_agent.sv tests/dmt_tb.sv,$(file)=$(METAL_SRC)/$(file))
metal-rtl-checks: metal-source metal-synth
	status=0; \
	$(MAKE) gated-reset GATED_RESET_NETLIST=$(METAL_SYNTH)/synth.v || status=1; \
	BENCH_SIM_BUILD=$(METAL_CHECKS)/levels BENCH_SIM_SWAP="$(METAL_SWAP)" tools/run_bench_sim.sh levels || status=1; \
	$(MAKE) four-state CHECK_RTL="$(METAL_RTL)" CHECKS_BUILD=$(METAL_CHECKS) || status=1; \
	PROOF_RTL=$(METAL_SRC)/rtl PROOF_BUILD=$(METAL_CHECKS)/formal PROOF_CPUS=$(FLOW_CPUS) formal/run_proofs.sh || status=1; \
	exit $$status

# the own checks on revision 2's layout, and the spares that it used
check-metal-layout:
	status=0; \
	$(MAKE) check-layout LAYOUT_BUILD=$(METAL_BUILD) LAYOUT_CHECKS=build/checks_metal_layout \
	  LAYOUT_SIGNOFF=build/signoff/dmt-metal || status=1; \
	$(MAKE) check-metal-spares || status=1; \
	exit $$status

# the own checks on the speed grade's layout and its synthesis: floorplan and scan, fanout, scan
# shift, SLVT share, insertion and skew, spares against its reach, and the reset reach
FAST_CHECKS = build/checks_fast
check-fast-layout:
	status=0; \
	$(MAKE) check-layout LAYOUT_BUILD=$(FAST_BUILD) LAYOUT_CHECKS=$(FAST_CHECKS) LAYOUT_SIGNOFF=build/signoff/dmt-fast \
	  ROUTED_NETLIST=$(FAST_BUILD)/synth.v CLOCK_SDC=$(FAST_SDC) || status=1; \
	$(MAKE) check-spares SPARE_LAYOUT_DEF=$(FAST_BUILD)/final.def SPARE_SETTINGS="flow/spare.mk flow/fast.mk" \
	  SPARE_BAD=$(FAST_CHECKS)/spares_bad || status=1; \
	$(MAKE) gated-reset GATED_RESET_NETLIST=$(FAST_BUILD)/synth.v || status=1; \
	exit $$status

# the routed layouts of releases 1.0 to 1.3, byte for byte
check-releases:
	echo "$(RELEASE_1_0_DEF_SHA256)  $(DMT_BUILD)/final.def" | sha256sum --check
	echo "$(RELEASE_1_1_DEF_SHA256)  $(POWER_BUILD)/final.def" | sha256sum --check
	echo "$(RELEASE_1_2_DEF_SHA256)  $(SPARE_BUILD)/final.def" | sha256sum --check
	echo "$(RELEASE_1_3_DEF_SHA256)  $(METAL_BUILD)/final.def" | sha256sum --check

# the own checks that read a layout, on the one in LAYOUT_BUILD with the sign-off run in LAYOUT_SIGNOFF
LAYOUT_CHECKS  ?= build/checks
LAYOUT_SIGNOFF ?= build/signoff/dmt
check-layout:
	status=0; \
	for check in check-routed fanout-routed scan-shift slvt clock-check; do \
	  $(MAKE) $$check LAYOUT_BUILD=$(LAYOUT_BUILD) CHECKS_BUILD=$(LAYOUT_CHECKS) \
	    SCAN_NETLIST=$(LAYOUT_BUILD)/final.v SLVT_DESIGN=$(LAYOUT_BUILD)/final.def \
	    CLOCK_DESIGN=$(LAYOUT_SIGNOFF)/layout/final.v CLOCK_SPEF=$(LAYOUT_SIGNOFF)/parasitics/SS.spef || status=1; \
	done; \
	exit $$status

check-power:
	$(MAKE) check-layout LAYOUT_BUILD=$(POWER_BUILD) LAYOUT_CHECKS=build/checks_power LAYOUT_SIGNOFF=build/signoff/dmt-power

check-spare-layout:
	status=0; \
	$(MAKE) check-layout LAYOUT_BUILD=$(SPARE_BUILD) LAYOUT_CHECKS=build/checks_spare \
	  LAYOUT_SIGNOFF=build/signoff/dmt-spare || status=1; \
	$(MAKE) check-spares SPARE_LAYOUT_DEF=$(SPARE_BUILD)/final.def || status=1; \
	exit $$status

# the spare cells of the spare-cell ECO, after the check has rejected a layout with five faults
SPARE_LAYOUT_DEF ?= $(SPARE_BUILD)/final.def
SPARE_BAD ?= build/checks_spare/bad
SPARE_SETTINGS ?= flow/spare.mk
check-spares:
	@test -f $(SPARE_LAYOUT_DEF) || { echo "spares: FAIL no spare layout $(SPARE_LAYOUT_DEF)"; exit 1; }
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@SPARE_GOOD_DEF=$(SPARE_LAYOUT_DEF) SPARE_BAD_DEF=$(SPARE_BAD)/spare_bad.def SPARE_SETTINGS="$(SPARE_SETTINGS)" \
	  openroad -exit -no_init -no_splash tests/cases/spare_bad_layout.tcl > $(SPARE_BAD)/plant.log 2>&1 || \
	  { cat $(SPARE_BAD)/plant.log; echo "check-spares: FAILED, the bad layout was not written"; exit 1; }
	@grep "^spare-bad:" $(SPARE_BAD)/plant.log
	@SPARE_DEF=$(SPARE_BAD)/spare_bad.def SPARE_SETTINGS="$(SPARE_SETTINGS)" openroad -exit -no_init -no_splash scripts/check_spares.tcl \
	  > $(SPARE_BAD)/check.log 2>&1 && \
	  { cat $(SPARE_BAD)/check.log; echo "check-spares: FAILED, the check passed the bad layout"; exit 1; }; \
	  for finding in "spare_c[0-9]*_[a-z0-9]*_[0-9]* input [A-Z0-9]* has no net" \
	    "spare_c[0-9]*_[a-z0-9]*_[0-9]* output [A-Z0-9]* drives net" "spare_c[0-9]*_reg_[0-9]* CLK is on the clock tree" \
	    "spare_c[0-9]*_reg_[0-9]* SI is on a scan chain" "reach of xor2 is .* above the bound" "[0-9][0-9]* findings$$"; do \
	    grep -q "^spares: FAIL $$finding" $(SPARE_BAD)/check.log || \
	      { cat $(SPARE_BAD)/check.log; echo "check-spares: FAILED, the bad layout was not rejected for '$$finding'"; exit 1; }; \
	  done; \
	  echo "check-spares: the bad layout in $(SPARE_BAD) was rejected for all five faults, as it must be"
	SPARE_DEF=$(SPARE_LAYOUT_DEF) SPARE_SETTINGS="$(SPARE_SETTINGS)" openroad -exit -no_init -no_splash scripts/check_spares.tcl

# the spare cells after revision 2's change in metal, after the check has rejected a patched
# layout with an unlisted spare wired in and a used spare taken off its net
METAL_SPARE_DEF ?= $(METAL_BUILD)/final.def
METAL_SPARE_LIST ?= $(METAL_BUILD)/patch_list.tsv
METAL_SPARE_BAD = build/checks_metal_spares/bad
check-metal-spares:
	@test -f $(METAL_SPARE_DEF) || { echo "spares: FAIL no patched layout $(METAL_SPARE_DEF)"; exit 1; }
	@test -f $(METAL_SPARE_LIST) || { echo "spares: FAIL no patch list $(METAL_SPARE_LIST)"; exit 1; }
	@rm -rf $(METAL_SPARE_BAD) && mkdir -p $(METAL_SPARE_BAD)
	@SPARE_GOOD_DEF=$(METAL_SPARE_DEF) SPARE_PATCH_LIST=$(METAL_SPARE_LIST) SPARE_BAD_DEF=$(METAL_SPARE_BAD)/metal_spare_bad.def \
	  openroad -exit -no_init -no_splash tests/cases/metal_spare_bad_layout.tcl > $(METAL_SPARE_BAD)/plant.log 2>&1 || \
	  { cat $(METAL_SPARE_BAD)/plant.log; echo "check-metal-spares: FAILED, the bad layout was not written"; exit 1; }
	@grep "^metal-spare-bad:" $(METAL_SPARE_BAD)/plant.log
	@SPARE_DEF=$(METAL_SPARE_BAD)/metal_spare_bad.def SPARE_PATCH_LIST=$(METAL_SPARE_LIST) \
	  openroad -exit -no_init -no_splash scripts/check_spares.tcl > $(METAL_SPARE_BAD)/check.log 2>&1 && \
	  { cat $(METAL_SPARE_BAD)/check.log; echo "check-metal-spares: FAILED, the check passed the bad layout"; exit 1; }; \
	  for finding in "spare_c[0-9]*_[a-z0-9]*_[0-9]* output [A-Z0-9]* drives net metal_bad_wire .*, and the patch list does not use it" \
	    "spare_c[0-9]*_[a-z0-9]*_[0-9]* input [A-Z0-9]* is on net metal_bad_wire, which no tie cell drives, and the patch list does not use it" \
	    "spare_c[0-9]*_[a-z0-9]*_[0-9]* is used by the patch list but its output [A-Z0-9]* has no net" "[0-9][0-9]* findings$$"; do \
	    grep -q "^spares: FAIL $$finding" $(METAL_SPARE_BAD)/check.log || \
	      { cat $(METAL_SPARE_BAD)/check.log; echo "check-metal-spares: FAILED, the bad layout was not rejected for '$$finding'"; exit 1; }; \
	  done; \
	  echo "check-metal-spares: the bad layout in $(METAL_SPARE_BAD) was rejected for both faults, as it must be"
	SPARE_DEF=$(METAL_SPARE_DEF) SPARE_PATCH_LIST=$(METAL_SPARE_LIST) openroad -exit -no_init -no_splash scripts/check_spares.tcl

# the floorplan and scan check again, on the routed design
LAYOUT_BUILD   ?= build/dmt
ROUTED_NETLIST ?= build/dmt/synth.v
check-routed:
	CHECK_DEF=$(LAYOUT_BUILD)/final.def CHECK_NETLIST=$(ROUTED_NETLIST) \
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
GATED_RESET_NETLIST ?= build/dmt/synth.v
gated-reset:
	@mkdir -p build/checks
	@python3 scripts/check_gated_reset.py $(GATED_RESET_BAD) --top bad_gate > build/checks/gated_reset_bad.log 2>&1; \
	  if grep -q "^gated-reset: FAIL 1 registers take a reset behind a gate" build/checks/gated_reset_bad.log; then \
	    echo "gated-reset: $(GATED_RESET_BAD) rejected as it must be"; \
	  else \
	    cat build/checks/gated_reset_bad.log; echo "gated-reset: FAILED, $(GATED_RESET_BAD) was not rejected"; exit 1; \
	  fi
	python3 scripts/check_gated_reset.py $(GATED_RESET_NETLIST) --models tests/models/fakeram7_128x64.v tests/models/fakeram_256x128.v

# sign-off slack by mode and corner on revision 2's layout, which the views are held to;
# after a whole run, VIEWS_SLACK=build/signoff/dmt-metal takes its report instead
VIEWS_SLACK  ?= build/signoff_slack
VIEWS_CONFIG ?= $(METAL_CONFIG)
VIEWS_LAYOUT ?= $(METAL_BUILD)
$(VIEWS_SLACK)/report.json: $(VIEWS_LAYOUT)/final.def
	signoff run $(VIEWS_CONFIG) --only slack -j $(SIGNOFF_CORES) --out $(VIEWS_SLACK)

# the hand-off views read back, after the check has rejected an abstract with four faults
PYTHON_EXE ?= python3
VIEWS_DIR ?= build/views
VIEWS_BAD ?= $(VIEWS_DIR)_bad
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
	  --layout $(VIEWS_LAYOUT)/final.def

include tools/flow.mk
include tools/checks.mk
include flow/metal.mk
-include tests/revision.mk
-include tools/metal_checks.mk
