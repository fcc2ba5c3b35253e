CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= build/mesolite_spr/6_final.v
XCHECK_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-shift xcheck xcheck-netlist

# SIMULATOR CHECKS
scan-shift:
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

xcheck:
	bash tools/xcheck.sh "" $(CHECKS_DIR)/xcheck_rtl

xcheck-netlist:
	bash tools/xcheck.sh $(XCHECK_NETLIST) $(CHECKS_DIR)/xcheck_netlist
