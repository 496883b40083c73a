.PHONY: critical-paths

# CRITICAL PATHS
# The sign-off's own extraction writes one SPEF per corner, named after the corner.
CRITICAL_DESIGN ?= $(RESULTS)/6_final.odb
CRITICAL_SPEF_DIR ?= build/signoff/huningue/parasitics
CRITICAL_REPORT_DIR ?= build/critical_paths
CRITICAL_SDC ?= $(SDC)
CRITICAL_SIGNOFF ?= signoff/huningue.toml
CRITICAL_VIEWS ?= build/views
CRITICAL_THREADS ?= 4

critical-paths:
	PDK_ROOT=$(PDK_ROOT) CRITICAL_SDC=$(CRITICAL_SDC) CRITICAL_SPEF_DIR=$(CRITICAL_SPEF_DIR) \
	  CRITICAL_SIGNOFF=$(CRITICAL_SIGNOFF) CRITICAL_VIEWS=$(CRITICAL_VIEWS) CRITICAL_THREADS=$(CRITICAL_THREADS) \
	  CRITICAL_REPORT_DIR=$(CRITICAL_REPORT_DIR) scripts/critical_paths.sh $(CRITICAL_DESIGN)
