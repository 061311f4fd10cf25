# MODEL CHECK
# Needs rumur (Debian package rumur) and cc. Runs outside CI.

MODEL_CHECK := sh model/check.sh
MODEL_TRACE := sh model/trace.sh

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	$(MODEL_CHECK) messages model/cxb_messages.m none 2 "No error found."
	$(MODEL_CHECK) messages_r3 model/cxb_messages.m FIX_GO_RECORDED 1 'invariant "host view covers the device" failed'
	$(MODEL_CHECK) messages_r4 model/cxb_messages.m FIX_PULL_FIRST 1 "host reads stale data"
	$(MODEL_CHECK) messages_r5 model/cxb_messages.m FIX_DATA_AFTER_GO 1 'invariant "host view covers the device" failed'
	$(MODEL_CHECK) messages_mesh model/cxb_messages.m FIX_MESH_ORDER 1 'invariant "host view covers the device" failed'
	$(MODEL_TRACE) messages messages_r3 mc_go_then_snoop
	$(MODEL_TRACE) messages messages_r4 mc_snoop_before_pull
	$(MODEL_TRACE) messages messages_r5 mc_data_before_go
	$(MODEL_TRACE) messages messages_mesh mc_mesh_two_reads

model-pipeline:
	$(MODEL_CHECK) pipeline model/cxb_pipeline.m none 2 "No error found."
	$(MODEL_CHECK) pipeline_r2 model/cxb_pipeline.m FIX_STAGE3_COMPARE 1 "request allocated beside a snoop of its line"
	$(MODEL_CHECK) pipeline_r7 model/cxb_pipeline.m FIX_ADMISSION 1 "deadlock"
	$(MODEL_CHECK) pipeline_r9 model/cxb_pipeline.m FIX_BANK_STEAL 1 'invariant "row write waits at most AGE_LIMIT cycles" failed'
	$(MODEL_CHECK) pipeline_window model/cxb_pipeline.m FIX_WINDOW_ADMISSION 1 "deadlock"
	$(MODEL_CHECK) pipeline_wake model/cxb_pipeline.m FIX_WAKE_PIPELINE 1 "deadlock"
	$(MODEL_CHECK) pipeline_supersede model/cxb_pipeline.m FIX_SUPERSEDE 1 "snoop passes a recorded GO"
	$(MODEL_CHECK) pipeline_pending model/cxb_pipeline.m FIX_PENDING_WAY 1 "request allocated a taken way"
	$(MODEL_TRACE) pipeline pipeline_r2 mc_request_snoop_pair
	$(MODEL_TRACE) pipeline pipeline_r7 mc_replay_full
	$(MODEL_TRACE) pipeline pipeline_r9 mc_one_bank_snoops
	$(MODEL_TRACE) pipeline pipeline_window mc_window_full
	$(MODEL_TRACE) pipeline pipeline_wake mc_lost_wakeup
	$(MODEL_TRACE) pipeline pipeline_supersede mc_superseded_window
	$(MODEL_TRACE) pipeline pipeline_pending mc_write_pending
