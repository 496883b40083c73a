.PHONY: header-paths

# HEADER-TAKE PATHS
# The worst setup paths into the activation SRAMs' csb0 pins and the row-ready registers, at ss in
# func mode on each revision's final database and the flow's SPEF, side by side. The revised
# revision's bank compare sits on the header take that feeds them. The target builds nothing: it
# reads the final databases in HEADER_BASE and HEADER_ECO.
HEADER_PATHS = build/header_paths
HEADER_BASE ?= $(RESULTS)
HEADER_ECO ?= $(ECO_RESULTS)
header_path_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(filter %.lib,$(VIEWS))

header-paths: $(VIEWS)
	mkdir -p $(HEADER_PATHS)
	for pair in base:$(HEADER_BASE) eco:$(HEADER_ECO); do \
	  revision=$${pair%%:*}; results=$${pair#*:}; \
	  test -f $$results/6_final.odb -a -f $$results/6_final.spef || { echo "header-paths: no final database in $$results"; exit 1; }; \
	  PATH_DESIGN=$$results/6_final.odb PATH_SDC=$(SDC) PATH_SPEF=$$results/6_final.spef \
	    PATH_LIBERTY="$(header_path_liberty)" openroad -no_init -no_splash -exit -threads 4 \
	    scripts/header_path_report.tcl > $(HEADER_PATHS)/$$revision.log 2>&1 || exit 1; \
	  grep -q '^END$$' $(HEADER_PATHS)/$$revision.log || { echo "header-paths: $$revision did not finish"; exit 1; }; \
	  ! grep '^FAIL' $(HEADER_PATHS)/$$revision.log || exit 1; \
	  grep '^PATH' $(HEADER_PATHS)/$$revision.log | awk '{ print $$2, $$3, $$4 }' > $(HEADER_PATHS)/$$revision.txt; \
	done
	paste -d ' ' $(HEADER_PATHS)/base.txt $(HEADER_PATHS)/eco.txt | \
	  awk 'BEGIN { print "target base_slack_ns base_cells eco_slack_ns eco_cells" } \
	    $$1 != $$4 { print "header-paths: targets differ"; exit 1 } { print $$1, $$2, $$3, $$5, $$6 }' \
	  > $(HEADER_PATHS)/report.txt
	cat $(HEADER_PATHS)/report.txt
	! grep -q 'targets differ' $(HEADER_PATHS)/report.txt
