export PLATFORM = asap7
export RBD_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RBD_FLOW = $(RBD_ROOT)/flow

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
# The stock FAx1/HAxp5 adder map left 8-bit adders about 160 ps short at the slow corner.
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(RBD_FLOW)/scripts/parasitics.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_LAST_GASP = 1

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(RBD_FLOW)/scripts/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(RBD_FLOW)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RBD_FLOW)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(RBD_FLOW)/$(DESIGN_NAME)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RBD_FLOW)/scripts/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(RBD_FLOW)/scripts/supplies.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(RBD_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(RBD_FLOW)/scripts/cts_post.tcl
export RBD_SDC = $(SDC_FILE)
