.PHONY: ci function picture

# FUNCTION
function:
	signoff run signoff/huningue.toml --only lock,design,bench,coverage,mutants -j 4

# CONTINUOUS INTEGRATION
ci: model-check function xcheck
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-sim SCAN_DESIGN=$(RESULTS)/3_place.odb

# PICTURE
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	mkdir -p runs
	openroad -python -no_splash -exit scripts/layout_picture.py $< runs/$(PICTURE_STAGE).png
