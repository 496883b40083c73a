.PHONY: clock-report

# CLOCK TREE
# CLOCK_DESIGN may be any database with a built tree. A SPEF per corner is read where given
# (CLOCK_SPEF_slow, CLOCK_SPEF_typical, CLOCK_SPEF_fast), otherwise parasitics are estimated.
CLOCK_DESIGN ?= $(RESULTS)/6_final.odb
CLOCK_SDC ?= $(SDC)
CLOCK_LIMIT_NS ?= 3.0

clock-report:
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) CLOCK_SDC=$(CLOCK_SDC) CLOCK_LIMIT_NS=$(CLOCK_LIMIT_NS) \
	  CLOCK_SPEF_slow=$(CLOCK_SPEF_slow) CLOCK_SPEF_typical=$(CLOCK_SPEF_typical) CLOCK_SPEF_fast=$(CLOCK_SPEF_fast) \
	  scripts/clock_report.sh $(CLOCK_DESIGN)
