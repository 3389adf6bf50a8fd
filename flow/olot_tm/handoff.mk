# hand-off views of the routed top and partition
# The views are written by a make of their own (handoff_views.mk), which knows none of the stage rules. The
# hand-off therefore takes the routed databases as they stand and never starts synthesis or a layout stage, and a
# missing database stops it.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_VARIABLES := HANDOFF_DIR STAMP_DIR TOP_RESULTS TOP_SDC TOP_THREADS TOP_SRAM SLICE_RESULTS SLICE_SDC \
  SLICE_SRAMS SLICE_ABSTRACT PLATFORM_DIR SRAM_DIR \
  $(foreach c,slow typ fast,CELL_LIB_$(c) SRAM_CORNER_$(c) SLICE_CAP_SCALE_$(c))

.PHONY: handoff

handoff:
	@test "$(PARTITION_VIEWS)" = routed || { echo "the hand-off takes the routed partition's views"; exit 1; }
	$(MAKE) --no-print-directory -f flow/olot_tm/handoff_views.mk $(foreach v,$(HANDOFF_VARIABLES),$(v)="$($(v))")
	cat $(HANDOFF_DIR)/manifest.txt
