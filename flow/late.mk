# Settings of the stages from the clock tree on. The Makefile gives this
# file to those stages as the design's configuration, so that a change here
# reruns only them.
include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree: SRAM clock pins join the register tree, and repair runs after
# the SDC is read again against the tree. Buffers in SLVT shorten the
# insertion delay.
export PRE_CTS_TCL = $(DMAP_FLOW_DIR)/clock_pre.tcl
# The tree builder puts the 224 clock gates on a tree of their own and pads
# it to the register tree's latency. Its delay buffers overshot by up to
# 120 ps and made the port registers and SRAMs later and more uneven (run
# r10), so there is no latency padding. Its 1,110 dummy loads (CKINVDCx16
# and x20) slowed the nets that they hang on, up to 105.6 ps of slew at SS,
# and the clock stage balances the tree with delay buffers of its own, so
# there are none. CTS_ARGS replaces the stock arguments, which are repeated
# here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Routing: layers and the clock's layers
export PRE_GLOBAL_ROUTE_TCL = $(DMAP_FLOW_DIR)/route_pre.tcl
