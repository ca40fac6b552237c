# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
ROOT         := $(CURDIR)
BUILD        := $(ROOT)/build
PYTHON       ?= python3
THREADS      ?= 4

export ROOT BUILD PYTHON THREADS

.PHONY: help
help:
	@echo "targets: lint sim model test slice xbar top signoff"

# one fragment for each part of the project
include $(sort $(wildcard mk/*.mk))
