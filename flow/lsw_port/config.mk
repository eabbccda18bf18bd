PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = lsw_port
export DESIGN_NICKNAME = lsw_port
export PLATFORM = asap7
export NUM_CORES = 8

# SYNTHESIS
# The netlist comes from the project's own synthesis step (Makefile), written straight
# into the results folder with an SDC that sources the level's constraints.
export SDC_FILE = $(PROJECT_DIR)/constraints/lsw_port.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/1_2_yosys.v
export ABC_CLOCK_PERIOD_IN_PS = 740.7

# LIBRARIES
# RVT first gives the flops, taps and fill; LVT serves logic and the clock tree.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# FLOORPLAN
# Core 1.5 times as tall as wide, sized for 62% of the synthesized area (about 13,100 um2
# at WORD_BITS = 256, the 2,060 um2 of register files included). The scan flops swapped
# in after the floorplan add about 1,500 um2.
LSW_PORT_WIDTH ?= 120.96
LSW_PORT_HEIGHT ?= 181.44
export DIE_AREA = 0 0 $(LSW_PORT_WIDTH) $(LSW_PORT_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(LSW_PORT_WIDTH) - 1.08" | bc) $(shell echo "$(LSW_PORT_HEIGHT) - 1.08" | bc)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lsw_port_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lsw_port_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/lsw_port_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:4 lane_clk:1
export SCAN_SYNC_FIRST_STAGE = *stage1*

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export LSW_SDC = $(SDC_FILE)
