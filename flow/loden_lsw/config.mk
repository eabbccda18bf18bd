PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
PORT_VIEWS ?= $(PROJECT_DIR)/build/lsw_port/views

export DESIGN_NAME = loden_lsw
export DESIGN_NICKNAME = loden_lsw
export PLATFORM = asap7
export NUM_CORES = 8

# SYNTHESIS
# Netlist and SDC come from the project's own synthesis step, with the partitions as
# black boxes.
export SDC_FILE = $(PROJECT_DIR)/constraints/loden_lsw.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/1_2_yosys.v
export ABC_CLOCK_PERIOD_IN_PS = 740.7

# LIBRARIES
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/lsw_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/lsw_port_fast.lib
export ADDITIONAL_LEFS += $(PORT_VIEWS)/lsw_port.lef
export ADDITIONAL_GDS += $(PORT_VIEWS)/../results/asap7/lsw_port/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc_top.tcl

# FLOORPLAN
# Four pairs of partitions with an 80 um spine between the columns, 10 um channels between
# the pairs and a 24 um strip at the bottom for the bus, clock and reset logic. Each side
# strip holds the buffers of about 4,300 lane ports, one every 0.16 um of height, and the
# jogs between them and their pins on M3 and M5, so it is 14 um wide.
export FLOORPLAN_SPINE = 80.0
export FLOORPLAN_CHANNEL = 10.0
export FLOORPLAN_BOTTOM = 24.0
export FLOORPLAN_EDGE = 14.0
LODEN_WIDTH ?= 349.92
LODEN_HEIGHT ?= 793.8
export DIE_AREA = 0 0 $(LODEN_WIDTH) $(LODEN_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(LODEN_WIDTH) - 1.08" | bc) $(shell echo "$(LODEN_HEIGHT) - 1.08" | bc)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/loden_lsw_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/loden_lsw_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:8 hclk:1:16
# The status register's first stage takes the partitions' lock and alignment levels, so it
# counts as a synchronizer's first stage too.
export SCAN_SYNC_FIRST_STAGE = *stage1* *status_meta*

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export LSW_SDC = $(SDC_FILE)

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc_top.tcl
