# MODEL CHECK
# Needs rumur (Debian package rumur) and cc. Runs outside CI.

MODEL_CHECK := sh model/check.sh

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	$(MODEL_CHECK) messages model/cxb_messages.m none 2 "No error found."
	$(MODEL_CHECK) messages_r3 model/cxb_messages.m FIX_GO_RECORDED 1 'invariant "host view covers the device" failed'
	python3 model/trace.py messages build/model/messages_r3.log > build/model/mc_go_then_snoop.trace

model-pipeline:
	$(MODEL_CHECK) pipeline model/cxb_pipeline.m none 2 "No error found."
	$(MODEL_CHECK) pipeline_r2 model/cxb_pipeline.m FIX_STAGE3_COMPARE 1 "request allocated beside a snoop of its line"
	$(MODEL_CHECK) pipeline_r7 model/cxb_pipeline.m FIX_ADMISSION 1 "deadlock"
	$(MODEL_CHECK) pipeline_r9 model/cxb_pipeline.m FIX_BANK_STEAL 1 'invariant "row write waits at most AGE_LIMIT cycles" failed'
	python3 model/trace.py pipeline build/model/pipeline_r2.log > build/model/mc_request_snoop_pair.trace
	python3 model/trace.py pipeline build/model/pipeline_r7.log > build/model/mc_replay_full.trace
	python3 model/trace.py pipeline build/model/pipeline_r9.log > build/model/mc_one_bank_snoops.trace
