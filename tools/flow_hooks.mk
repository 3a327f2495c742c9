# Settings of the place and route program for flow/flow.mk

PNR_VERSION ?= $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)

# Clock tree options, passed on the sub-make's command line so that they take the values of flow/config.mk.
# The full option list replaces the flow's own, which is why cluster size and buffer distance are repeated.
PNR_FLOW_SETTINGS := 'CTS_ARGS=-sink_clustering_size $$(CTS_CLUSTER_SIZE) -distance_between_buffers $$(CTS_BUF_DISTANCE) -repair_clock_nets -max_skew $$(CTS_MAX_SKEW)'

# Breakdown of the worst paths, sourced by flow/timing_report.tcl after the tree and after global route
export PNR_PATHS_TCL := $(CURDIR)/tools/pnr_paths.tcl
