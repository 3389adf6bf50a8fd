# olot_tm implementation

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/olot_tm/olot_tm.mk

.PHONY: test model

test:
	bash tests/run_all.sh

model:
	$(MAKE) -C model
