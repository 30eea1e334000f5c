# Settings of the stages from the clock tree on. The Makefile gives this
# file to those stages as the design's configuration, so that a change here
# reruns only them.
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree: SRAM clock pins join the register tree, and repair runs after
# the SDC is read again against the tree. Buffers in SLVT keep the insertion
# delay under the 350 ps target.
export PRE_CTS_TCL = $(DMAP_FLOW_DIR)/clock_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Routing: layers and the clock's layers
export PRE_GLOBAL_ROUTE_TCL = $(DMAP_FLOW_DIR)/route_pre.tcl
