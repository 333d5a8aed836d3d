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
# when it is given
MBIST_NETLIST ?=
MACROS := 0 1 2 3 4 5 6
check-mbist-fault:
	for macro in $(MACROS); do \
	  CHECK_NAME="MBIST fault check, macro $$macro" CHECK_DRIVER=tests/cases/drb_mbist_fault_driver.sv \
	    CHECK_LABEL=mbist_fault_$$macro CHECK_PLUSARGS=+macro=$$macro scripts/check_icarus.sh $(MBIST_NETLIST) \
	    || exit 1; \
	done

check-scan-shift:
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# one power run for each workload, on the final layout
check-idle-power:
	signoff run signoff/$(TOP).toml --only power --out $(POWER_OUT)/power_workload
	signoff run signoff/$(TOP).toml --only power -D power_run=test=idle -D power_from=idle_start_ns \
		-D power_to=idle_end_ns --out $(POWER_OUT)/power_idle
	python3 scripts/check_idle_power.py --workload $(POWER_OUT)/power_workload/report.json \
		--idle $(POWER_OUT)/power_idle/report.json
