# ============================================================================
# model.mk
# Murphi model checks of flow merge and header pipeline
# ============================================================================

MURPHI_BUILD ?= build/murphi
MURPHI_CHECK := MURPHI_BUILD=$(MURPHI_BUILD) sh murphi/check.sh

PIPELINE_SPLIT  := INDEXES=2 TAGS=1 SEQS=1 SLOTS=1 FULL_TABLE_REACHABLE=true
PIPELINE_BUFFER := FLOWS=5 INDEXES=5 TAGS=1 SEQS=1 CHAIN_LIMIT=1 NON_MERGEABLE=false FLUSH_SLOTS=false \
                   SLOTS=5 FULL_BUFFER_REACHABLE=true FLOWS_IN_ORDER=true
PIPELINE_MISSES := SEQS=1 FLUSH_MISSES=true

.PHONY: model

# Checks run one after another, each with four threads. The no-write-back
# check runs on one, because with four it can stop first at another error
# that the missing register also causes.
model:
	$(MURPHI_CHECK) flow_merge murphi/flow_merge.m pass
	$(MURPHI_CHECK) flow_merge_three_records murphi/flow_merge.m pass RECORDS=3
	$(MURPHI_CHECK) flow_merge_no_record_reserve murphi/flow_merge.m \
	  "started frame finds no record" RECORDS=3 RECORD_RESERVE=false
	$(MURPHI_CHECK) flow_merge_no_page_reserve murphi/flow_merge.m \
	  "started frame finds no page" PAGE_RESERVE=false
	$(MURPHI_CHECK) flow_merge_link_when_empty murphi/flow_merge.m \
	  "queue link written to a record not in the queue" QUEUE_EMPTY_TEST=false
	$(MURPHI_CHECK) flow_merge_patch_no_room murphi/flow_merge.m \
	  "patch queue overflow" PATCH_ROOM=false
	$(MURPHI_CHECK) header_pipeline_shared murphi/header_pipeline.m pass
	$(MURPHI_CHECK) header_pipeline_split murphi/header_pipeline.m pass $(PIPELINE_SPLIT)
	$(MURPHI_CHECK) header_pipeline_buffer murphi/header_pipeline.m pass $(PIPELINE_BUFFER)
	MURPHI_THREADS=1 $(MURPHI_CHECK) header_pipeline_no_writeback murphi/header_pipeline.m \
	  "S3 state differs from sequential state" WRITEBACK_FORWARD=false
	$(MURPHI_CHECK) header_pipeline_freed_installs murphi/header_pipeline.m \
	  "second tag access by one descriptor" FREED_IN_FLIGHT_ALONE=false
	$(MURPHI_CHECK) header_pipeline_buffer_no_room murphi/header_pipeline.m \
	  "tag write buffer overflow" $(PIPELINE_BUFFER) INSTALL_ROOM=false
	$(MURPHI_CHECK) header_pipeline_no_slot_room murphi/header_pipeline.m \
	  "slot table overflow" $(PIPELINE_SPLIT) SLOT_ROOM=false
	$(MURPHI_CHECK) header_pipeline_flush_misses murphi/header_pipeline.m pass $(PIPELINE_MISSES)
	$(MURPHI_CHECK) header_pipeline_miss_forwards murphi/header_pipeline.m \
	  "read of undefined value in a.tag" $(PIPELINE_MISSES) FLUSH_MISS_FORWARDS=true
