.PHONY: scan-sim xcheck

# SCAN SHIFT
# SCAN_DESIGN may also be a placed database or a netlist.
SCAN_DESIGN ?= $(RESULTS)/6_final.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

scan-sim: $(SCAN_DESIGN)
	PDK_ROOT=$(PDK_ROOT) scripts/scan_shift_sim.sh $(SCAN_DESIGN) $(SCAN_CHAINS)

# FOUR-STATE RTL
xcheck:
	PDK_ROOT=$(PDK_ROOT) scripts/xcheck.sh
