# Roseroot-DRB build
SHELL := /bin/bash
TOP := drb_chip
THREADS ?= 8
SIGNOFF := signoff run signoff/$(TOP).toml

.PHONY: all bench model ci signoff results clean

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
# hand-off views, which run whatever the sign-off's verdict and fail the target as it does.
# SIGNOFF_FLAGS=--release judges the same run under the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-reset-x check-scan-shift check-idle-power

signoff:
	$(MAKE) gds THREADS=$(THREADS)
	status=0; $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	  $(MAKE) -k $(OWN_CHECKS) RESET_X_NETLIST=build/$(TOP)/final.v || status=1; \
	  $(MAKE) views THREADS=$(THREADS) || status=1; exit $$status

# The results page (doc/results.rst) from the reports of a finished make signoff: power at
# the slow and fast corners, interface margins in each mode and corner, MBIST with a stuck
# read bit on the RTL and on the final netlist. RUN names the run in runs/runs.rst.
RUN ?=
REPORTS ?= build/signoff/full/report.json
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
results:
	test -n "$(RUN)" || { echo "results: give RUN, e.g. RUN='run 23'"; exit 1; }
	for report in $(REPORTS); do test -s $$report || exit 1; done
	$(MAKE) --no-print-directory check-mbist-fault
	$(MAKE) --no-print-directory $(MBIST_SDF)
	for macro in $(MACROS); do \
	  $(MAKE) --no-print-directory check-mbist-fault MACROS=$$macro MBIST_NETLIST=build/$(TOP)/final.v \
	    > build/checks/mbist_fault_netlist_$$macro.out 2>&1 & \
	done; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  short=$${corner%%_*}; \
	  $(SIGNOFF) --only power -D power_corner=$$corner --out build/signoff/power_workload_$$short \
	    > build/signoff/power_workload_$$short.log 2>&1 & \
	  $(SIGNOFF) --only power -D power_corner=$$corner -D power_run=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --out build/signoff/power_idle_$$short > build/signoff/power_idle_$$short.log 2>&1 & \
	done; wait
	for mode in func shift; do \
	  for pair in $(CORNER_NAMES); do \
	    DRB_MODE=$$mode DRB_CORNER=$${pair%%:*} DRB_SPEF=build/signoff/full/parasitics/$${pair#*:}.spef \
	      $(OPENROAD) flow/port_margins.tcl > build/$(TOP)/port_margins_$${mode}_$${pair%%:*}.log 2>&1 & \
	  done; \
	done; wait
	python3 scripts/results.py $(foreach report,$(REPORTS),--report $(report)) --run "$(RUN)" --commit "$$(git rev-parse --short HEAD)"

clean:
	rm -rf build/$(TOP) build/signoff build/stamps
