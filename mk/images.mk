# Pictures of the routed levels for the documents (doc/images/, committed)

IMAGE_LEFS_BAND = $(BAND_LEFS)
IMAGE_WIDTH := 500

.PHONY: images images-placed images-spares

images: $(BAND_BUILD)/final/lpm_band.def $(TOP_BUILD)/routed.png
	mkdir -p doc/images $(BUILD)/images
	QT_QPA_PLATFORM=offscreen LPM_IMAGE_WIDTH=$(IMAGE_WIDTH) LPM_IMAGE_LEFS="$(IMAGE_LEFS_BAND)" \
	  LPM_IMAGE_DEF=$(ROOT)/$(BAND_BUILD)/final/lpm_band.def LPM_IMAGE_PNG=$(ROOT)/doc/images/lpm_band_routed.png \
	  openroad -threads 2 -no_init flow/common/save_routed_image.tcl > $(BUILD)/images/lpm_band.log 2>&1
	test -s doc/images/lpm_band_routed.png
	convert $(TOP_BUILD)/routed.png -resize 1000x doc/images/lpm_top_routed.png

# the placed pictures come from the flows' own placed.png, scaled
images-placed: $(BAND_BUILD)/placed.def $(TOP_BUILD)/placed.def
	mkdir -p doc/images
	convert $(BAND_BUILD)/placed.png -resize 600x doc/images/lpm_band_placed.png
	convert $(TOP_BUILD)/placed.png -resize 1000x doc/images/lpm_top_placed.png

# the spare clusters of both final layouts, with each cluster's 40 um reach
images-spares: $(BAND_BUILD)/final/lpm_band.def $(TOP_BUILD)/final/lpm_top.def
	mkdir -p doc/images
	$(PYTHON) scripts/flow/spare_map.py $(BAND_BUILD)/final/lpm_band.def $(BAND_LEF_ARGS) \
	  --png doc/images/lpm_band_spares.png --width 600
	$(PYTHON) scripts/flow/spare_map.py $(TOP_BUILD)/final/lpm_top.def $(TOP_LEF_ARGS) \
	  --png doc/images/lpm_top_spares.png --width 1000
