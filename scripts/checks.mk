# Project checks beyond sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Inputs, by default the final views of the design that DESIGN selects
CHECK_DESIGN ?= $(if $(DESIGN),$(DESIGN),iliamna_pc)
CHECK_VARIANT ?= $(if $(FLOW_VARIANT),$(FLOW_VARIANT),lanes4)
CHECK_STAGES ?= $(CHECKS_ROOT)/build/flow/$(CHECK_VARIANT)
CHECK_RTL ?= $(if $(DESIGN_RTL),$(DESIGN_RTL),$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.v)))
FINAL_NETLIST ?= $(CHECK_STAGES)/10_final.v
FINAL_SPEF ?= $(CHECK_STAGES)/$(CHECK_DESIGN)_slow.spef
FINAL_GDS ?= $(CHECK_STAGES)/10_final.gds
SCAN_REPORT ?= $(CHECKS_ROOT)/build/flow/logs/$(CHECK_VARIANT)/place.log
RESET_X_NETLIST ?= $(FINAL_NETLIST)
STALL_NETLIST ?= $(FINAL_NETLIST)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(FINAL_SPEF)
POWER_STAGE ?= final
SCAN_NETLIST ?= $(FINAL_NETLIST)

# Work folders, with the derivative's named after it (stall_2l for iliamna_pc_2l)
CHECK_WORK ?= $(CHECKS_ROOT)/build/checks
CHECK_SUFFIX := $(patsubst iliamna_pc%,%,$(CHECK_DESIGN))

.PHONY: own-checks check-reset-x check-stall check-power check-topmetal2 check-scan

# Unknown control outputs after reset, on the RTL and on the netlist
check-reset-x:
	RESET_X_WORK=$(CHECK_WORK)/reset_x$(CHECK_SUFFIX)/rtl $(CHECKS_ROOT)/scripts/check_reset_x.sh \
	    --design $(CHECK_DESIGN) $(CHECK_RTL)
	RESET_X_WORK=$(CHECK_WORK)/reset_x$(CHECK_SUFFIX)/netlist $(CHECKS_ROOT)/scripts/check_reset_x.sh \
	    --design $(CHECK_DESIGN) --netlist $(RESET_X_NETLIST)

# Pipeline freeze in the cycle after a waiting beat
check-stall:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_stall_response.py $(STALL_NETLIST) --design $(CHECK_DESIGN) \
	    --work $(CHECK_WORK)/stall$(CHECK_SUFFIX)

# Standard-cell power while stalled against full load
check-power:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_stalled_power.py $(POWER_NETLIST) --design $(CHECK_DESIGN) \
	    --stage $(POWER_STAGE) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(CHECK_WORK)/power$(CHECK_SUFFIX)

# Nothing on TopMetal2, and wide top-metal lines kept apart
check-topmetal2:
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_topmetal2.py $(FINAL_GDS)

# Shift through every scan chain
check-scan:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_scan_shift.py $(SCAN_NETLIST) --design $(CHECK_DESIGN) \
	    $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) --work $(CHECK_WORK)/scan$(CHECK_SUFFIX)

# Run every check even when one fails, then fail if any did
own-checks:
	@failed=""; \
	for target in check-floorplan clock-report check-reset-x check-stall check-power check-topmetal2 check-scan check-views; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; echo "FAIL"; exit 1; fi; \
	echo "own-checks: every check passed"; echo "PASS"

# Read paths, read-data pin loads and write-pin hold of the SRAMs, at placement or global route
SRAM_REPORT_ODB ?= $(CHECK_STAGES)/6_placed.odb
SRAM_REPORT_PARASITICS ?= placement
SRAM_REPORT_THREADS ?= 2
.PHONY: sram-report
sram-report:
	$(FLOW_ENV) FLOW_THREADS=$(SRAM_REPORT_THREADS) SRAM_REPORT_ODB=$(SRAM_REPORT_ODB) \
	    SRAM_REPORT_PARASITICS=$(SRAM_REPORT_PARASITICS) \
	    $(OPENROAD) -exit -no_init -threads $(SRAM_REPORT_THREADS) $(CHECKS_ROOT)/scripts/sram_path_report.tcl
