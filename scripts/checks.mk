# Own checks, beside what signoff measures

TOP ?= drb_chip
RESET_X_NETLIST ?= build/drb_chip/1_synth.v
SCAN_NETLIST ?= build/drb_chip/final.v
SCAN_CHAINS ?= build/drb_chip/scan_chains.txt
POWER_OUT ?= build/signoff

.PHONY: check-reset-x check-scan-shift check-idle-power

check-reset-x:
	scripts/check_reset_x.sh
	scripts/check_reset_x.sh $(RESET_X_NETLIST)

check-scan-shift:
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# one power run for each workload, on the final layout
check-idle-power:
	signoff run signoff/$(TOP).toml --only power --out $(POWER_OUT)/power_workload
	signoff run signoff/$(TOP).toml --only power -D power_run=test=idle -D power_from=idle_start_ns \
		-D power_to=idle_end_ns --out $(POWER_OUT)/power_idle
	python3 scripts/check_idle_power.py --workload $(POWER_OUT)/power_workload/report.json \
		--idle $(POWER_OUT)/power_idle/report.json
