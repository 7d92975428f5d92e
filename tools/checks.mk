# Project checks beyond the sign-off command

CHECKS_BUILD  ?= build/checks
POPPY         ?= poppy
CHECKS_LAYPNR ?= /usr/local/bin/laypnr
CHECK_THREADS ?= 4

CHECK_RTL    ?= $(sort $(wildcard rtl/*.v))
CHECK_MODELS ?= $(sort $(wildcard tests/models/*.v))
SRAM_MODELS  ?= tests/models/fakeram7_128x64.v tests/models/fakeram_256x128.v

# Run a command with its output on the terminal and in a log, then hold its exit
# status and the start of the log's last line to the check's verdict. Liberty
# warnings about timing groups on output pins are left out of the log.
# $(1) check, $(2) log, $(3) command, $(4) start of the passing last line
define run_check
@{ $(3); echo $$? > $(2).status; } 2>&1 | grep -v "STA-1212" | tee $(2)
@status=$$(cat $(2).status); last=$$(grep -v '^\s*$$' $(2) | tail -1); \
  case "$$status:$$last" in \
    "0:$(4)"*) echo "$(1): passed" ;; \
    *) echo "$(1): FAILED (exit $$status, last line '$$last'), see $(2)"; exit 1 ;; \
  esac
endef

.PHONY: four-state scan-shift slvt clock-check levels random-start

# four-state simulation of the RTL from reset, with a few base triangles
FOUR_STATE_SET       ?= mixed
FOUR_STATE_TRIANGLES ?= 3
four-state:
	@mkdir -p $(CHECKS_BUILD)/four_state
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) tests/four_state_tb.sv > $(CHECKS_BUILD)/four_state/files.f
	@echo "four-state: $(words $(CHECK_RTL)) RTL files, $(FOUR_STATE_TRIANGLES) base triangles of $(FOUR_STATE_SET)"
	$(call run_check,four-state,$(CHECKS_BUILD)/four_state/sim.log,\
	  timeout 1200 $(POPPY) sim -f $(CHECKS_BUILD)/four_state/files.f --top four_state_tb \
	  --timescale 1ns/1ps --threads $(CHECK_THREADS) --cache $(CHECKS_BUILD)/four_state/cache \
	  +set=$(FOUR_STATE_SET) +triangles=$(FOUR_STATE_TRIANGLES) < /dev/null,FOUR-STATE PASS)

# the levels set on the RTL in the four-state simulator: one base triangle for every triple of edge
# levels, checked bit for bit against the model; too long for the sign-off bench's time budget
levels:
	tools/run_bench_sim.sh levels

# the mixed set with the design in two states from random start values, one
# seed a run, so that no assertion or check judges a cycle before the reset
RANDOM_START_SET   ?= mixed
RANDOM_START_SEEDS ?= 1 2 3
random-start:
	@for seed in $(RANDOM_START_SEEDS); do \
	  echo "random-start: $(RANDOM_START_SET) from start state $$seed"; \
	  BENCH_SIM_BUILD=$(CHECKS_BUILD)/random_start/$$seed \
	  BENCH_SIM_OPTIONS="--two-state=random:$$seed --two-state-module dmt" \
	  tools/run_bench_sim.sh $(RANDOM_START_SET) || { echo "random-start: FAILED"; exit 1; }; \
	done; \
	echo "random-start: passed"

# scan shift through every chain of the stitched netlist, cells modelled from Liberty
SCAN_NETLIST ?= $(firstword $(wildcard build/dmt/final.v build/dmt/place.v))
scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: FAILED, no stitched netlist (build/dmt/final.v or place.v)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(SRAM_MODELS) --out $(CHECKS_BUILD)/scan
	@printf '%s\n' $(SCAN_NETLIST) $(CHECKS_BUILD)/scan/cells.v $(SRAM_MODELS) tests/scan_shift_tb.sv \
	  > $(CHECKS_BUILD)/scan/files.f
	$(call run_check,scan-shift,$(CHECKS_BUILD)/scan/sim.log,\
	  timeout 1200 $(POPPY) sim -f $(CHECKS_BUILD)/scan/files.f -f $(CHECKS_BUILD)/scan/chains.f \
	  --top scan_shift_tb --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	  --cache $(CHECKS_BUILD)/scan/cache < /dev/null,SCAN PASS)

# SLVT share of the final layout, or of the placed one before routing
SLVT_DESIGN ?= $(firstword $(wildcard build/dmt/final.def build/dmt/place.def))
slvt:
	@test -n "$(SLVT_DESIGN)" || { echo "slvt: FAILED, no layout (build/dmt/final.def or place.def)"; exit 1; }
	python3 scripts/check_slvt.py $(SLVT_DESIGN)

# insertion delay and skew at SS on the routed design, with the sign-off extraction where it exists
SIGNOFF_SPEF  := $(firstword $(wildcard build/signoff/dmt/parasitics/SS*.spef build/signoff/dmt/parasitics/WC*.spef))
CLOCK_DESIGN  ?= $(if $(SIGNOFF_SPEF),build/signoff/dmt/layout/final.v,build/dmt/final.v)
CLOCK_SPEF    ?= $(if $(SIGNOFF_SPEF),$(SIGNOFF_SPEF),$(firstword $(wildcard build/dmt/final.spef build/dmt/flow/results/asap7/dmt/base/6_final.spef)))
CLOCK_SDC     ?= constraints/func.sdc
CLOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7
clock-check:
	@test -n "$(CLOCK_SPEF)" || { echo "clock-check: FAILED, no extracted parasitics of the routed design"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/clock
	$(call run_check,clock-check,$(CHECKS_BUILD)/clock/clock.log,\
	  CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_MACRO_LEFS="$(CLOCK_PLATFORM)/lef/fakeram7_128x64.lef $(CLOCK_PLATFORM)/lef/fakeram_256x128.lef" \
	  CLOCK_MACRO_LIBS="$(CLOCK_PLATFORM)/lib/NLDM/fakeram7_128x64.lib $(CLOCK_PLATFORM)/lib/NLDM/fakeram_256x128.lib" \
	  timeout 1200 $(CHECKS_LAYPNR) -no_splash -exit scripts/check_clock.tcl,clock: PASS)
