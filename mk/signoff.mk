.PHONY: signoff

# SIGN-OFF
# The full run records its figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8
signoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	signoff run signoff/huningue.toml -j $(SIGNOFF_JOBS) --record
