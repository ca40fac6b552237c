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
	@echo "targets: test ci sim model lint-slice lint-top slice-final xbar-final top-eco signoff handoff flat-timing clock-report"

# one fragment for each part of the project
include $(sort $(wildcard mk/*.mk))
