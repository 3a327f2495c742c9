# Settings of the place and route program for flow/flow.mk

PNR_VERSION ?= $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)
