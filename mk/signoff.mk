.PHONY: signoff signoff-base signoff-eco checks-base checks-eco release

# SIGN-OFF
# Both revisions, each level recorded in runs/signoff.csv, then the project's own checks on both
# layouts. The revised revision is the ECO on the base revision's final database. The two levels'
# checks write into folders of their own, so that make -j 2 can run them side by side.
SIGNOFF_JOBS ?= 8
# --record writes each level's figures to runs/signoff.csv. The sign-off command takes --release
# only in a run of its own, which compares its figures with the recorded ones (make release).
SIGNOFF_FLAGS ?= --record

signoff: signoff-base signoff-eco checks-base checks-eco

signoff-base: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	signoff run signoff/huningue.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco: eco-layout eco-tests
	signoff run signoff/huningue_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

checks-base: $(RESULTS)/6_final.odb
	$(MAKE) formal
	$(MAKE) xcheck
	$(MAKE) scan-sim
	$(MAKE) clock-report
	$(MAKE) check-floorplan

checks-eco: eco-layout
	$(MAKE) eco-rtl
	$(MAKE) xcheck XCHECK_RTL=$(ECO_RTL_ROOT)/rtl XCHECK_WORK=build/xcheck-eco
	SCAN_SIM_WORK=build/scan_sim-eco $(MAKE) scan-sim SCAN_DESIGN=$(ECO_RESULTS)/6_final.odb \
	  SCAN_CHAIN_LIST=$(ECO_RESULTS)/scan_chains.txt
	CLOCK_REPORT_DIR=build/clock_report-eco $(MAKE) clock-report CLOCK_DESIGN=$(ECO_RESULTS)/6_final.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(ECO_RESULTS)/6_final.odb \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# RELEASE
# The release bars on both levels, against the figures that make signoff recorded and committed.
release:
	signoff run signoff/huningue.toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/huningue_eco.toml -j $(SIGNOFF_JOBS) --release
