# olot_tm implementation

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/olot_tm/olot_tm.mk
include flow/olot_tm/flat.mk
include flow/olot_tm/handoff.mk
include tests/tests.mk
include tests/levels/levels.mk

.PHONY: test model layout signoff

test:
	bash tests/run_all.sh

# every level to GDS, then sign-off and the project's own checks
# The partition's sign-off run comes first, since the top's reads its report. A failing step is reported and the
# steps after it still run. SIGNOFF_ARGS=--record writes the figures of both runs to the run record.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff_full
OWN_CHECKS := flat-timing flat-rebudget scan-shift-slice scan-shift-top four-state levels-report

layout: slice-def slice-views top-gds top-def

signoff: layout
	status=0; \
	for level in qm_slice olot_tm; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || { echo "FAIL sign-off of $$level"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	python3 tests/latency/check_latency.py || { echo "FAIL grant-to-egress latency"; status=1; }; \
	exit $$status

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
