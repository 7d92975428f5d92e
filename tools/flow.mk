# Flow targets

DMT_BUILD    ?= build/dmt
DMT_RTL      ?= $(sort $(wildcard rtl/*.v))
DMT_SDC      ?= constraints/func.sdc
FLOW_CPUS    ?= 0-7
FLOW_THREADS ?= 8

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
SIGNOFF  ?= signoff

DMT_ABS   := $(abspath $(DMT_BUILD))
DMT_SETTINGS ?= flow/config.mk
DMT_FLOW  := $(abspath $(firstword $(DMT_SETTINGS)))
DMT_STAMP := $(DMT_BUILD)/stamps
DMT_REPORTS := $(DMT_ABS)/reports
DMT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DMT_TIMES := $(DMT_BUILD)/stage_times.txt

# the stock flow on the router, with the project's hooks
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DMT_FLOW) DMT_BUILD=$(DMT_ABS) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(abspath $(DMT_SDC)) SYNTH_NETLIST_FILES=$(DMT_ABS)/synth.v \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*' \
  DMT_REPORTS=$(DMT_REPORTS) DMT_REPAIR_OPTIONS=$(abspath tools/repair_options.tcl)
ORFS_RESULTS = $(DMT_ABS)/flow/results/asap7/dmt/base
comma := ,
empty :=
space := $(empty) $(empty)

# Each stage reruns when the hash of its inputs' contents changes, not their dates: the hash
# file is written only when it differs, so make sees a new date only then.
define stage_hash
@mkdir -p $(DMT_STAMP) $(DMT_REPORTS)
@new=$$( { echo $(1); cat $(1); } | sha256sum | cut -c1-64 ); \
  if [ "$$new" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$new" > $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# time a stage into the run's table of stage times
timed = start=$$(date +%s); $(1); status=$$?; \
  echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(DMT_TIMES); exit $$status

.PHONY: synth floorplan place cts route eco final picture views equivalence early check-floorplan FORCE

# synthesis
SYNTH_INPUTS = $(DMT_RTL) $(DMT_SDC) tools/synth.tcl
synth: $(DMT_BUILD)/synth.v
$(DMT_STAMP)/synth.hash: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))
$(DMT_BUILD)/synth.v: $(DMT_STAMP)/synth.hash
	@rm -rf $(DMT_BUILD)/synth && mkdir -p $(DMT_BUILD)/synth
	@$(call timed,SYNTH_TOP=dmt SYNTH_OUT=$(DMT_ABS)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_SOURCES="$(abspath $(DMT_RTL))" SYNTH_SDC=$(abspath $(DMT_SDC)) \
	  taskset -c $(FLOW_CPUS) $(GATESYN) tools/synth.tcl > $(DMT_BUILD)/synth/synth.log 2>&1,synth)
	@grep -E "FLOW-040|ERROR" $(DMT_BUILD)/synth/synth.log || true
	cp $(DMT_BUILD)/synth/synth.v $@
	@UNIT_NETLIST=$@ UNIT_REPORT=$(DMT_REPORTS)/synth_units.rst \
	  $(OPENROAD) -exit -no_init -no_splash flow/unit_cells.tcl 2>&1 | grep "^units:"

# floorplan: core size, pins, scan flops, macros, taps and power grid
FLOORPLAN_INPUTS = $(DMT_BUILD)/synth.v $(DMT_SDC) $(DMT_SETTINGS) flow/core_size.tcl flow/post_floorplan.tcl \
  flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
floorplan: $(DMT_STAMP)/floorplan.done
$(DMT_STAMP)/floorplan.hash: FORCE $(DMT_BUILD)/synth.v
	$(call stage_hash,$(FLOORPLAN_INPUTS))
$(DMT_STAMP)/floorplan.done: $(DMT_STAMP)/floorplan.hash
	@rm -f $@
	@$(call timed,$(ORFS) do-yosys do-1_synth do-floorplan > $(DMT_BUILD)/floorplan.log 2>&1,floorplan)
	@grep -hE "^core size|^macro:|^pins:|^scan:|^pdn:" $(DMT_ABS)/flow/logs/asap7/dmt/base/2_*.log || true
	sha256sum $(ORFS_RESULTS)/2_floorplan.odb > $@

# placement: global placement, lane cloning, scan stitching, repair, detailed placement and placed timing
PLACE_INPUTS = $(DMT_STAMP)/floorplan.done $(DMT_SETTINGS) flow/post_global_place.tcl flow/lane_clone.tcl \
  flow/scan_stitch.tcl flow/repair_limits.tcl flow/post_place_repair.tcl flow/repair_scan_enable.tcl \
  flow/report_place.tcl scripts/report_fanout.tcl $(DMT_PLACE_HOOKS)
place: $(DMT_STAMP)/place.done
$(DMT_STAMP)/place.hash: FORCE $(DMT_STAMP)/floorplan.done
	$(call stage_hash,$(PLACE_INPUTS))
$(DMT_STAMP)/place.done: $(DMT_STAMP)/place.hash
	@rm -f $@
	@$(call timed,$(ORFS) do-place do-3_6_place_repair_timing > $(DMT_BUILD)/place.log 2>&1,place)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	@grep -hE "^clone:|^scan:" $(DMT_ABS)/flow/logs/asap7/dmt/base/3_3_place_gp.log || true
	@$(call timed,$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  DMT_PLACE_DEF=$(DMT_ABS)/place.def DMT_PLACE_V=$(DMT_ABS)/place.v > $(DMT_BUILD)/place_report.log 2>&1,placed timing)
	@grep -E "^place:" $(DMT_BUILD)/place_report.log
	@! grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(DMT_BUILD)/place_report.log || \
	  { echo "place: FAIL constraints that match nothing"; exit 1; }
	@FANOUT_STAGE="report before cloning" FANOUT_DEF=$(ORFS_RESULTS)/3_3_place_gp_unstitched.def \
	  FANOUT_REPORT=$(DMT_REPORTS)/fanout_global_place.rpt \
	  $(OPENROAD) -exit -no_init -no_splash scripts/report_fanout.tcl 2>&1 | grep "^fanout:"
	FANOUT_DEF=$(DMT_ABS)/place.def FANOUT_REPORT=$(DMT_REPORTS)/fanout_place.rpt \
	  $(OPENROAD) -exit -no_init -no_splash scripts/report_fanout.tcl
	sha256sum $(ORFS_RESULTS)/3_place.odb > $@

# equivalence of the placed netlist with the RTL, scan outputs removed and scan_en held low
DMT_EQ = $(shell realpath -m $(DMT_BUILD))/eq
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(DMT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(DMT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(DMT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(DMT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(DMT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(DMT_LIB)/fakeram7_128x64.lib $(DMT_LIB)/fakeram_256x128.lib
# eqcheck's job file, reference in/ref.v: $(1) netlist in in/, $(2) output folder, $(3) threads
define eq_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(1)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'dmt'"; \
  echo "verilog_design2_top: 'dmt'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
  echo "mode: settled"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'ring_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(3)"; \
  echo "report_json: '$(2)/report.json'"; \
  echo "log_file: '$(2)/eqcheck.log'"; }
endef

equivalence: $(DMT_STAMP)/place.done
	@rm -rf $(DMT_EQ) && mkdir -p $(DMT_EQ)/in $(DMT_EQ)/out
	$(GATESYN) ref --top dmt $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(DMT_EQ)/in/ref.findings -o $(DMT_EQ)/in/ref.v $(abspath $(DMT_RTL)) > $(DMT_EQ)/out/ref.log 2>&1
	cp $(DMT_BUILD)/place_noscan.v $(DMT_EQ)/in/place.v
	cp -r $(DMT_BUILD)/synth/stages $(DMT_EQ)/in/stages
	@$(call eq_job,place.v,out,$(FLOW_THREADS)) > $(DMT_EQ)/job.yaml
	@cd $(DMT_EQ) && $(call timed,taskset -c $(FLOW_CPUS) $(EQCHECK) --config job.yaml > out/run.log 2>&1,equivalence)
	@grep -i "verdict" $(DMT_EQ)/out/run.log

# the sign-off command's early checks on the placed design
early: $(DMT_STAMP)/place.done
	$(SIGNOFF) run signoff/dmt.toml --early $(DMT_BUILD)/place.def

# the floorplan and scan targets on the placed design
check-floorplan: $(DMT_STAMP)/place.done
	CHECK_DEF=$(DMT_BUILD)/place.def CHECK_NETLIST=$(DMT_BUILD)/synth.v \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# clock tree, with the SRAMs joined after it and repair against port budgets
CTS_INPUTS = $(DMT_STAMP)/place.done $(DMT_SETTINGS) flow/pre_cts.tcl flow/post_cts.tcl flow/repair_limits.tcl \
  flow/repair_scan_enable.tcl flow/clock_balance.tcl flow/hold_report.tcl constraints/shift.sdc tools/repair_options.tcl
cts: $(DMT_STAMP)/cts.done
$(DMT_STAMP)/cts.hash: FORCE $(DMT_STAMP)/place.done
	$(call stage_hash,$(CTS_INPUTS))
$(DMT_STAMP)/cts.done: $(DMT_STAMP)/cts.hash
	@rm -f $@
	@$(call timed,$(ORFS) do-cts > $(DMT_BUILD)/cts.log 2>&1,cts)
	@grep -hE "^cts:|^balance:|^hold:" $(DMT_ABS)/flow/logs/asap7/dmt/base/4_1_cts.log || true
	sha256sum $(ORFS_RESULTS)/4_cts.odb > $@

# global and detailed routing, fill
ROUTE_INPUTS = $(DMT_STAMP)/cts.done $(DMT_SETTINGS) flow/repair_limits.tcl tools/repair_options.tcl
route: $(DMT_STAMP)/route.done
$(DMT_STAMP)/route.hash: FORCE $(DMT_STAMP)/cts.done
	$(call stage_hash,$(ROUTE_INPUTS))
$(DMT_STAMP)/route.done: $(DMT_STAMP)/route.hash
	@rm -f $@
	@$(call timed,$(ORFS) do-route > $(DMT_BUILD)/route.log 2>&1,route)
	sha256sum $(ORFS_RESULTS)/5_route.odb > $@

# ECO on the routed database: both modes on extracted wires, repair, incremental routing, then
# the final DEF, netlist and merged GDS of the flow variant eco
ORFS_ECO = $(DMT_ABS)/flow/results/asap7/dmt/eco
ECO_INPUTS = $(DMT_STAMP)/route.done $(DMT_SETTINGS) flow/eco.tcl flow/eco_common.tcl flow/repair_limits.tcl \
  flow/repair_scan_enable.tcl flow/hold_report.tcl flow/pre_final_report.tcl constraints/shift.sdc \
  tools/repair_options.tcl
eco: $(DMT_STAMP)/eco.done
$(DMT_STAMP)/eco.hash: FORCE $(DMT_STAMP)/route.done
	$(call stage_hash,$(ECO_INPUTS))
$(DMT_STAMP)/eco.done: $(DMT_STAMP)/eco.hash
	@rm -f $@
	@mkdir -p $(ORFS_ECO)
	@$(call timed,$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  DMT_ECO_FROM=$(ORFS_RESULTS)/5_route.odb > $(DMT_BUILD)/eco.log 2>&1,eco)
	@grep -E "^eco:|^hold:" $(DMT_BUILD)/eco.log
	@$(call timed,$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(DMT_BUILD)/final.log 2>&1,final files)
	cp $(ORFS_ECO)/6_1_fill.sdc $(ORFS_ECO)/6_final.sdc
	cp $(ORFS_ECO)/6_final.def $(DMT_BUILD)/final.def
	cp $(ORFS_ECO)/6_final.gds $(DMT_BUILD)/final.gds
	cp $(ORFS_ECO)/6_final.v $(DMT_BUILD)/final.v
	sha256sum $(DMT_BUILD)/final.def > $@

# final timing, limits, router markers and static drop of the layout that the ECO wrote
FINAL_INPUTS = $(DMT_STAMP)/eco.done $(DMT_SETTINGS) flow/report_final.tcl constraints/shift.sdc
final: $(DMT_STAMP)/final.done
$(DMT_STAMP)/final.hash: FORCE $(DMT_STAMP)/eco.done
	$(call stage_hash,$(FINAL_INPUTS))
$(DMT_STAMP)/final.done: $(DMT_STAMP)/final.hash
	@rm -f $@
	@$(call timed,$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final \
	  DMT_ROUTE_DRC=$(DMT_ABS)/flow/reports/asap7/dmt/base/5_route_drc.rpt > $(DMT_BUILD)/final_report.log 2>&1,final timing)
	@grep -E "^final:|Percentage drop|Worstcase IR drop" $(DMT_BUILD)/final_report.log
	sha256sum $(DMT_BUILD)/final.def > $@

# Power recovery ECO on release 1.0's routed database, in a build folder of its own. The stage
# refuses any other database, keeps a copy of it as the start of the frozen check, and writes
# the final DEF, netlist and merged GDS of the ECO, then its final timing report.
POWER_BUILD   ?= build/dmt_power
POWER_ABS     := $(abspath $(POWER_BUILD))
POWER_STAMP   := $(POWER_BUILD)/stamps
POWER_RESULTS := $(POWER_ABS)/flow/results/asap7/dmt/base
RELEASE_1_0_DEF_SHA256 = 2e4cbac9551b1cb5889f601d94f2cb5a3d31b7fd12aef2c75cae1b82bcde1472
ORFS_POWER = $(ORFS) DMT_BUILD=$(POWER_ABS) DMT_REPORTS=$(POWER_ABS)/reports
POWER_INPUTS = $(DMT_STAMP)/final.done flow/config.mk flow/eco_common.tcl flow/eco_power.tcl flow/eco_power_procs.tcl \
  flow/repair_limits.tcl flow/repair_scan_enable.tcl flow/report_final.tcl constraints/shift.sdc \
  tools/repair_options.tcl
.PHONY: eco-power
eco-power: $(POWER_STAMP)/eco_power.done
$(POWER_STAMP)/eco_power.hash: FORCE $(DMT_STAMP)/final.done
	@mkdir -p $(POWER_STAMP)
	$(call stage_hash,$(POWER_INPUTS))
$(POWER_STAMP)/eco_power.done: $(POWER_STAMP)/eco_power.hash
	@rm -f $@
	@echo "$(RELEASE_1_0_DEF_SHA256)  $(DMT_BUILD)/final.def" | sha256sum --check --status || \
	  { echo "eco-power: FAIL $(DMT_BUILD)/final.def is not release 1.0's routed layout"; exit 1; }
	@echo "eco-power: $(DMT_BUILD)/final.def is release 1.0's routed layout (sha256 $(RELEASE_1_0_DEF_SHA256))"
	@rm -rf $(POWER_ABS)/flow $(POWER_ABS)/reports && mkdir -p $(POWER_RESULTS) $(POWER_ABS)/reports
	cp $(DMT_BUILD)/final.def $(POWER_BUILD)/start.def
	@$(call timed,$(ORFS_POWER) run RUN_SCRIPT=$(abspath flow/eco_power.tcl) RUN_LOG_NAME_STEM=7_power \
	  DMT_POWER_FROM=$(ORFS_ECO)/6_final.odb > $(POWER_BUILD)/eco_power.log 2>&1,power eco)
	@grep -E "^eco-power:" $(POWER_BUILD)/eco_power.log
	@$(call timed,$(ORFS_POWER) do-6_report do-gds > $(POWER_BUILD)/final.log 2>&1,power final files)
	cp $(POWER_RESULTS)/6_1_fill.sdc $(POWER_RESULTS)/6_final.sdc
	cp $(POWER_RESULTS)/6_final.def $(POWER_BUILD)/final.def
	cp $(POWER_RESULTS)/6_final.gds $(POWER_BUILD)/final.gds
	cp $(POWER_RESULTS)/6_final.v $(POWER_BUILD)/final.v
	@$(call timed,$(ORFS_POWER) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final \
	  > $(POWER_BUILD)/final_report.log 2>&1,power final timing)
	@grep -E "^final:|Percentage drop|Worstcase IR drop" $(POWER_BUILD)/final_report.log
	sha256sum $(POWER_BUILD)/final.def > $@

# Spare-cell ECO on release 1.1's routed database, in a build folder of its own. The stage refuses
# any other database, keeps a copy of it as the start of the frozen check, and writes the final DEF,
# netlist and merged GDS with the spares, then their final timing report.
include flow/spare.mk
SPARE_BUILD   ?= build/dmt_spare
SPARE_ABS     := $(abspath $(SPARE_BUILD))
SPARE_STAMP   := $(SPARE_BUILD)/stamps
SPARE_RESULTS := $(SPARE_ABS)/flow/results/asap7/dmt/base
RELEASE_1_1_DEF_SHA256 = d421e31bf1a610e43b28233bf9d6404c7a0f030ef406562da5b81baa271814ef
ORFS_SPARE = $(ORFS) DMT_BUILD=$(SPARE_ABS) DMT_REPORTS=$(SPARE_ABS)/reports
SPARE_INPUTS = $(POWER_STAMP)/eco_power.done flow/config.mk flow/spare.mk flow/eco_common.tcl flow/eco_spare.tcl flow/spare_clusters.tcl \
  flow/repair_limits.tcl flow/report_final.tcl constraints/shift.sdc tools/repair_options.tcl
.PHONY: eco-spare
eco-spare: $(SPARE_STAMP)/eco_spare.done
$(SPARE_STAMP)/eco_spare.hash: FORCE $(POWER_STAMP)/eco_power.done
	@mkdir -p $(SPARE_STAMP)
	$(call stage_hash,$(SPARE_INPUTS))
$(SPARE_STAMP)/eco_spare.done: $(SPARE_STAMP)/eco_spare.hash
	@rm -f $@
	@echo "$(RELEASE_1_1_DEF_SHA256)  $(POWER_BUILD)/final.def" | sha256sum --check --status || \
	  { echo "eco-spare: FAIL $(POWER_BUILD)/final.def is not release 1.1's routed layout"; exit 1; }
	@echo "eco-spare: $(POWER_BUILD)/final.def is release 1.1's routed layout (sha256 $(RELEASE_1_1_DEF_SHA256))"
	@rm -rf $(SPARE_ABS)/flow $(SPARE_ABS)/reports && mkdir -p $(SPARE_RESULTS) $(SPARE_ABS)/reports
	cp $(POWER_BUILD)/final.def $(SPARE_BUILD)/start.def
	@$(call timed,$(ORFS_SPARE) run RUN_SCRIPT=$(abspath flow/eco_spare.tcl) RUN_LOG_NAME_STEM=7_spare \
	  DMT_SPARE_FROM=$(POWER_RESULTS)/6_final.odb > $(SPARE_BUILD)/eco_spare.log 2>&1,spare eco)
	@grep -E "^eco-spare:" $(SPARE_BUILD)/eco_spare.log | grep -v "eco-spare: cluster " || true
	@$(call timed,$(ORFS_SPARE) do-6_report do-gds > $(SPARE_BUILD)/final.log 2>&1,spare final files)
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_BUILD)/final.def
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_BUILD)/final.gds
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_BUILD)/final.v
	@$(call timed,$(ORFS_SPARE) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final \
	  > $(SPARE_BUILD)/final_report.log 2>&1,spare final timing)
	@grep -E "^final:|Percentage drop|Worstcase IR drop" $(SPARE_BUILD)/final_report.log
	sha256sum $(SPARE_BUILD)/final.def > $@

# Revision 2 in metal alone on release 1.2's routed database, in a build folder of its own. The
# stage refuses any other database, keeps a copy of it as the start of the frozen check, maps
# the change onto spares, writes the patch list, and routes only the touched nets.
METAL_BUILD   ?= build/dmt_metal
METAL_ABS     := $(abspath $(METAL_BUILD))
METAL_LAYOUT_STAMP := $(METAL_BUILD)/stamps
METAL_RESULTS := $(METAL_ABS)/flow/results/asap7/dmt/base
RELEASE_1_2_DEF_SHA256 = 010f769d9988da14466b6e799b7c1fccbe938d36cac9ba7828ef5ef28e89e3fa
RELEASE_1_3_DEF_SHA256 = 2885fb93ce945a003cf9dc0efba9338b1b832bd94888074de50bc3a4df377435
ORFS_METAL = $(ORFS) DMT_BUILD=$(METAL_ABS) DMT_REPORTS=$(METAL_ABS)/reports
METAL_LAYOUT_INPUTS = $(SPARE_STAMP)/eco_spare.done flow/config.mk flow/spare.mk flow/eco_common.tcl flow/eco_wiring.tcl \
  flow/eco_metal.tcl flow/repair_limits.tcl flow/report_final.tcl constraints/shift.sdc
.PHONY: eco-metal
eco-metal: $(METAL_LAYOUT_STAMP)/eco_metal.done
$(METAL_LAYOUT_STAMP)/eco_metal.hash: FORCE $(SPARE_STAMP)/eco_spare.done
	@mkdir -p $(METAL_LAYOUT_STAMP)
	$(call stage_hash,$(METAL_LAYOUT_INPUTS))
$(METAL_LAYOUT_STAMP)/eco_metal.done: $(METAL_LAYOUT_STAMP)/eco_metal.hash
	@rm -f $@
	@echo "$(RELEASE_1_2_DEF_SHA256)  $(SPARE_BUILD)/final.def" | sha256sum --check --status || \
	  { echo "eco-metal: FAIL $(SPARE_BUILD)/final.def is not release 1.2's routed layout"; exit 1; }
	@echo "eco-metal: $(SPARE_BUILD)/final.def is release 1.2's routed layout (sha256 $(RELEASE_1_2_DEF_SHA256))"
	@rm -rf $(METAL_ABS)/flow $(METAL_ABS)/reports && mkdir -p $(METAL_RESULTS) $(METAL_ABS)/reports
	cp $(SPARE_BUILD)/final.def $(METAL_BUILD)/start.def
	@$(call timed,$(ORFS_METAL) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=7_metal \
	  DMT_METAL_FROM=$(SPARE_RESULTS)/6_final.odb METAL_PATCH_LIST=$(METAL_ABS)/patch_list.tsv \
	  > $(METAL_BUILD)/eco_metal.log 2>&1,metal eco)
	@grep -E "^eco-metal:" $(METAL_BUILD)/eco_metal.log
	@$(call timed,$(ORFS_METAL) do-6_report do-gds > $(METAL_BUILD)/final.log 2>&1,metal final files)
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	cp $(METAL_RESULTS)/6_final.def $(METAL_BUILD)/final.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/final.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_BUILD)/final.v
	@$(call timed,$(ORFS_METAL) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final \
	  > $(METAL_BUILD)/final_report.log 2>&1,metal final timing)
	@grep -E "^final:|Percentage drop|Worstcase IR drop" $(METAL_BUILD)/final_report.log
	sha256sum $(METAL_BUILD)/final.def > $@

# hand-off views of revision 2's layout: GDS, abstract, Liberty and parasitics at SS
# and at FF, netlist and constraints.
# laypnr's own extraction gave 6.6 ps less setup slack at SS than the sign-off extraction, and
# openroad's gives the same slack, so openroad writes the parasitics, once: the kit has one set of rules.
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work

# The views check times the block and the constraints in laypnr, whose timer passes the clock
# through a clock gate held open by scan_en and keeps the gates' enable checks; sta does neither.
export VIEWS_TIMER = $(LAYPNR) -no_splash -exit
VIEWS_RUN = taskset -c $(FLOW_CPUS) $(LAYPNR) -no_splash -exit flow/views.tcl
# Views of one product: its layout in VIEWS_LAYOUT and its functional constraints in VIEWS_SDC_FUNC.
# make views writes release 1.3's into build/views and the speed grade's into build/views_fast.
VIEWS_LAYOUT   ?= $(METAL_BUILD)
VIEWS_SDC_FUNC ?= $(DMT_SDC)
.PHONY: product-views
views: $(METAL_LAYOUT_STAMP)/eco_metal.done
	$(MAKE) --no-print-directory fast
	$(MAKE) --no-print-directory product-views
	$(MAKE) --no-print-directory product-views VIEWS_LAYOUT=$(FAST_BUILD) VIEWS_SDC_FUNC=$(FAST_SDC) \
	  VIEWS_DIR=build/views_fast VIEWS_SLACK=build/signoff_slack_fast VIEWS_CONFIG=$(FAST_CONFIG)

product-views:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_LAYOUT)/final.gds $(VIEWS_DIR)/dmt.gds
	cp $(VIEWS_LAYOUT)/final.v $(VIEWS_DIR)/dmt.v
	grep -v "^set_driving_cell" $(VIEWS_SDC_FUNC) > $(VIEWS_WORK)/func_models.sdc
	VIEWS_CORNER=SS VIEWS_EXTRACT=1 VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_DIR=$(VIEWS_DIR) \
	  taskset -c $(FLOW_CPUS) $(OPENROAD) -exit -no_init -no_splash flow/views.tcl > $(VIEWS_WORK)/spef.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/spef.log; exit 1; }
	cp $(VIEWS_DIR)/dmt_SS.spef $(VIEWS_DIR)/dmt_FF.spef
	VIEWS_CORNER=SS VIEWS_LEF=1 VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_SDC=$(VIEWS_WORK)/func_models.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) > $(VIEWS_WORK)/SS.log 2>&1 || { tail -5 $(VIEWS_WORK)/SS.log; exit 1; }
	VIEWS_CORNER=FF VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_SDC=$(VIEWS_WORK)/func_models.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) > $(VIEWS_WORK)/FF.log 2>&1 || { tail -5 $(VIEWS_WORK)/FF.log; exit 1; }
	VIEWS_CORNER=SS VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_SDC=$(VIEWS_SDC_FUNC) VIEWS_WRITE_SDC=dmt_func.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) > $(VIEWS_WORK)/func_sdc.log 2>&1 || { tail -5 $(VIEWS_WORK)/func_sdc.log; exit 1; }
	VIEWS_CORNER=SS VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_SDC=constraints/shift.sdc VIEWS_WRITE_SDC=dmt_shift.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) > $(VIEWS_WORK)/shift_sdc.log 2>&1 || { tail -5 $(VIEWS_WORK)/shift_sdc.log; exit 1; }
	@grep -h "^views: wrote" $(VIEWS_WORK)/*.log
	@for view in dmt.gds dmt.lef dmt.v dmt_SS.lib dmt_FF.lib dmt_SS.spef dmt_FF.spef dmt_func.sdc dmt_shift.sdc; do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: FAIL $$view is missing or empty"; exit 1; }; done
	@echo "views: all nine views in $(VIEWS_DIR)"
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(VIEWS_DIR)

# a small picture of the layout, from the final DEF where there is one
PICTURE_DEF = $(firstword $(wildcard $(FAST_BUILD)/final.def $(METAL_BUILD)/final.def $(SPARE_BUILD)/final.def \
  $(POWER_BUILD)/final.def $(DMT_BUILD)/final.def) $(DMT_BUILD)/place.def)
PICTURE_PATCH_LIST = $(if $(findstring $(METAL_BUILD)/,$(PICTURE_DEF)),$(METAL_BUILD)/patch_list.tsv)
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no layout in $(DMT_BUILD)"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PATCH_LIST=$(PICTURE_PATCH_LIST) PICTURE_PNG=$(abspath doc/layout.png) PICTURE_WIDTH=800 \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl

# Trial of a metal-only fix on release 1.2's routed layout, in a build folder of its own: a spare
# inverter pair is put into a net with ample slack and routed without refilling the rows, and a
# sign-off configuration of its own holds the base layers to the release. Nothing of it goes
# into the release.
SPARE_TRIAL_BUILD   ?= build/spare_trial
SPARE_TRIAL_ABS     := $(abspath $(SPARE_TRIAL_BUILD))
SPARE_TRIAL_RESULTS := $(SPARE_TRIAL_ABS)/flow/results/asap7/dmt/base
SPARE_TRIAL_CONFIG   = $(SPARE_TRIAL_BUILD)/dmt_spare_trial.toml
SPARE_TRIAL_SIGNOFF ?= build/signoff_spare_trial
ORFS_SPARE_TRIAL = $(ORFS) DMT_BUILD=$(SPARE_TRIAL_ABS) DMT_REPORTS=$(SPARE_TRIAL_ABS)/reports
.PHONY: spare-trial
spare-trial: $(SPARE_STAMP)/eco_spare.done
	@rm -rf $(SPARE_TRIAL_ABS) && mkdir -p $(SPARE_TRIAL_RESULTS) $(SPARE_TRIAL_ABS)/reports
	@$(call timed,$(ORFS_SPARE_TRIAL) run RUN_SCRIPT=$(abspath flow/spare_trial.tcl) RUN_LOG_NAME_STEM=7_trial \
	  DMT_TRIAL_FROM=$(SPARE_RESULTS)/6_final.odb > $(SPARE_TRIAL_BUILD)/spare_trial.log 2>&1,spare trial)
	@grep -E "^spare-trial:" $(SPARE_TRIAL_BUILD)/spare_trial.log
	@$(call timed,$(ORFS_SPARE_TRIAL) do-6_report do-gds > $(SPARE_TRIAL_BUILD)/final.log 2>&1,spare trial final files)
	cp $(SPARE_TRIAL_RESULTS)/6_1_fill.sdc $(SPARE_TRIAL_RESULTS)/6_final.sdc
	cp $(SPARE_TRIAL_RESULTS)/6_final.def $(SPARE_TRIAL_BUILD)/final.def
	cp $(SPARE_TRIAL_RESULTS)/6_final.gds $(SPARE_TRIAL_BUILD)/final.gds
	cp $(SPARE_TRIAL_RESULTS)/6_final.v $(SPARE_TRIAL_BUILD)/final.v
	@printf '%s\n' \
	  '# dmt-spare-trial: sign-off configuration of the spare inverter pair trial, written by make spare-trial' \
	  'include = ["signoff/dmt.limits.toml", "signoff/dmt_common.toml", "signoff/dmt_modes.toml"]' \
	  'name = "dmt-spare-trial"' \
	  'design = "design.json"' \
	  '' \
	  '[files]' \
	  'synth = "$(DMT_BUILD)/synth.v"' \
	  'def = "$(SPARE_TRIAL_BUILD)/final.def"' \
	  'gds = "$(SPARE_TRIAL_BUILD)/final.gds"' \
	  '' \
	  '# Logic allows an inverter pair, and base_layers holds the cells and fill of release 1.2.' \
	  '[frozen]' \
	  'start = "$(SPARE_BUILD)/final.def"' \
	  'keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]' \
	  > $(SPARE_TRIAL_CONFIG)
	$(SIGNOFF) run $(SPARE_TRIAL_CONFIG) --only frozen,slack -j $(SIGNOFF_CORES) --out $(SPARE_TRIAL_SIGNOFF)
