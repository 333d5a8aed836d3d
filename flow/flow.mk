# Implementation flow through placement. Each stage is a file target on its own database,
# so make reruns only the stages whose inputs changed.

FLOW_DIR := build/drb_chip
THREADS ?= 6
OPENROAD := openroad -no_init -threads $(THREADS) -exit

DRB_RTL := rtl/drb_pkg.sv $(filter-out rtl/drb_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl

.PHONY: synth floorplan place check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR):
	mkdir -p $@

$(FLOW_DIR)/1_synth.v: $(DRB_RTL) flow/synth.tcl flow/abc.script | $(FLOW_DIR)
	set -o pipefail; DRB_RTL="$(DRB_RTL)" yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_DIR)/1_synth.log > /dev/null

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
		flow/pads.tcl flow/pdn.tcl
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log | grep -E "utilization|ERROR|Error"

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/place_report.tcl flow/picture.tcl \
		constraints/drb_chip.sdc
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/3_place.log | grep -E "utilization|^wns|^tns|ERROR|Error"
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/3_place_picture.log 2>&1

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
