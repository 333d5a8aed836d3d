# Roseroot-DRB build
SHELL := /bin/bash
TOP := drb_chip
THREADS ?= 8
SIGNOFF := signoff run signoff/$(TOP).toml

.PHONY: all bench model ci signoff handoff clean

all: place

# function
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

include flow/flow.mk

# continuous integration, as .ci/run calls it
ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) place
	$(SIGNOFF) --early build/$(TOP)/3_place.odb --out build/signoff/early
	$(MAKE) check-floorplan

clean:
	rm -rf build/$(TOP) build/signoff
