# SCAN SHIFT CHECK
# Shifts a pattern through every chain of the routed netlist in Poppy (tools/scan_check.sh).
TOP            ?= snipefly_tob
BUILD          ?= build
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_CHECK_DIR ?= $(BUILD)/scan_check

.PHONY: scan-check

scan-check:
	SCAN_DEFINES='$(DEFINES)' tools/scan_check.sh $(SCAN_NETLIST) $(SCAN_CHECK_DIR)
