FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_VARIANT ?= base
export TMPDIR = /tmp

WORK = build/flow
RESULTS = $(WORK)/results/sky130hd/huningue/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(WORK)

RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/huningue.sdc
CONFIG = flow/config.mk

.PHONY: all synth floorplan place cts route final views early check-floorplan clean-flow
all: place

# SRAM VIEWS
# The flow reads copies of the kit's SRAM views. The Liberty copy drops the 0.04 ns slew limit of the
# address and mask pins, which stops repair at ss (the SDC limit binds there instead). The LEF copy
# gives every input pin a gate area, because the kit's LEF has none and antenna repair would
# otherwise not see the SRAM inputs.
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS = $(foreach sram,$(SRAMS),build/views/$(sram).lef build/views/$(sram)_TT_1p8V_25C.lib)

views: $(VIEWS)

build/views/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

build/views/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGES
# Each stage runs again when its own scripts change, and the stages after it follow.
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# Only the synthesis settings of the configuration, and those given on the command line, make a new
# netlist. Their stamp is rewritten when they change.
SYNTH_STAMP = $(WORK)/synth_settings.$(FLOW_VARIANT)
SYNTH_SETTINGS := $(shell grep -E '^export (SYNTH_|ABC_|ADDER_|VERILOG_|ADDITIONAL_LIBS|DESIGN_NAME)' $(CONFIG)) $(MAKEOVERRIDES)
$(shell mkdir -p $(WORK); echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_STAMP) || echo '$(SYNTH_SETTINGS)' > $(SYNTH_STAMP))

$(RESULTS)/1_2_yosys.v: $(RTL) $(SYNTH_STAMP) $(VIEWS)
	$(ORFS) do-yosys-canonicalize do-yosys

# A constraint change needs no new netlist, only a new copy beside it.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC)
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(CONFIG) flow/plan.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
                            flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/control_region.tcl \
                         flow/detail_place.tcl flow/padding.tcl
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/post_cts.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# CHECKS
early: $(RESULTS)/3_place.odb
	signoff run signoff/huningue.toml --early $<

FLOORPLAN_STAGE ?= place
check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	  FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK)/results/sky130hd/huningue/$(FLOW_VARIANT) $(WORK)/logs/sky130hd/huningue/$(FLOW_VARIANT) \
	  $(WORK)/reports/sky130hd/huningue/$(FLOW_VARIANT) $(WORK)/objects/sky130hd/huningue/$(FLOW_VARIANT)

include $(wildcard mk/*.mk)
