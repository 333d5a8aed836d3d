# Own checks, beside what signoff measures

TOP ?= drb_chip
RESET_X_NETLIST ?= build/drb_chip/1_synth.v
SCAN_NETLIST ?= build/drb_chip/final.v
SCAN_CHAINS ?= build/drb_chip/scan_chains.txt
POWER_OUT ?= build/signoff

.PHONY: check-reset-x check-mbist-fault check-scan-shift check-idle-power

check-reset-x:
	scripts/check_icarus.sh
	scripts/check_icarus.sh $(RESET_X_NETLIST)

# MBIST with one bit of each macro's read data stuck in turn, on the RTL and on MBIST_NETLIST
# when it is given. The netlist must be the final layout's, whose register delays it takes.
MBIST_NETLIST ?=
MBIST_SDF := build/checks/final_registers_slow.sdf
MACROS := 0 1 2 3 4 5 6
check-mbist-fault: $(if $(MBIST_NETLIST),$(MBIST_SDF))
	for macro in $(MACROS); do \
	  CHECK_NAME="MBIST fault check, macro $$macro" CHECK_DRIVER=tests/cases/drb_mbist_fault_driver.sv \
	    CHECK_LABEL=mbist_fault_$$macro CHECK_PLUSARGS=+macro=$$macro CHECK_SDF=$(if $(MBIST_NETLIST),$(MBIST_SDF)) \
	    scripts/check_icarus.sh $(MBIST_NETLIST) || exit 1; \
	done

# The SDF follows the layout's netlist and SPEF, not the final stage's target, so that the check
# never starts the flow
$(MBIST_SDF): build/drb_chip/final.v build/drb_chip/final_slow.spef flow/sdf.tcl
	mkdir -p $(@D)
	DRB_SDF=$@ $(OPENROAD) flow/sdf.tcl > build/checks/sdf.log 2>&1

check-scan-shift:
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# one power run for each workload, on the final layout
check-idle-power:
	signoff run signoff/$(TOP).toml --only power --out $(POWER_OUT)/power_workload
	signoff run signoff/$(TOP).toml --only power -D power_run=test=idle -D power_from=idle_start_ns \
		-D power_to=idle_end_ns --out $(POWER_OUT)/power_idle
	python3 scripts/check_idle_power.py --workload $(POWER_OUT)/power_workload/report.json \
		--idle $(POWER_OUT)/power_idle/report.json
