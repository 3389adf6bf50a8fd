# olot_tm implementation

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/olot_tm/olot_tm.mk
include flow/olot_tm/flat.mk
include tests/tests.mk

.PHONY: test model

test:
	bash tests/run_all.sh

model:
	$(MAKE) -C model

# layout pictures for the documents, made from the placed or routed DEF
.PHONY: pictures

pictures: doc/images/olot_tm_placed.png doc/images/olot_tm_routed.png doc/images/qm_slice_placed.png

doc/images/olot_tm_placed.png: $(TOP_BUILD)/placed.def flow/common/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=6.0 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_ABSTRACT)/qm_slice.lef" openroad -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/picture_doc.log 2>&1

doc/images/olot_tm_routed.png: $(TOP_BUILD)/routed.png
	mkdir -p doc/images
	convert $< -resize 1600x $@

doc/images/qm_slice_placed.png: $(SLICE_BUILD)/placed.def flow/common/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=3.0 \
	PICTURE_LEFS="$(SLICE_LEFS)" openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture_doc.log 2>&1
