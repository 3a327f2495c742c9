# Settings of the place and route program for flow/flow.mk

PNR_VERSION ?= $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)

# Clock tree options, passed on the sub-make's command line so that they take the values of flow/config.mk.
# The full option list replaces the flow's own, which is why cluster size, buffer distance and cells are repeated.
# The leaf cell and the exclusion of inverters have no flow variable.
PNR_FLOW_SETTINGS := 'CTS_ARGS=-sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -repair_clock_nets -max_skew $$(CTS_MAX_SKEW) -buf_list {$$(CTS_BUF_LIST)} -root_buf $$(CTS_ROOT_BUF) -sink_clustering_buffer $$(CTS_LEAF_BUF) -no_inverters'

# Breakdown of the worst paths, sourced by flow/timing_report.tcl after the tree and after global route
export PNR_PATHS_TCL := $(CURDIR)/tools/pnr_paths.tcl

# Repair rounds on the routed design, sourced by flow/eco.tcl
export PNR_ECO_TCL := $(CURDIR)/tools/pnr_eco.tcl

# Timing of every step and repair made to foretell sign-off's (set_signoff_aim). At 5.714 ns the repairs on the
# flow's plain estimates needed aims of 0.6 to 0.95 ns to leave slack at sign-off, and their buffers took the
# layout past the instance ceiling.
export PNR_AIM := 1
