# Roseroot-DRB build
SHELL := /bin/bash
TOP := drb_chip
THREADS ?= 8
SIGNOFF := signoff run signoff/$(TOP).toml

.PHONY: all bench model ci signoff clean

all: place

# function
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

include flow/flow.mk
include scripts/checks.mk

# continuous integration, as .ci/run calls it: the flow through placement and scan stitching
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place scan THREADS=$(THREADS)
	$(SIGNOFF) --early build/$(TOP)/4_scan.odb --out build/signoff/early
	$(MAKE) check-floorplan THREADS=$(THREADS)

# every result from a clean checkout, the whole sign-off, then the project's own checks and the
# hand-off views, which run whatever the sign-off's verdict and fail the target as it does
OWN_CHECKS := check-floorplan check-reset-x check-scan-shift check-idle-power

signoff:
	$(MAKE) gds THREADS=$(THREADS)
	status=0; $(SIGNOFF) --out build/signoff/full || status=1; \
	  $(MAKE) -k $(OWN_CHECKS) RESET_X_NETLIST=build/$(TOP)/final.v || status=1; \
	  $(MAKE) views THREADS=$(THREADS) || status=1; exit $$status

clean:
	rm -rf build/$(TOP) build/signoff build/stamps
