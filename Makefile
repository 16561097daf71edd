# Vistula-CDR

FLOW_BUILD ?= $(CURDIR)/build/flow

.DEFAULT_GOAL := place

include tools/flow.mk
include flow/Makefile
