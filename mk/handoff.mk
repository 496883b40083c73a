.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-pins

# HAND-OFF VIEWS
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_NAME ?= huningue
HANDOFF_SDC ?= constraints/huningue.sdc
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SIGNOFF_CORNER = ss_100C_1v60

handoff_cell_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
handoff_macro_libs = $(filter %.lib,$(VIEWS))

# Extraction rules by corner, as sign-off pairs them
handoff_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(handoff_rc_$(1)).calibre
handoff_rc_ss_100C_1v60 = max
handoff_rc_tt_025C_1v80 = nom
handoff_rc_ff_n40C_1v95 = min

# openroad(SCRIPT): a hand-off session, logged beside the other work files
handoff_openroad = openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS) \
  -log $(HANDOFF_WORK)/$(@F).log scripts/handoff_$(1).tcl

# A failed or empty step leaves no output behind, so the next run cannot take it as done.
handoff_clean = || { rm -f $@; exit 1; }

HANDOFF_VIEWS = \
  $(HANDOFF)/$(HANDOFF_NAME).gds \
  $(HANDOFF)/$(HANDOFF_NAME).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).lib) \
  $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).spef) \
  $(HANDOFF)/$(HANDOFF_NAME)_func.sdc $(HANDOFF)/$(HANDOFF_NAME).sdc \
  $(HANDOFF)/$(HANDOFF_NAME)_pins.txt

handoff: $(HANDOFF_VIEWS)
handoff-gds: $(HANDOFF)/$(HANDOFF_NAME).gds
handoff-lef: $(HANDOFF)/$(HANDOFF_NAME).lef
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).lib)
handoff-netlist: $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_power.v
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).spef)
handoff-sdc: $(HANDOFF)/$(HANDOFF_NAME)_func.sdc $(HANDOFF)/$(HANDOFF_NAME).sdc
handoff-pins: $(HANDOFF)/$(HANDOFF_NAME)_pins.txt

# GDS
$(HANDOFF)/$(HANDOFF_NAME).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@ && test -s $@ $(handoff_clean)

# ABSTRACT
$(HANDOFF)/$(HANDOFF_NAME).lef: $(HANDOFF_ODB) scripts/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_OUTPUT=$@ $(call handoff_openroad,lef) && grep -q '^MACRO ' $@ $(handoff_clean)

# PARASITICS
$(HANDOFF)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_ODB) scripts/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_RULES=$(call handoff_rules,$*) HANDOFF_OUTPUT=$@ \
	  $(call handoff_openroad,spef) && grep -q '^\*D_NET ' $@ $(handoff_clean)

# TIMING MODELS
# write_timing_model folds an input's driving cell into every arc from that input, the clock port's
# included. Each session therefore reads a copy of the constraints without set_driving_cell, made at
# run time, and stops when there is no such command to remove.
$(HANDOFF)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_ODB) $(HANDOFF)/$(HANDOFF_NAME)_%.spef $(HANDOFF_SDC) \
                                  $(call handoff_cell_lib,%) $(handoff_macro_libs) scripts/handoff_liberty.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_LIBS="$(filter %.lib,$^)" HANDOFF_SPEF=$(word 2,$^) HANDOFF_CONSTRAINTS=$(word 3,$^) \
	  HANDOFF_MODEL_CONSTRAINTS=$(HANDOFF_WORK)/$(HANDOFF_NAME)_$*_model.sdc HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* \
	  HANDOFF_OUTPUT=$@ $(call handoff_openroad,liberty) && grep -q '^ *cell *(' $@ $(handoff_clean)

# NETLISTS
$(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_power.v &: $(HANDOFF_ODB) scripts/handoff_netlist.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v HANDOFF_POWER_NETLIST=$(HANDOFF)/$(HANDOFF_NAME)_power.v \
	  $(call handoff_openroad,netlist) \
	  && grep -q '^module ' $(HANDOFF)/$(HANDOFF_NAME).v && grep -q '^module ' $(HANDOFF)/$(HANDOFF_NAME)_power.v \
	  || { rm -f $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_power.v; exit 1; }

# CONSTRAINTS
# The func-mode constraints as sign-off reads them, at the sign-off corner
$(HANDOFF)/$(HANDOFF_NAME)_func.sdc: $(HANDOFF_ODB) $(HANDOFF)/$(HANDOFF_NAME)_$(HANDOFF_SIGNOFF_CORNER).spef $(HANDOFF_SDC) \
                                     $(call handoff_cell_lib,$(HANDOFF_SIGNOFF_CORNER)) $(handoff_macro_libs) scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_LIBS="$(filter %.lib,$^)" HANDOFF_SPEF=$(word 2,$^) HANDOFF_CONSTRAINTS=$(word 3,$^) \
	  HANDOFF_OUTPUT=$@ $(call handoff_openroad,sdc) && grep -q '^create_clock ' $@ $(handoff_clean)

$(HANDOFF)/$(HANDOFF_NAME).sdc: $(HANDOFF_SDC)
	mkdir -p $(@D)
	cp $< $@ && test -s $@ $(handoff_clean)

# PIN ORDER
$(HANDOFF)/$(HANDOFF_NAME)_pins.txt: $(HANDOFF_ODB) scripts/handoff_pins.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_OUTPUT=$@ $(call handoff_openroad,pins) && test -s $@ $(handoff_clean)
