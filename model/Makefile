MODEL_BUILD ?= ../build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
export MODEL_TIME_LIMIT

run = ./run_model.sh $(MODEL_BUILD)

.PHONY: all check counterexamples clean

all: check counterexamples

check:
	$(run) messages messages.m $(MODEL_THREADS) pass
	$(run) messages_two_carriers messages.m $(MODEL_THREADS) pass CARRIERS=2 QUEUE_PACKETS=1 TURN_BUDGET=2 CREDIT_LIMIT=4
	$(run) slice_pipeline slice_pipeline.m $(MODEL_THREADS) pass

# each switch must bring back its counterexample, on one thread so that the trace repeats
counterexamples:
	$(run) messages_no_forward messages.m 1 \
		'invariant "listed bit set: flow in its class queue or activation on the way" failed' \
		PREFETCH_FORWARD=false
	$(run) messages_seg_go_level messages.m 1 \
		'merge word from a slice whose turn is not current' \
		SEG_GO_EVENT=false
	$(run) messages_budget_uncapped messages.m 1 \
		'grant reserves more than the free credit' \
		BUDGET_CAPPED=false
	$(run) slice_pipeline_no_flow_forward slice_pipeline.m 1 \
		'invariant "each flow chain holds exactly its segments" failed' \
		FORWARD_FLOW=false
	$(run) slice_pipeline_no_link_forward slice_pipeline.m 1 \
		'read of undefined value in del_link.data.next' \
		FORWARD_LINK=false
	$(run) slice_pipeline_no_free_forward slice_pipeline.m 1 \
		'read of undefined value in free_next.data.next' \
		FORWARD_FREE=false

clean:
	rm -rf $(MODEL_BUILD)
