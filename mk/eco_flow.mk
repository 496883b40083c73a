.PHONY: eco-synth eco-layout eco-picture

# REVISED REVISION
# The ECO runs in a flow variant of its own, beside the base revision's variants: metal83 (the
# default, a metal-only ECO on variant grade83), metal (the same on variant spares) or eco (release
# 1.0, a placed ECO on variant base). ECO_BASE_VARIANT names the variant whose routed
# database it patches.
ECO_VARIANT ?= $(if $(filter grade83,$(FLOW_VARIANT)),metal83,metal)
ECO_BASE_VARIANT ?= $(FLOW_VARIANT)
ECO_RESULTS = $(WORK)/results/sky130hd/huningue/$(ECO_VARIANT)
ECO_BASE_RESULTS = $(WORK)/results/sky130hd/huningue/$(ECO_BASE_VARIANT)
# The thread count goes to the flow's own make only. Given on this make's command line, NUM_CORES
# would change the hash of every stamp of the base revision and so rebuild it.
ECO_THREADS ?= 4
ECO_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(WORK) NUM_CORES=$(ECO_THREADS)
eco_stage = $(ECO_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) ECO_BASE_VARIANT=$(ECO_BASE_VARIANT)

# SYNTHESIS
# The patched copy goes through the base revision's Yosys settings unchanged, so that registers
# keep the names that they have in the base netlist.
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(RTL) $(ECO_RTL_PATCH) $(SYNTH_STAMP) $(VIEWS)
	$(MAKE) --no-print-directory -f mk/eco.mk eco-rtl
	$(ECO_ORFS) do-yosys-canonicalize do-yosys VERILOG_FILES="$$(echo $(ECO_RTL_ROOT)/rtl/*.sv)"

# LAYOUT
# eco/layout.tcl patches the base revision's final database and routes the changed nets;
# eco/timing.tcl judges it on parasitics extracted in a session of their own; eco/antenna.tcl
# adds diodes and filler. The flow's own steps then write the final database, netlist and GDS,
# and eco/report.tcl lists the cells added, moved, resized and removed. Each target is removed
# first, so that a failed step leaves nothing behind for the next.
eco-layout: $(ECO_RESULTS)/6_final.gds $(WORK)/reports/sky130hd/huningue/$(ECO_VARIANT)/6_eco_cells.rpt

ECO_BASE_FILES = $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_BASE_RESULTS)/scan_chains.txt

# The base revision's SDC and chain list come with its final database.
$(ECO_BASE_RESULTS)/6_final.sdc $(ECO_BASE_RESULTS)/scan_chains.txt: $(ECO_BASE_RESULTS)/6_final.odb
	test -f $@

# Every ECO variant whose name begins with metal (metal, or a trial such as metalb) is a metal-only
# ECO, and any other runs the placed ECO.
ifeq ($(filter metal%,$(ECO_VARIANT)),)
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE_FILES) eco/layout.tcl eco/netlist_patch.py \
    eco/repair.tcl eco/route.tcl flow/padding.tcl flow/plan.tcl
	rm -f $@ $(ECO_RESULTS)/6_final.gds
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(call eco_stage,eco/layout.tcl,5_3_eco_layout)
	test -f $@

$(ECO_RESULTS)/5_3_eco2.odb: $(ECO_RESULTS)/5_3_eco.odb eco/timing.tcl eco/repair.tcl eco/route.tcl flow/extract.tcl
	rm -f $@
	$(call eco_stage,flow/extract.tcl,5_3_eco_extract) EXTRACT_ODB=5_3_eco.odb
	$(call eco_stage,eco/timing.tcl,5_3_eco_timing)
	test -f $@

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_RESULTS)/5_3_eco2.odb eco/antenna.tcl eco/route.tcl flow/net_names.tcl flow/extract.tcl
	rm -f $@
	$(call eco_stage,eco/antenna.tcl,5_3_eco_antenna)
	test -f $@

else
# METAL-ONLY ECO
# In variant metal the patch takes spare cells of the base database (flow variant spares): no cell
# is added, moved, removed or resized, and only changed nets are routed again. eco/metal_timing.tcl
# hands a read net's patch loads to the spare buffer beside its driver where the net misses a
# limit, and eco/metal_antenna.tcl joins spare diodes to nets over the antenna rule. Each of them
# routes with every other net's wire held (eco/held_route.tcl eco/held_scratch.tcl).
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE_FILES) eco/metal.tcl eco/dump_netlist.tcl \
    eco/netlist_patch.py eco/repair.tcl eco/route.tcl eco/held_route.tcl eco/held_scratch.tcl \
    flow/padding.tcl flow/plan.tcl
	rm -f $@ $(ECO_RESULTS)/6_final.gds
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(call eco_stage,eco/metal.tcl,5_3_eco_layout)
	test -f $@

# Two timing passes, each on parasitics extracted from its own input: the second mends what the
# first one's changes left over their limits, and routes nothing where there is nothing to mend.
$(ECO_RESULTS)/5_3_eco2.odb: $(ECO_RESULTS)/5_3_eco.odb eco/metal_timing.tcl eco/repair.tcl eco/route.tcl \
    eco/held_route.tcl eco/held_scratch.tcl flow/extract.tcl
	rm -f $@ $(ECO_RESULTS)/5_3_eco_timing1.odb
	$(call eco_stage,flow/extract.tcl,5_3_eco_extract) EXTRACT_ODB=5_3_eco.odb
	$(call eco_stage,eco/metal_timing.tcl,5_3_eco_timing) METAL_TIMING_INPUT=5_3_eco METAL_TIMING_OUTPUT=5_3_eco_timing1
	$(call eco_stage,flow/extract.tcl,5_3_eco_timing1_extract) EXTRACT_ODB=5_3_eco_timing1.odb
	$(call eco_stage,eco/metal_timing.tcl,5_3_eco_timing2) METAL_TIMING_INPUT=5_3_eco_timing1 METAL_TIMING_OUTPUT=5_3_eco2
	test -f $@

# The antenna step puts a base net's wire back from the base revision's final DEF.
$(ECO_BASE_RESULTS)/6_final.def: $(ECO_BASE_RESULTS)/6_final.odb
	test -f $@

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_RESULTS)/5_3_eco2.odb $(ECO_BASE_RESULTS)/6_final.def eco/metal_antenna.tcl eco/route.tcl \
    eco/held_route.tcl eco/held_scratch.tcl flow/net_names.tcl flow/extract.tcl
	rm -f $@
	$(call eco_stage,eco/metal_antenna.tcl,5_3_eco_antenna)
	test -f $@
endif

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_3_fillcell.odb
	rm -f $@
	$(ECO_ORFS) do-5_route do-5_route.sdc do-finish do-gds

$(WORK)/reports/sky130hd/huningue/$(ECO_VARIANT)/6_eco_cells.rpt: $(ECO_RESULTS)/6_final.gds eco/report.tcl
	$(call eco_stage,eco/report.tcl,6_eco_report)

# PICTURE
# The ECO's final database with the cells that the ECO added or used drawn as black squares. A placed
# ECO's cells are found by their names (its patch cells, load buffers, lock-up latches and diodes,
# and the three new registers). A metal-only ECO adds none, so the spares named in its
# spares_used.txt are drawn, after that record has been compared with the database.
ECO_PICTURE ?= runs/6_final_$(ECO_VARIANT).png
ECO_PICTURE_MARK = (^|/)patch_|/bank_idle\[|/write_both\$$
ECO_SPARES_USED ?= $(WORK)/objects/sky130hd/huningue/$(ECO_VARIANT)/eco/spares_used.txt
eco-picture: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $(ECO_PICTURE))
ifeq ($(filter metal%,$(ECO_VARIANT)),)
	openroad -python -no_splash -exit scripts/layout_picture.py $< $(ECO_PICTURE) '$(ECO_PICTURE_MARK)'
else
	openroad -python -no_splash -exit scripts/spare_record_check.py $< $(ECO_SPARES_USED) \
	  --patch $(dir $(ECO_SPARES_USED))patch.txt
	openroad -python -no_splash -exit scripts/layout_picture.py $< $(ECO_PICTURE) --used $(ECO_SPARES_USED)
endif
