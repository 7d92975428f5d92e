# Own checks of the metal-only revision

METAL_CHECK_CPUS    ?= $(FLOW_CPUS)
METAL_CHECK_THREADS ?= $(FLOW_THREADS)
METAL_NETLIST       ?= build/dmt_metal/final.v
METAL_BAD_NETLIST   ?= build/dmt_spare/final.v

.PHONY: equivalence-metal metal-gatesim

# Equivalence of the patched layout's netlist with revision 2's RTL, set up as the placed
# netlist's check is. The hints must be the stages of a synthesis of the reference's own RTL, so
# they are the reference synthesis's, not those of release 1.0, from which the layout descends.
# With release 1.0's stages the patched netlist ended without an answer after 14 minutes.
METAL_EQ_BUILD ?= build/eq_metal
METAL_EQ_RTL   ?= $(METAL_RTL)
METAL_EQ_HINTS ?= $(METAL_SYNTH)/synth/stages
METAL_EQ        = $(shell realpath -m $(METAL_EQ_BUILD))

# copy of a netlist without its scan outputs: $(1) netlist, $(2) copy
define metal_eq_copy
sed -e '1,/);/{/^ *scan_out,$$/d}' \
  -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' $(1) > $(2); \
if sed -n '1,/);/p' $(2) | grep -q scan_out || grep -q '^ *output .*scan_out' $(2); then \
  echo "equivalence-metal: FAIL the scan outputs of $(1) could not be taken off"; exit 1; \
fi
endef

# eqcheck's run in the check's folder: $(1) job, $(2) output folder
define metal_eq_run
cd $(METAL_EQ) && start=$$(date +%s); \
  taskset -c $(METAL_CHECK_CPUS) $(EQCHECK) --config $(1) > $(2)/run.log 2>&1; \
  echo $$? > $(2)/exit; \
  echo "equivalence-metal: $(1) ended with exit $$(cat $(2)/exit) after $$(( $$(date +%s) - start )) s"; \
  grep -E "Found difference for|Verdict:" $(2)/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
endef

equivalence-metal: metal-synth
	@for netlist in $(METAL_NETLIST) $(METAL_BAD_NETLIST); do \
	  test -f $$netlist || { echo "equivalence-metal: FAIL no netlist $$netlist"; exit 1; }; \
	done
	@test -n "$(strip $(METAL_EQ_RTL))" || { echo "equivalence-metal: FAIL no RTL for the reference"; exit 1; }
	@test -d $(METAL_EQ_HINTS) || { echo "equivalence-metal: FAIL no synthesis stages in $(METAL_EQ_HINTS)"; exit 1; }
	@rm -rf $(METAL_EQ) && mkdir -p $(METAL_EQ)/in $(METAL_EQ)/out $(METAL_EQ)/bad

# Write the reference and the copies
	@echo "equivalence-metal: reference of $(words $(METAL_EQ_RTL)) RTL files, from $(firstword $(METAL_EQ_RTL))"
	@taskset -c $(METAL_CHECK_CPUS) $(GATESYN) ref --top dmt $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(METAL_EQ)/in/ref.findings -o $(METAL_EQ)/in/ref.v $(abspath $(METAL_EQ_RTL)) \
	  > $(METAL_EQ)/out/ref.log 2>&1 || \
	  { tail -5 $(METAL_EQ)/out/ref.log; echo "equivalence-metal: FAIL the reference was not written"; exit 1; }
	@echo "equivalence-metal: $(METAL_NETLIST) and $(METAL_BAD_NETLIST) copied without scan outputs"
	@$(call metal_eq_copy,$(METAL_NETLIST),$(METAL_EQ)/in/netlist.v)
	@$(call metal_eq_copy,$(METAL_BAD_NETLIST),$(METAL_EQ)/in/bad.v)
	@cp -r $(METAL_EQ_HINTS) $(METAL_EQ)/in/stages
	@$(call eq_job,bad.v,bad,$(METAL_CHECK_THREADS)) > $(METAL_EQ)/bad.yaml
	@$(call eq_job,netlist.v,out,$(METAL_CHECK_THREADS)) > $(METAL_EQ)/job.yaml

# The netlist of the other revision must differ from the reference, at the ring's output flit
	@echo "equivalence-metal: bad input $(METAL_BAD_NETLIST), which must differ at ring_out_data"
	@$(call metal_eq_run,bad.yaml,bad)
	@grep -q "Verdict: NOT-EQUIVALENT" $(METAL_EQ)/bad/run.log && \
	  grep -q "Found difference for PO: ring_out_data" $(METAL_EQ)/bad/run.log || \
	  { echo "equivalence-metal: FAIL the bad input was not found to differ at ring_out_data, see $(METAL_EQ)/bad/run.log"; \
	    exit 1; }
	@echo "equivalence-metal: the bad input was rejected, as it must be"

# The netlist itself
	@echo "equivalence-metal: $(METAL_NETLIST) against the reference"
	@$(call metal_eq_run,job.yaml,out)
	@if [ "$$(cat $(METAL_EQ)/out/exit)" = 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" $(METAL_EQ)/out/run.log; then \
	  echo "equivalence-metal: PASS $(METAL_NETLIST) is equivalent to the reference, with scan_en held at 0"; \
	else \
	  echo "equivalence-metal: FAIL $(METAL_NETLIST) is not proved equivalent, see $(METAL_EQ)/out/run.log"; exit 1; \
	fi

# The patched bench on the patched layout's netlist, cells modelled from Liberty and the SRAMs
# from their bench models. Every run of the bench is made, since all of them together take
# under a minute. The netlist of the other revision must first fail a ring run on ID and CAPS
# alone. The simulator exits 0 on a failed bench check, so the bench's own lines decide.
METAL_GATESIM_BUILD   ?= build/gatesim_metal
METAL_GATESIM_DESIGN  ?= eco/design.json
METAL_GATESIM_RUNS    ?=
METAL_GATESIM_NEEDED  ?= ring_reset ring_traffic core_reset
METAL_GATESIM_BAD_RUN ?= ring_traffic
METAL_GATESIM_TIMEOUT ?= 1800

# one run: $(1) set-up folder, $(2) plusargs, $(3) log
define metal_gatesim_run
timeout $(METAL_GATESIM_TIMEOUT) taskset -c $(METAL_CHECK_CPUS) $(POPPY) sim -f $(1)/files.f \
  --threads $(METAL_CHECK_THREADS) --cache $(1)/cache $(2) > $(3) 2>&1 < /dev/null
endef

metal-gatesim: metal-source
	@for netlist in $(METAL_NETLIST) $(METAL_BAD_NETLIST); do \
	  test -f $$netlist || { echo "metal-gatesim: FAIL no netlist $$netlist"; exit 1; }; \
	done
	@rm -rf $(METAL_GATESIM_BUILD) && mkdir -p $(METAL_GATESIM_BUILD)/netlist $(METAL_GATESIM_BUILD)/bad

# Model the cells and choose the runs
	@taskset -c $(METAL_CHECK_CPUS) python3 scripts/netlist_sim.py $(METAL_NETLIST) --design $(METAL_GATESIM_DESIGN) \
	  --released design.json --runs $(METAL_GATESIM_RUNS) --require $(METAL_GATESIM_NEEDED) \
	  --out $(METAL_GATESIM_BUILD)/netlist || { echo "metal-gatesim: FAIL no set-up for $(METAL_NETLIST)"; exit 1; }
	@taskset -c $(METAL_CHECK_CPUS) python3 scripts/netlist_sim.py $(METAL_BAD_NETLIST) --design $(METAL_GATESIM_DESIGN) \
	  --runs $(METAL_GATESIM_BAD_RUN) --out $(METAL_GATESIM_BUILD)/bad > $(METAL_GATESIM_BUILD)/bad/setup.log 2>&1 || \
	  { cat $(METAL_GATESIM_BUILD)/bad/setup.log; echo "metal-gatesim: FAIL no set-up for $(METAL_BAD_NETLIST)"; exit 1; }

# Reject the other revision on ID and CAPS alone
	@echo "metal-gatesim: bad input $(METAL_BAD_NETLIST), run $(METAL_GATESIM_BAD_RUN), which must fail on ID and CAPS"
	@log=$(METAL_GATESIM_BUILD)/bad/run.log; start=$$(date +%s); \
	  $(call metal_gatesim_run,$(METAL_GATESIM_BUILD)/bad,+test=$(METAL_GATESIM_BAD_RUN),$$log); \
	  status=$$?; \
	  echo "metal-gatesim: bad input ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  counted=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) checks failed$$/\1/p' $$log); \
	  other=$$(grep '^BENCH FAIL\|rror\|ssertion' $$log | grep -v '^BENCH FAIL: [0-9]* checks failed$$' | \
	    grep -v '^BENCH FAIL further failures are counted but not printed$$' | \
	    grep -v '^BENCH FAIL cycle [0-9]*: ring read of .*address 0[03].* returned'); \
	  grep '^BENCH FAIL' $$log | head -6; \
	  if [ -n "$$other" ] || [ -z "$$counted" ] || \
	     ! grep -q '^BENCH FAIL cycle [0-9]*: ring read of .*address 00.* returned' $$log; then \
	    echo "$$other" | head -5; \
	    echo "metal-gatesim: FAIL the bad input was not rejected on ID and CAPS alone, see $$log"; exit 1; \
	  fi; \
	  echo "metal-gatesim: the bad input was rejected, $$counted checks failed, every printed one a read of ID or CAPS"

# Run the bench on the netlist
	@passed=0; failed=0; \
	while IFS= read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
	  log="$(METAL_GATESIM_BUILD)/netlist/$$name.log"; \
	  start=$$(date +%s); \
	  $(call metal_gatesim_run,$(METAL_GATESIM_BUILD)/netlist,$$entry,"$$log"); \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^- ' "$$log" | grep -v '^\s*$$' | tail -1); \
	  grep '^FIGURE' "$$log"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	    passed=$$(( passed + 1 )); \
	    echo "metal-gatesim: $$entry passed in $$seconds s"; \
	  else \
	    failed=$$(( failed + 1 )); \
	    grep 'BENCH FAIL\|rror' "$$log" | head -5; \
	    echo "metal-gatesim: $$entry FAILED (exit $$status, last line '$$last') in $$seconds s, see $$log"; \
	  fi; \
	done < $(METAL_GATESIM_BUILD)/netlist/runs.txt; \
	echo "metal-gatesim: $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ] || [ $$passed -eq 0 ]; then \
	  echo "metal-gatesim: FAIL the bench of $(METAL_GATESIM_DESIGN) on $(METAL_NETLIST)"; exit 1; \
	fi; \
	echo "metal-gatesim: PASS the bench of $(METAL_GATESIM_DESIGN) on $(METAL_NETLIST), $$passed runs"
