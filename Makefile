# ==========================================================================
# Makefile : build, test and sign-off of ipoib_bridge
# ==========================================================================

SHELL       := /bin/bash
.DEFAULT_GOAL := help
THREADS     ?= 4

# --------------------------------------------------------------------------
# Fragments by area
# --------------------------------------------------------------------------

include $(wildcard murphi/model.mk)
include $(wildcard tests/unit/*.mk)
include $(wildcard tb/bench.mk)
include $(wildcard flow/flow.mk)
include $(wildcard flow/backend.mk)
include $(wildcard tests/*.mk)
include $(wildcard scripts/*.mk)

# --------------------------------------------------------------------------
# Sign-off of both levels
# --------------------------------------------------------------------------

.PHONY: help ci signoff lock

help:
	@echo "make ci        the checks that CI runs (.ci/run calls this)"
	@echo "make model     Murphi models of the coalescing protocol"
	@echo "make unit      unit tests of the shared modules and units"
	@echo "make bench     top-level testbench runs without signoff"
	@echo "make bench-misses  the listed misses of the top bench (fail now)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff"

lock:
	signoff lock

# Every level to GDS, signoff run on each, then the project's own scripts.
# Hours long, so outside CI.
signoff:
	bash scripts/signoff_all.sh

ci:
	bash scripts/ci_checks.sh
