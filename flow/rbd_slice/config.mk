export DESIGN_NAME = rbd_slice
export DESIGN_NICKNAME = rbd_slice

include $(dir $(DESIGN_CONFIG))/../settings.mk

# The banks' write pins sit at the edge of hold by design (see cts_post.tcl), so the flow keeps
# a smaller hold margin here than at the top.
export HOLD_SLACK_MARGIN = 10
# signoff's extracted setup slack at SS came 25 ps below the flow's at the first routed slice.
export SETUP_SLACK_MARGIN = 30
# Run rbd_slice_second left five pins 4 ps over the 0.32 ns slew limit after extraction, so
# buffering aims 10% under the limit.
export SLEW_MARGIN = 10

export VERILOG_FILES ?= $(RBD_ROOT)/rtl/rbd_pkg.sv $(filter-out %/rbd_pkg.sv,$(sort $(wildcard $(RBD_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RBD_FLOW)/rbd_slice/rbd_slice.sdc

# OUTLINE
# 66 x 1.728 um by 22 x 8.64 um, so every copy's origin and pins stay on the top's grid. The
# specification derives the outline from the routed slice's cells and banks at 54% utilization
# (see its Slice outline section).
export DIE_AREA = 0 0 114.048 190.08
export CORE_AREA = 0 0 114.048 190.08
export PLACE_DENSITY = 0.62

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export RBD_SCAN_CHAINS = 9
export RBD_SCAN_FIRST = 0

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PORTS
# Each output pin's driver stands beside its pin, so that the top's view holds the whole wire
# (see place_post.tcl).
export POST_DETAIL_PLACE_TCL = $(RBD_FLOW)/rbd_slice/place_post.tcl
