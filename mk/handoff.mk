.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-pins

# HAND-OFF VIEWS
# Each revision has a folder of its own under HANDOFF: base from the final database of FLOW_VARIANT,
# eco from that of the ECO's variant. HANDOFF_REVISION narrows every target below to one of them.
HANDOFF ?= build/handoff
HANDOFF_REVISION ?= base eco
HANDOFF_NAME ?= huningue
HANDOFF_SDC ?= constraints/huningue.sdc
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SIGNOFF_CORNER = ss_100C_1v60
HANDOFF_MODES = func shift
HANDOFF_ECO_RESULTS = $(WORK)/results/sky130hd/huningue/$(ECO_VARIANT)

ifneq ($(filter-out base eco,$(HANDOFF_REVISION))$(if $(strip $(HANDOFF_REVISION)),,none),)
$(error HANDOFF_REVISION takes base, eco or both, not '$(HANDOFF_REVISION)')
endif

handoff_cell_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
handoff_macro_libs = $(filter %.lib,$(VIEWS))

# Extraction rules by corner, as sign-off pairs them
handoff_extraction = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(handoff_rc_$(1)).calibre
handoff_rc_ss_100C_1v60 = max
handoff_rc_tt_025C_1v80 = nom
handoff_rc_ff_n40C_1v95 = min

# openroad(SCRIPT): a hand-off session, logged in the work folder beside its views
handoff_openroad = openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS) \
  -log $(@D)/work/$(@F).log scripts/handoff_$(1).tcl

# A failed or empty step leaves no output behind, so the next run cannot take it as done.
handoff_clean = || { rm -f $@; exit 1; }

# VIEWS OF ONE FOLDER
handoff_gds = $(1)/$(HANDOFF_NAME).gds
handoff_lef = $(1)/$(HANDOFF_NAME).lef
handoff_liberty = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(HANDOFF_NAME)_$(corner).lib)
handoff_netlist = $(1)/$(HANDOFF_NAME).v $(1)/$(HANDOFF_NAME)_power.v
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(HANDOFF_NAME)_$(corner).spef)
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(1)/$(HANDOFF_NAME)_$(mode).sdc) $(1)/$(HANDOFF_NAME).sdc
handoff_pins = $(1)/$(HANDOFF_NAME)_pins.txt

HANDOFF_VIEWS = gds lef liberty netlist spef sdc pins
handoff_chosen = $(foreach revision,$(HANDOFF_REVISION),$(foreach view,$(1),$(call handoff_$(view),$(HANDOFF)/$(revision))))

handoff: $(call handoff_chosen,$(HANDOFF_VIEWS))
handoff-gds: $(call handoff_chosen,gds)
handoff-lef: $(call handoff_chosen,lef)
handoff-liberty: $(call handoff_chosen,liberty)
handoff-netlist: $(call handoff_chosen,netlist)
handoff-spef: $(call handoff_chosen,spef)
handoff-sdc: $(call handoff_chosen,sdc)
handoff-pins: $(call handoff_chosen,pins)

# handoff_views(FOLDER, RESULTS): the rules of one revision's folder
define handoff_views

# GDS
$(1)/$(HANDOFF_NAME).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@ && test -s $$@ $$(handoff_clean)

# ABSTRACT
# write_abstract_lef gives the pins no antenna figures, so they are added from the database to a copy
# of its output, which stays in the work folder.
$(1)/$(HANDOFF_NAME).lef: $(2)/6_final.odb scripts/handoff_lef.tcl scripts/handoff_antenna.py scripts/handoff_lef_check.py
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_OUTPUT=$$(@D)/work/$(HANDOFF_NAME)_abstract.lef $$(call handoff_openroad,lef) \
	  && HANDOFF_ODB=$$< HANDOFF_ABSTRACT=$$(@D)/work/$(HANDOFF_NAME)_abstract.lef HANDOFF_OUTPUT=$$@ \
	     openroad -python -no_splash -no_init -exit scripts/handoff_antenna.py \
	  && grep -q '^MACRO ' $$@ && $$(PYTHON) scripts/handoff_lef_check.py $$@ $$(handoff_clean)

# PARASITICS
$(1)/$(HANDOFF_NAME)_%.spef: $(2)/6_final.odb scripts/handoff_spef.tcl
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_RULES=$$(call handoff_extraction,$$*) HANDOFF_OUTPUT=$$@ \
	  $$(call handoff_openroad,spef) && grep -q '^\*D_NET ' $$@ $$(handoff_clean)

# TIMING MODELS
# write_timing_model folds an input's driving cell into every arc from that input, the clock port's
# included. Each session therefore reads a copy of the constraints without set_driving_cell, made at
# run time, and stops when there is no such command to remove.
$(1)/$(HANDOFF_NAME)_%.lib: $(2)/6_final.odb $(1)/$(HANDOFF_NAME)_%.spef $(HANDOFF_SDC) \
                            $(call handoff_cell_lib,%) $(handoff_macro_libs) scripts/handoff_liberty.tcl
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_LIBS="$$(filter %.lib,$$^)" HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_CONSTRAINTS=$$(word 3,$$^) \
	  HANDOFF_MODEL_CONSTRAINTS=$$(@D)/work/$(HANDOFF_NAME)_$$*_model.sdc HANDOFF_LIBRARY=$(HANDOFF_NAME)_$$* \
	  HANDOFF_OUTPUT=$$@ $$(call handoff_openroad,liberty) && grep -q '^ *cell *(' $$@ $$(handoff_clean)

# NETLISTS
$(1)/$(HANDOFF_NAME).v $(1)/$(HANDOFF_NAME)_power.v &: $(2)/6_final.odb scripts/handoff_netlist.tcl
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_NETLIST=$(1)/$(HANDOFF_NAME).v HANDOFF_POWER_NETLIST=$(1)/$(HANDOFF_NAME)_power.v \
	  $$(call handoff_openroad,netlist) \
	  && grep -q '^module ' $(1)/$(HANDOFF_NAME).v && grep -q '^module ' $(1)/$(HANDOFF_NAME)_power.v \
	  || { rm -f $(1)/$(HANDOFF_NAME).v $(1)/$(HANDOFF_NAME)_power.v; exit 1; }

# CONSTRAINTS
# Each mode as sign-off reads it, at the sign-off corner
$(foreach mode,$(HANDOFF_MODES),$(1)/$(HANDOFF_NAME)_$(mode).sdc): $(1)/$(HANDOFF_NAME)_%.sdc: $(2)/6_final.odb \
    $(1)/$(HANDOFF_NAME)_$(HANDOFF_SIGNOFF_CORNER).spef $(HANDOFF_SDC) \
    $(call handoff_cell_lib,$(HANDOFF_SIGNOFF_CORNER)) $(handoff_macro_libs) scripts/handoff_sdc.tcl
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_LIBS="$$(filter %.lib,$$^)" HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_CONSTRAINTS=$$(word 3,$$^) \
	  HANDOFF_MODE=$$* HANDOFF_OUTPUT=$$@ $$(call handoff_openroad,sdc) && grep -q '^create_clock ' $$@ $$(handoff_clean)

$(1)/$(HANDOFF_NAME).sdc: $(HANDOFF_SDC)
	mkdir -p $$(@D)
	cp $$< $$@ && test -s $$@ $$(handoff_clean)

# PIN ORDER
$(1)/$(HANDOFF_NAME)_pins.txt: $(2)/6_final.odb scripts/handoff_pins.tcl
	mkdir -p $$(@D)/work
	HANDOFF_ODB=$$< HANDOFF_OUTPUT=$$@ $$(call handoff_openroad,pins) && test -s $$@ $$(handoff_clean)

endef

$(eval $(call handoff_views,$(HANDOFF)/base,$(RESULTS)))
$(eval $(call handoff_views,$(HANDOFF)/eco,$(HANDOFF_ECO_RESULTS)))
