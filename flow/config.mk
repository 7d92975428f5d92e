# dmt layout settings

DMT_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DMT_ROOT := $(patsubst %/,%,$(dir $(DMT_FLOW)))
DMT_BUILD ?= $(DMT_ROOT)/build/dmt

# design
export DESIGN_NAME     = dmt
export DESIGN_NICKNAME = dmt
export PLATFORM        = asap7
export WORK_HOME       = $(DMT_BUILD)/flow
export SDC_FILE       ?= $(DMT_ROOT)/constraints/func.sdc
export SYNTH_NETLIST_FILES ?= $(DMT_BUILD)/synth.v

# libraries: LVT first for flops and clock cells, slow corner for setup, fast for hold
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DMT_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DMT_SRAM_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(DMT_SRAM_LIBS)
DMT_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan: core from the netlist at 53% and 1.6:1, pins, scan flops
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT             = 1.6
export CORE_MARGIN_UM          = 2.16

# Freeze the outline at RTL freeze, as first sized from the netlist at 53%, so
# that later synthesis runs do not move the straps and the feed points
export CORE_FROZEN_UM          = 203.472 127.17
export DMT_FLOW_DIR            = $(DMT_FLOW)
export PRE_FLOORPLAN_TCL       = $(DMT_FLOW)/core_size.tcl
export POST_FLOORPLAN_TCL      = $(DMT_FLOW)/post_floorplan.tcl
export REMOVE_ABC_BUFFERS      = 1

# macros: height store column and boundary store pair
export MACRO_PLACEMENT_TCL   = $(DMT_FLOW)/macros.tcl
export MACRO_CHANNEL_UM      = 16.5
export MACRO_SLIVER_UM       = 14
export MACRO_STACK_GAP_UM    = 2.16
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export TAPCELL_TCL           = $(DMT_FLOW)/tapcell.tcl

# power grid: rails on M1 and M2, straps on M8 and M9, the cluster grid feeding every fourth M9 strap
export PDN_TCL            = $(DMT_FLOW)/pdn.tcl
export PDN_M9_OFFSET_UM   = 3.3
export PDN_M9_PITCH_UM    = 5.4
export PDN_FEED_PITCH_UM  = 21.6

# placement: lane cloning and scan stitching after the first global placement, limits repaired
# with a margin because placed estimates run short of the extracted wire on long nets
export PLACE_DENSITY          = 0.62
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DMT_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(DMT_FLOW)/repair_limits.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(DMT_FLOW)/repair_limits.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DMT_FLOW)/post_place_repair.tcl
export SKIP_BUFFER_REMOVAL    = 1
export LANE_CLONE_REGISTERS   = ^u_walker\.issue_[uv]\\?\[
export LANE_REGISTERS         = ^u_lane|$(LANE_CLONE_REGISTERS)
export LANE_MAX_FANOUT        = 16
export SCAN_CHAINS            = 8
export SCAN_SYNC_FIRST_STAGE  = \.meta\\?\[
export SCAN_LOCKUP_CELL       = DLLx1_ASAP7_75t_L

# clock tree: SRAMs joined after the tree, repair against port budgets after it
export PRE_CTS_TCL            = $(DMT_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(DMT_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -max_skew 60 -apply_ndr root_only \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export DMT_SDC_PATH           = $(SDC_FILE)
export DMT_SHIFT_SDC_PATH     = $(DMT_ROOT)/constraints/shift.sdc
export HOLD_SLACK_MARGIN      = 10

# routing: signals on M1 to M7
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(DMT_FLOW)/repair_limits.tcl

# final report: resistance for the M8 and M9 straps
export PRE_FINAL_REPORT_TCL = $(DMT_FLOW)/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1
