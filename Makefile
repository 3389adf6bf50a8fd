# olot_tm implementation

include tools/tools.mk
include flow/flow.mk

.PHONY: test model

test:
	bash tests/run_all.sh

model:
	$(MAKE) -C model
