.PHONY: eco-rtl eco-lint

# REVISED RTL
# The revised revision is the frozen RTL with eco/rtl.patch applied to a fresh copy. The patch must
# apply exactly as written: no fuzz, and a reject stops the build instead of leaving a .rej file.
ECO_RTL_ROOT ?= build/eco
ECO_RTL_PATCH ?= eco/rtl.patch

eco-rtl:
	rm -rf $(ECO_RTL_ROOT)/rtl
	mkdir -p $(ECO_RTL_ROOT)
	cp -R rtl $(ECO_RTL_ROOT)/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_RTL_ROOT) -i $(abspath $(ECO_RTL_PATCH))

# LINT
# The kit's SRAM models and cell shells are read as libraries, and their own warnings are turned off
# by file, so that every warning left is one of ours and stops the target.
ECO_LINT_SRAMS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/verilog/$(sram).v)
ECO_LINT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v

eco-lint: eco-rtl
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(PDK_ROOT) > $(ECO_RTL_ROOT)/lint.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module huningue $(ECO_RTL_ROOT)/lint.vlt \
	  $(ECO_RTL_ROOT)/rtl/*.sv $(addprefix -v ,$(ECO_LINT_SRAMS) $(ECO_LINT_CELLS))
