.PHONY: ci ci-function ci-layout function eco-function picture

# FUNCTION
function:
	signoff run signoff/$(BASE_LEVEL).toml --only lock,design,bench,coverage,mutants -j 4

eco-function: eco-rtl eco-tests
	signoff run signoff/$(ECO_LEVEL).toml --only lock,design,bench,coverage,mutants -j 4

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, since global placement is mostly one
# thread. The layout stops after global placement.
ci: model-check eco-model-check eco-lint xcheck
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) function
	$(MAKE) eco-function

ci-layout:
	$(MAKE) global-place
	$(MAKE) early PLACED_STAGE=3_3_place_gp
	$(MAKE) check-floorplan PLACED_STAGE=3_3_place_gp
	$(MAKE) scan-sim SCAN_DESIGN=$(RESULTS)/3_3_place_gp.odb

# PICTURE
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	mkdir -p runs
	openroad -python -no_splash -exit scripts/layout_picture.py $< runs/$(PICTURE_STAGE).png
