# content stamps
# A stamp is rewritten only when the content of its source changes, so a stage that depends on stamps reruns after
# an edit and not after a checkout or a touch.
STAMP_DIR ?= $(CURDIR)/build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha,$(patsubst $(CURDIR)/%,%,$(abspath $(1))))

.PHONY: FORCE_CONTENT
FORCE_CONTENT:

$(STAMP_DIR)/%.sha: % FORCE_CONTENT
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
