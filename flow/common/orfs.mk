# ============================================================================
# orfs.mk
# ORFS invocation and content stamps for the level targets
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
ORFS_THREADS  ?= $(THREADS)

# The platform assigns DONT_USE_CELLS itself, so only make's command line can
# add to it. Yosys maps flops to DFFHQx4, which has no scan twin. Once the
# scan swap has put SDFH flops in, the resizer must be free to size them, so
# the stages after synthesis take SDF* off the list.
ASAP7_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ASAP7_DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Each call names its stages in order, so ORFS runs them one at a time
# (-j1) even when the project's make runs levels side by side (make -j2).
ORFS           = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 NUM_CORES=$(ORFS_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)'
ORFS_LAYOUT    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 NUM_CORES=$(ORFS_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE_LAYOUT)'

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so stages follow file content rather than checkout dates.
STAMP          = $(ROOT)/flow/common/stamp.sh

.PHONY: FORCE
FORCE:
