.PHONY: formal

# MUTANT PROOFS
# Each surviving mutant of the sign-off draw is proved equivalent to the design, and each proof
# also runs once on a mutant that does change the ports, where SBY must report a failure.
FORMAL_DIR = build/formal
FORMAL_RUNS = row_ready advance_q row_ready_negative advance_q_negative
FORMAL_THREADS ?= 4
FORMAL_SOURCES = formal/mutant.py formal/miter.sv formal/models.sv formal/row_ready.svh formal/advance_q.svh \
  design.json $(sort $(wildcard rtl/*.sv))

formal:
	$(MAKE) --no-print-directory -j $(FORMAL_THREADS) $(foreach run,$(FORMAL_RUNS),$(FORMAL_DIR)/$(run)/status)
	@for run in $(FORMAL_RUNS); do printf '%-20s %s\n' $$run "$$(cat $(FORMAL_DIR)/$$run/status)"; done

# The status file is copied only when SBY ends as expected, so a failed run is tried again.
$(FORMAL_DIR)/%/status: $(FORMAL_SOURCES)
	rm -f $@
	$(PYTHON) formal/mutant.py $(FORMAL_DIR) $*
	sby -f -d $(FORMAL_DIR)/$*/job $(FORMAL_DIR)/$*/proof.sby
	cp $(FORMAL_DIR)/$*/job/status $@
