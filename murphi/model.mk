# ============================================================================
# model.mk
# Murphi model checks of flow merge and header pipeline
# ============================================================================

MURPHI_BUILD ?= build/murphi
MURPHI_CHECK := MURPHI_BUILD=$(MURPHI_BUILD) sh murphi/check.sh

PIPELINE_SPLIT  := INDEXES=2 TAGS=1 SEQS=1
PIPELINE_BUFFER := FLOWS=5 INDEXES=5 TAGS=1 SEQS=1 CHAIN_LIMIT=1 NON_MERGEABLE=false FLUSH_SLOTS=false \
                   FULL_BUFFER_REACHABLE=true FLOWS_IN_ORDER=true
PIPELINE_MISSES := SEQS=1 FLUSH_MISSES=true

.PHONY: model

# Checks run one after another, each with four threads. The no-write-back
# check runs on one, because with four it can stop first at another error
# that the missing register also causes.
model:
	$(MURPHI_CHECK) flow_merge murphi/flow_merge.m pass
	$(MURPHI_CHECK) flow_merge_small_reserve murphi/flow_merge.m \
	  "started frame finds no second page" PORT_RESERVE=false RESERVE=1
	$(MURPHI_CHECK) flow_merge_small_queue murphi/flow_merge.m "flush queue overflow" FLUSH_QUEUE=2
	$(MURPHI_CHECK) header_pipeline_shared murphi/header_pipeline.m pass
	$(MURPHI_CHECK) header_pipeline_split murphi/header_pipeline.m pass $(PIPELINE_SPLIT)
	$(MURPHI_CHECK) header_pipeline_buffer murphi/header_pipeline.m pass $(PIPELINE_BUFFER)
	MURPHI_THREADS=1 $(MURPHI_CHECK) header_pipeline_no_writeback murphi/header_pipeline.m \
	  "S3 state differs from sequential state" WRITEBACK_FORWARD=false
	$(MURPHI_CHECK) header_pipeline_freed_installs murphi/header_pipeline.m \
	  "second tag access by one descriptor" FREED_IN_FLIGHT_ALONE=false
	$(MURPHI_CHECK) header_pipeline_buffer_no_room murphi/header_pipeline.m \
	  "tag write buffer overflow" $(PIPELINE_BUFFER) INSTALL_ROOM=false
	$(MURPHI_CHECK) header_pipeline_flush_misses murphi/header_pipeline.m pass $(PIPELINE_MISSES)
	$(MURPHI_CHECK) header_pipeline_miss_forwards murphi/header_pipeline.m \
	  "read of undefined value in a.tag" $(PIPELINE_MISSES) FLUSH_MISS_FORWARDS=true
