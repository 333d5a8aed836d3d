# Implementation flow. Each stage is a file target on its own database, so make reruns
# only the stages whose inputs changed.

FLOW_DIR := build/drb_chip
THREADS ?= 6
OPENROAD := openroad -no_init -threads $(THREADS) -exit

DRB_RTL := rtl/drb_pkg.sv $(filter-out rtl/drb_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl

# A stage depends on its inputs' content, not their dates, so that a fresh checkout over a
# kept build folder starts at the first stage whose inputs differ. Each input has a
# checksum under build/stamps that is rewritten only when it changes.
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place scan cts global-route route eco final gds check-floorplan pinout views

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
scan: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR):
	mkdir -p $@

$(FLOW_DIR)/1_synth.v: $(call stamp,$(DRB_RTL) flow/synth.tcl flow/abc.script) | $(FLOW_DIR)
	set -o pipefail; DRB_RTL="$(DRB_RTL)" yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_DIR)/1_synth.log > /dev/null

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(call stamp,$(FLOW_COMMON) flow/floorplan.tcl \
		flow/macros.tcl flow/pads.tcl flow/pdn.tcl)
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log | grep -E "utilization|ERROR|Error"

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(call stamp,$(FLOW_COMMON) flow/place.tcl \
		flow/place_report.tcl flow/picture.tcl constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/3_place.log | grep -E "utilization|^wns|^tns|ERROR|Error"
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/3_place_picture.log 2>&1

check-floorplan: $(FLOW_DIR)/3_place.odb
	DRB_STAGE=3_place DRB_PINOUT=$(FLOW_DIR)/3_place_pinout.rst $(OPENROAD) flow/pinout.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

# The pinout and bond table in doc/ is generated from the final database and committed
pinout: $(FLOW_DIR)/final.odb
	DRB_STAGE=final DRB_PINOUT=doc/pinout.rst $(OPENROAD) flow/pinout.tcl

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_place.odb $(call stamp,$(FLOW_COMMON) flow/scan.tcl \
		constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/4_scan.log | grep -E "^scan:|ERROR|Error"

# The forwarded ports are measured in one session for each corner, then trimmed
$(FLOW_DIR)/5_2_cts_trim.odb: $(FLOW_DIR)/4_scan.odb $(call stamp,$(FLOW_COMMON) flow/cts.tcl flow/tree_size.tcl \
		flow/gate_balance.tcl flow/forward.tcl flow/port_clocks.tcl flow/forward_measure.tcl \
		flow/forward_trim.tcl flow/timing_report.tcl flow/port_report.tcl flow/rebuffer_chains.tcl \
		constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/5_cts.log | grep -E "^5_1_cts|^tree size|^gate balance: .*(mean .* after|gates)|ERROR|Error"
	for corner in slow fast; do \
	  DRB_CORNER=$$corner $(OPENROAD) flow/forward_measure.tcl > $(FLOW_DIR)/5_forward_$$corner.log 2>&1 & \
	done; wait
	set -o pipefail; $(OPENROAD) flow/forward_trim.tcl 2>&1 | tee $(FLOW_DIR)/5_forward_trim.log | grep -E "^forward:|ERROR|Error"

# Hold is repaired once more with the shift constraints
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_2_cts_trim.odb $(call stamp,$(FLOW_COMMON) flow/shift_hold.tcl \
		flow/port_report.tcl constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(FLOW_DIR)/5_shift_hold.log | grep -E "^worst|^shift hold|ERROR|Error"
	$(MAKE) --no-print-directory ports STAGE=5_cts

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/5_cts.odb $(call stamp,$(FLOW_COMMON) flow/global_route.tcl \
		flow/timing_report.tcl constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/6_global_route.log | \
	  grep -E "^6_global_route|overflow|ERROR|Error"
	$(MAKE) --no-print-directory ports STAGE=6_global_route

# Detailed routing is the long stage: about an hour and a half with six threads
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_global_route.odb $(call stamp,$(FLOW_COMMON) flow/route.tcl)
	set -o pipefail; $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/7_route.log | grep -E "violations|ERROR|Error"

# Post-route repair, a round a mode: the flow's own mode with the forwarded ports' trim, setup
# in MBIST, shift-mode hold, and setup in MBIST once more, each on parasitics extracted from
# the database before it. The first MBIST round leaves its nets to the shift round's detailed
# routing. The last one sizes the paths that end short after the shift round's routing (run
# 38: -0.030 ns by sign-off at the west retransmit engine's acked, +0.063 ns in run 37). Then
# every mode and corner alone.
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_route.odb $(call stamp,$(FLOW_COMMON) flow/eco.tcl flow/extract.tcl \
		flow/rc.tcl flow/mode_timing.tcl flow/forward_ports.tcl flow/port_report.tcl flow/rebuffer_chains.tcl \
		constraints/drb_chip.sdc)
	$(MAKE) --no-print-directory modes STAGE=7_route
	for corner in slow fast; do \
	  DRB_STAGE=7_route DRB_CORNER=$$corner $(OPENROAD) flow/forward_ports.tcl > $(FLOW_DIR)/7_route_forward_$$corner.log 2>&1 & \
	done; wait
	grep -q '^fine' $(FLOW_DIR)/7_route_forward_slow.txt && grep -q '^fine' $(FLOW_DIR)/7_route_forward_fast.txt
	set -o pipefail; DRB_MODE=flow DRB_FROM=7_route DRB_TO=7_1_eco DRB_ROUTE=1 $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_DIR)/7_1_eco.log | grep -E "^7_1_eco|Number of violations|ERROR|Error"
	DRB_STAGE=7_1_eco $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/7_1_eco_extract.log 2>&1
	set -o pipefail; DRB_MODE=mbist DRB_FROM=7_1_eco DRB_TO=7_2_eco DRB_ROUTE=0 $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_DIR)/7_2_eco.log | grep -E "^7_2_eco|Number of violations|ERROR|Error"
	DRB_STAGE=7_2_eco $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/7_2_eco_extract.log 2>&1
	set -o pipefail; DRB_MODE=shift DRB_FROM=7_2_eco DRB_TO=7_3_eco DRB_ROUTE=1 $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_DIR)/7_3_eco.log | grep -E "^7_3_eco|Number of violations|ERROR|Error"
	DRB_STAGE=7_3_eco $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/7_3_eco_extract.log 2>&1
	set -o pipefail; DRB_MODE=mbist DRB_FROM=7_3_eco DRB_TO=7_eco DRB_ROUTE=1 $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_DIR)/7_eco.log | grep -E "^7_eco|Number of violations|ERROR|Error"
	$(MAKE) --no-print-directory modes STAGE=7_eco
	$(MAKE) --no-print-directory ports STAGE=7_eco

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_eco.odb $(call stamp,$(FLOW_COMMON) flow/final.tcl flow/rc.tcl \
		flow/timing_report.tcl constraints/drb_chip.sdc)
	set -o pipefail; $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log | grep -E "^final|ERROR|Error"
	$(MAKE) --no-print-directory ports STAGE=final

# Extracted timing of a routed stage in each mode and corner alone
MODES := func mbist shift
MODE_LOGS = $(foreach mode,$(MODES),$(FLOW_DIR)/$(STAGE)_$(mode)_slow.log $(FLOW_DIR)/$(STAGE)_$(mode)_fast.log)

.PHONY: modes
modes:
	DRB_STAGE=$(STAGE) $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/$(STAGE)_extract.log 2>&1
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    DRB_STAGE=$(STAGE) DRB_MODE=$$mode DRB_CORNER=$$corner $(OPENROAD) flow/mode_timing.tcl \
	      > $(FLOW_DIR)/$(STAGE)_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	grep -h "^$(STAGE) " $(MODE_LOGS)

# Port timing of a stage in each corner alone
.PHONY: ports
ports:
	for corner in slow fast; do \
	  DRB_STAGE=$(STAGE) DRB_CORNER=$$corner $(OPENROAD) flow/port_report.tcl > $(FLOW_DIR)/$(STAGE)_ports_$$corner.log 2>&1 & \
	done; wait
	cat $(FLOW_DIR)/$(STAGE)_ports_slow.rpt $(FLOW_DIR)/$(STAGE)_ports_fast.rpt

# GDS: stream with the seal ring, metal fill from the kit's script, then our own active and
# poly fill and more metal fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE := $(shell sed -n 's/^set die_size //p' flow/settings.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call stamp,flow/gds_stream.py flow/gds_fill.py \
		flow/gds_picture.py)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd output=$(FLOW_DIR)/sealring.gds > $(FLOW_DIR)/gds_sealring.log 2>&1
	klayout -b -r flow/gds_stream.py -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref -rd build=$(FLOW_DIR) > $(FLOW_DIR)/gds_stream.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FLOW_DIR)/metal_fill.gds -rd no_activ \
	  $(FLOW_DIR)/stream.gds > $(FLOW_DIR)/gds_metal_fill.log 2>&1
	klayout -b -r flow/gds_fill.py -rd build=$(FLOW_DIR) > $(FLOW_DIR)/gds_fill.log 2>&1
	klayout -zz -r flow/gds_picture.py -rd gds=$@ -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd picture=runs/drb_chip_final.png > $(FLOW_DIR)/gds_picture.log 2>&1

# Hand-off views: the GDS that sign-off reads, netlists, LEF abstract, SPEF and a timing
# model for each corner, and the SDC of each mode
VIEWS := build/views
VIEW_FILES := drb_chip.gds drb_chip.v drb_chip_pg.v drb_chip.lef \
  $(foreach corner,slow typ fast,drb_chip_$(corner).spef drb_chip_$(corner).lib) \
  $(foreach mode,$(MODES),drb_chip_$(mode).sdc)

views: $(FLOW_DIR)/final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FLOW_DIR)/final.gds $(VIEWS)/drb_chip.gds
	DRB_VIEW=abstract $(OPENROAD) flow/views.tcl > $(VIEWS)/abstract.log 2>&1
	for corner in slow typ fast; do \
	  DRB_VIEW=liberty DRB_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(VIEWS)/liberty_$$corner.log 2>&1 & \
	done; wait
	for mode in $(MODES); do \
	  DRB_VIEW=sdc DRB_MODE=$$mode $(OPENROAD) flow/views.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 & \
	done; wait
	for file in $(VIEW_FILES); do test -s $(VIEWS)/$$file || { echo "views: $$file missing"; exit 1; }; done
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"
