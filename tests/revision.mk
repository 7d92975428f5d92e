# Revision 2 bench checks

REVISION_OLD     ?= build/metal_old
REVISION_BENCH   ?= build/bench_rev2
REVISION_RUNS    ?=
REVISION_OLD_RUN ?= ring_reset
REVISION_CPUS    ?= 8-14
REVISION_DESIGN_FILES = python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'

.PHONY: check-revision
check-revision: metal-source
	@echo "check-revision: revision 1 RTL with the revision 2 bench in $(REVISION_OLD)"
	@rm -rf $(REVISION_OLD)/rtl $(REVISION_OLD)/tests $(REVISION_OLD)/bench
	@mkdir -p $(REVISION_OLD)
	@cp -r rtl tests $(REVISION_OLD)/
	@patch -d $(REVISION_OLD) -p1 --forward --no-backup-if-mismatch --quiet < eco/bench.patch
	@sed 's|build/metal_src/||' eco/design.json > $(REVISION_OLD)/design.json

# Run the old RTL, which must fail on the ID and CAPS reads and on nothing else
	@echo "check-revision: run $(REVISION_OLD_RUN) on revision 1, expecting ID and CAPS mismatches only"
	@cd $(REVISION_OLD) && taskset -c $(REVISION_CPUS) env BENCH_BUILD=$(CURDIR)/$(REVISION_OLD)/bench \
	    tests/run_bench.sh $(REVISION_OLD_RUN) > $(CURDIR)/$(REVISION_OLD)/bench.log 2>&1; \
	  status=$$?; \
	  cd $(CURDIR); \
	  log="$(REVISION_OLD)/bench/test=$(REVISION_OLD_RUN).log"; \
	  tail -3 $(REVISION_OLD)/bench.log; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-revision: FAILED, the revision 2 bench passes on revision 1"; exit 1; \
	  fi; \
	  if [ ! -f "$$log" ]; then \
	    echo "check-revision: FAILED, no run log $$log, see $(REVISION_OLD)/bench.log"; exit 1; \
	  fi; \
	  failures=$$(grep -c '^BENCH FAIL cycle' "$$log"); \
	  counted=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) checks failed$$/\1/p' "$$log"); \
	  other=$$(grep '^BENCH FAIL cycle\|%Error\|Assertion failed' "$$log" \
	    | grep -v '^BENCH FAIL cycle [0-9]*: ring read of \(ID (address 00)\|CAPS (address 03)\) returned'); \
	  if [ -n "$$other" ]; then \
	    echo "$$other" | head -10; \
	    echo "check-revision: FAILED, revision 1 fails for a reason other than ID or CAPS, see $$log"; exit 1; \
	  fi; \
	  if [ -z "$$counted" ] || [ "$$counted" != "$$failures" ]; then \
	    echo "check-revision: FAILED, $$failures failures printed and '$$counted' counted, see $$log"; exit 1; \
	  fi; \
	  grep '^BENCH FAIL cycle' "$$log"; \
	  if ! grep -q '^BENCH FAIL cycle [0-9]*: ring read of ID (address 00) returned 444d5401, expected 444d5402$$' "$$log"; then \
	    echo "check-revision: FAILED, no ID mismatch on revision 1, see $$log"; exit 1; \
	  fi; \
	  echo "check-revision: revision 1 fails on ID and CAPS alone ($$failures checks), as it must"

# Run the patched RTL and bench
	@echo "check-revision: $(or $(REVISION_RUNS),every run of the design description) on revision 2 in $(REVISION_BENCH)"
	@cd $(METAL_SRC) && taskset -c $(REVISION_CPUS) env BENCH_BUILD=$(CURDIR)/$(REVISION_BENCH) \
	    tests/run_bench.sh $(REVISION_RUNS) || { echo "check-revision: FAILED, the bench fails on revision 2"; exit 1; }

# Elaborate revision 2 with one lane, then with two, which must stop
	@echo "check-revision: elaborating revision 2 with LANES = 1"
	@mkdir -p $(REVISION_BENCH)/lanes
	@cd $(METAL_SRC) && files=$$($(REVISION_DESIGN_FILES)) && \
	  taskset -c $(REVISION_CPUS) verilator --lint-only -Wno-lint -Wno-style --top-module dmt -GLANES=1 \
	    -Mdir $(CURDIR)/$(REVISION_BENCH)/lanes tests/models/*.v $$files > $(CURDIR)/$(REVISION_BENCH)/lanes/one.log 2>&1 \
	  || { cat $(CURDIR)/$(REVISION_BENCH)/lanes/one.log; echo "check-revision: FAILED, LANES = 1 does not elaborate"; exit 1; }
	@echo "check-revision: elaborating revision 2 with LANES = 2"
	@cd $(METAL_SRC) && files=$$($(REVISION_DESIGN_FILES)) && \
	  if taskset -c $(REVISION_CPUS) verilator --lint-only -Wno-lint -Wno-style --top-module dmt -GLANES=2 \
	      -Mdir $(CURDIR)/$(REVISION_BENCH)/lanes tests/models/*.v $$files > $(CURDIR)/$(REVISION_BENCH)/lanes/two.log 2>&1; then \
	    echo "check-revision: FAILED, LANES = 2 elaborates"; exit 1; \
	  fi; \
	  grep 'LANES is 2' $(CURDIR)/$(REVISION_BENCH)/lanes/two.log \
	  || { cat $(CURDIR)/$(REVISION_BENCH)/lanes/two.log; echo "check-revision: FAILED, LANES = 2 stops without its message"; exit 1; }
	@echo "check-revision: passed"
