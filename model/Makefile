# Murphi models of the invalidation queue engine

CHECK := ./check_model.sh
ONE_TICK := PERIOD=1
CACHE_PART := $(ONE_TICK) DEVICES=1 SLOTS=1 SLICE_DEPTH=1 CACHE_CLIENT=true CHECK_DEADLOCK=true
CACHE_ONLY := $(ONE_TICK) DEVICES=1 SLOTS=1 SLICE_DEPTH=1 CACHE_CLIENT=true DEVICE_TLB_WORK=false IOTLB_WORK=false
DEVICE_ONLY := $(ONE_TICK) DEVICES=1 SLOTS=1 SLICE_DEPTH=1 IOTLB_WORK=false CHECK_DEADLOCK=true

.PHONY: model messages pipeline counterexamples

model: messages pipeline counterexamples

messages:
	$(CHECK) iqe_messages.m messages_devices pass
	$(CHECK) iqe_messages.m messages_cache pass $(CACHE_PART)

pipeline:
	$(CHECK) iqe_pipeline.m pipeline pass

# Each run takes one rule back out and must find its counterexample. One
# thread and one-tick periods give the shortest traces.
counterexamples: export MODEL_THREADS = 1
counterexamples: export MODEL_COVERS = off
counterexamples:
	$(CHECK) iqe_messages.m timeout_keeps_waits "invalidation that was lost" $(ONE_TICK) FIX_TIMEOUT_ABORTS_WAITS=false
	$(CHECK) iqe_messages.m timeout_frees_entry "held at most once" $(ONE_TICK) FIX_TIMED_OUT_KEEPS_ITAG=false
	$(CHECK) iqe_messages.m reset_without_quarantine "held at most once" $(ONE_TICK) QUARANTINE_TICKS=0 IOTLB_WORK=false
	$(CHECK) iqe_messages.m reset_without_quarantine_iotlb "acknowledgment with nothing outstanding" $(ONE_TICK) QUARANTINE_TICKS=0 DEVICE_TLB_WORK=false
	$(CHECK) iqe_messages.m quarantine_one_period "held at most once" $(ONE_TICK) QUARANTINE_TICKS=2 IOTLB_WORK=false
	$(CHECK) iqe_messages.m release_while_queued "no request left to send" $(ONE_TICK) FIX_RELEASE_AFTER_ISSUE_QUEUE=false
	$(CHECK) iqe_messages.m late_acceptance_one_period "held at most once" $(ONE_TICK) LATE_ACCEPT_RESERVE_TICKS=2
	$(CHECK) iqe_messages.m second_period_from_timeout "held at most once" FIX_RESERVE_FROM_ACCEPTANCE=false
	$(CHECK) iqe_messages.m pending_holds_reserved "work in flight" $(DEVICE_ONLY) FIX_PENDING_SKIPS_RESERVED=false
	$(CHECK) iqe_messages.m walk_keeps_ready "work in flight" $(CACHE_ONLY) CHECK_DEADLOCK=true FIX_WALK_DROPS_READY=false
	$(CHECK) iqe_messages.m walk_ignores_fills "stale data" $(CACHE_ONLY) FIX_WALK_WAITS_FOR_FILLS=false
	$(CHECK) iqe_messages.m fill_without_epoch "stale data" $(CACHE_ONLY) FIX_FILL_EPOCH_CHECK=false
	$(CHECK) iqe_messages.m epoch_cleared_by_reset "stale data" $(CACHE_ONLY) FIX_EPOCH_KEPT_BY_RESET=false
	$(CHECK) iqe_messages.m epoch_held_over_reset "stale data" $(CACHE_ONLY) FIX_EPOCH_ADVANCES_AFTER_RESET=false
	$(CHECK) iqe_messages.m second_copy_after_reuse "held at most once" $(ONE_TICK) LATE_REPEATS=true
	$(CHECK) iqe_pipeline.m no_bypass "held at most once" FIX_STAGE_TWO_BYPASS=false
	$(CHECK) iqe_pipeline.m stale_itag_vector "work in flight" FIX_STAGE_TWO_LIVE_VALID=false
	$(CHECK) iqe_pipeline.m wait_skips_pipeline "older invalidation is incomplete" FIX_WAITS_IN_PIPELINE=false
	$(CHECK) iqe_pipeline.m snapshot_and_valid "only on older invalidations" FIX_PENDING_CLEARS_ON_FREE=false
	$(CHECK) iqe_pipeline.m load_ignores_free "only on older invalidations" FIX_LOAD_MASKS_FREE=false
	$(CHECK) iqe_pipeline.m retire_any_slot "out of order" FIX_RETIRE_IN_ORDER=false
