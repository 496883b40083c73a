.PHONY: scan-sim xcheck

# SCAN SHIFT
# SCAN_DESIGN may also be a placed database or a netlist. The chain list's variable is not named
# SCAN_CHAINS, which is a flow setting: given on a command line, that name changed the hash of
# every stage's stamp and so rebuilt the flow.
SCAN_DESIGN ?= $(RESULTS)/6_final.odb
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt

scan-sim: $(SCAN_DESIGN)
	PDK_ROOT=$(PDK_ROOT) scripts/scan_shift_sim.sh $(SCAN_DESIGN) $(SCAN_CHAIN_LIST)

# FOUR-STATE RTL
xcheck:
	PDK_ROOT=$(PDK_ROOT) scripts/xcheck.sh
