# Murphi models of the command protocol, checked with rumur
#
# Each run builds one configuration of a model (constants set on the command
# line of run_model.sh) into $(OUT) and checks its outcome: "pass", or the
# counterexample that formal/README.rst lists for it. A run has five minutes.

OUT ?= ../build/formal

.DELETE_ON_ERROR:
RUN = OUT=$(abspath $(OUT)) ./run_model.sh

PROTOCOL_RUNS = stream apart host retire shared inplace inplace_pair inplace_row_simd reset \
  inplace_lead3 inplace_lead4 \
  nosplit inplace_lead5 inplace_same_row reset_handshake \
  fault_order fault_early_free fault_overtake fault_same_row fault_incomplete promotion_unreached

PIPELINE_RUNS = stream inplace pair crossed discard late_read late_write host scaled \
  passing same_row wl31 wl30 simd_port \
  fault_late fault_booking fault_early_free fault_events fault_same_row

.PHONY: model protocol issue_pipeline summary clean
model: protocol issue_pipeline summary

protocol: $(PROTOCOL_RUNS:%=$(OUT)/protocol-%.result)
issue_pipeline: $(PIPELINE_RUNS:%=$(OUT)/issue_pipeline-%.result)

summary: protocol issue_pipeline
	@cat $(PROTOCOL_RUNS:%=$(OUT)/protocol-%.result) $(PIPELINE_RUNS:%=$(OUT)/issue_pipeline-%.result)

clean:
	rm -rf $(OUT)

PROTOCOL = protocol.m run_model.sh
PIPELINE = issue_pipeline.m run_model.sh

# Messages: two bank groups with a buffer each, four rows of work
$(OUT)/protocol-stream.result: $(PROTOCOL)
	$(RUN) protocol stream pass
$(OUT)/protocol-apart.result: $(PROTOCOL)
	$(RUN) protocol apart pass APART=1 SPLIT=0 JOBS=6 LEAD=3 GROUP_DEPTH=4 RESERVE_DEPTH=4 ROWS=1
$(OUT)/protocol-host.result: $(PROTOCOL)
	$(RUN) protocol host pass HOST_MODE=1 ROWS=1
$(OUT)/protocol-retire.result: $(PROTOCOL)
	$(RUN) protocol retire pass ENABLE_WRITES=1 ROWS=1
$(OUT)/protocol-shared.result: $(PROTOCOL)
	$(RUN) protocol shared pass BUFFERS=1 ROWS=1
$(OUT)/protocol-inplace.result: $(PROTOCOL)
	$(RUN) protocol inplace pass GROUPS=1 BUFFERS=1 ROWS=1 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=8 LEAD=2
$(OUT)/protocol-inplace_pair.result: $(PROTOCOL)
	$(RUN) protocol inplace_pair pass GROUPS=2 BUFFERS=2 ROWS=1 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=2
$(OUT)/protocol-inplace_row_simd.result: $(PROTOCOL)
	$(RUN) protocol inplace_row_simd pass GROUPS=1 BUFFERS=1 ROWS=1 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=3 SIMD_UNITS=3 ROW_RULE=0
$(OUT)/protocol-reset.result: $(PROTOCOL)
	$(RUN) protocol reset pass RESETS=1 HOST_MODE=1 ROWS=1 ACK_LOSS=1

# Reads far ahead in one group, passed by complete result rows
$(OUT)/protocol-inplace_lead3.result: $(PROTOCOL)
	$(RUN) protocol inplace_lead3 pass GROUPS=1 BUFFERS=1 ROWS=2 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=3 SHOW_PROMOTION=1
$(OUT)/protocol-inplace_lead4.result: $(PROTOCOL)
	$(RUN) protocol inplace_lead4 pass GROUPS=1 BUFFERS=1 ROWS=2 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=8 LEAD=4 SHOW_PROMOTION=1

# Counterexamples that the documents describe
$(OUT)/protocol-nosplit.result: $(PROTOCOL)
	$(RUN) protocol nosplit deadlock SPLIT=0 ROWS=1
$(OUT)/protocol-inplace_lead5.result: $(PROTOCOL)
	$(RUN) protocol inplace_lead5 deadlock GROUPS=1 BUFFERS=1 ROWS=2 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=10 LEAD=5
$(OUT)/protocol-inplace_same_row.result: $(PROTOCOL)
	$(RUN) protocol inplace_same_row deadlock GROUPS=1 BUFFERS=1 ROWS=2 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=3 ROW_RULE=0
$(OUT)/protocol-reset_handshake.result: $(PROTOCOL)
	$(RUN) protocol reset_handshake "host_mode_ack falls while the host owns" RESETS=1 HOST_MODE=1 ROWS=1

# Seeded faults: each check must fail once on a model that breaks its rule
$(OUT)/protocol-fault_order.result: $(PROTOCOL)
	$(RUN) protocol fault_order "rows out of descriptor order" FAULT=1 ROWS=1
$(OUT)/protocol-fault_early_free.result: $(PROTOCOL)
	$(RUN) protocol fault_early_free "slot reserved while a partition still holds it" FAULT=2 ROWS=1
$(OUT)/protocol-fault_overtake.result: $(PROTOCOL)
	$(RUN) protocol fault_overtake "row opened ahead of an earlier row of its group" FAULT=3 ROWS=1
$(OUT)/protocol-fault_same_row.result: $(PROTOCOL)
	$(RUN) protocol fault_same_row "does not hold the row's latest data" FAULT=4 GROUPS=1 BUFFERS=1 ROWS=1 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=2
$(OUT)/protocol-fault_incomplete.result: $(PROTOCOL)
	$(RUN) protocol fault_incomplete "every job completes" FAULT=5 GROUPS=1 BUFFERS=1 ROWS=2 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=4 LEAD=2
$(OUT)/protocol-promotion_unreached.result: $(PROTOCOL)
	$(RUN) protocol promotion_unreached "not hit" GROUPS=1 BUFFERS=1 ROWS=1 GROUP_DEPTH=4 RESERVE_DEPTH=4 JOBS=6 LEAD=3 SHOW_PROMOTION=1

# Issue pipeline: one bank group pair on one buffer, RL = 20 and WL = 8 unless set
$(OUT)/issue_pipeline-stream.result: $(PIPELINE)
	$(RUN) issue_pipeline stream pass WORKLOAD=2 BUFFERS=2 SPLIT=0 STALLS=2
$(OUT)/issue_pipeline-inplace.result: $(PIPELINE)
	$(RUN) issue_pipeline inplace pass WORKLOAD=1 STALLS=2 SHOW_PROMOTION=1
$(OUT)/issue_pipeline-pair.result: $(PIPELINE)
	$(RUN) issue_pipeline pair pass WORKLOAD=2 STALLS=2
$(OUT)/issue_pipeline-crossed.result: $(PIPELINE)
	$(RUN) issue_pipeline crossed pass WORKLOAD=3 STALLS=2
$(OUT)/issue_pipeline-discard.result: $(PIPELINE)
	$(RUN) issue_pipeline discard pass WORKLOAD=4 STALLS=2
$(OUT)/issue_pipeline-late_read.result: $(PIPELINE)
	$(RUN) issue_pipeline late_read pass WORKLOAD=2 RL=31 WL=2 STALLS=1
$(OUT)/issue_pipeline-late_write.result: $(PIPELINE)
	$(RUN) issue_pipeline late_write pass WORKLOAD=2 RL=2 WL=30 STALLS=1
$(OUT)/issue_pipeline-host.result: $(PIPELINE)
	$(RUN) issue_pipeline host pass WORKLOAD=1 HOST_MODE=1 STALLS=1
$(OUT)/issue_pipeline-scaled.result: $(PIPELINE)
	$(RUN) issue_pipeline scaled pass WORKLOAD=2 COLUMNS=2 BEATS=8 WL=6 STALLS=3
$(OUT)/issue_pipeline-wl30.result: $(PIPELINE)
	$(RUN) issue_pipeline wl30 pass WL=30 HOST_MODE=1 STALLS=1
$(OUT)/issue_pipeline-passing.result: $(PIPELINE)
	$(RUN) issue_pipeline passing pass WORKLOAD=5 STALLS=2 SHOW_PROMOTION=1
$(OUT)/issue_pipeline-same_row.result: $(PIPELINE)
	$(RUN) issue_pipeline same_row pass WORKLOAD=6 STALLS=2

# Counterexamples
$(OUT)/issue_pipeline-wl31.result: $(PIPELINE)
	$(RUN) issue_pipeline wl31 "result fill overwrites a beat not yet drained" WL=31 STALLS=0
$(OUT)/issue_pipeline-simd_port.result: $(PIPELINE)
	$(RUN) issue_pipeline simd_port "two accesses to one buffer port" PORT_RULE=0

# Seeded faults
$(OUT)/issue_pipeline-fault_late.result: $(PIPELINE)
	$(RUN) issue_pipeline fault_late "late slot-free flag differs" FAULT=1
$(OUT)/issue_pipeline-fault_booking.result: $(PIPELINE)
	$(RUN) issue_pipeline fault_booking "write drain meets a DRAM fill" FAULT=2 WORKLOAD=2
$(OUT)/issue_pipeline-fault_early_free.result: $(PIPELINE)
	$(RUN) issue_pipeline fault_early_free "overwrites a beat not yet drained" FAULT=3 HOST_MODE=1 STALLS=0
$(OUT)/issue_pipeline-fault_events.result: $(PIPELINE)
	$(RUN) issue_pipeline fault_events "slot reserved while its partitions still use it" FAULT=4 STALLS=3 COLUMNS=2 BEATS=8 WL=6
$(OUT)/issue_pipeline-fault_same_row.result: $(PIPELINE)
	$(RUN) issue_pipeline fault_same_row "promoted row ahead of a job of its own row" FAULT=5 WORKLOAD=6
