BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

# variants stop on their first error, so one thread keeps that error and its trace the same from run to run
check = THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) ./check_model.sh
check_serial = THREADS=1 TIMEOUT=$(TIMEOUT) ./check_model.sh

runs = messages messages-accept-at-fifo messages-rmw-or pipeline pipeline-force-in-rmw pipeline-rmw-or \
	pipeline-early-gate pipeline-early-gate-data pipeline-open-gate

all: $(runs)

messages:
	$(check) deseg_messages.m $(BUILD)/deseg_messages

messages-accept-at-fifo:
	$(check_serial) deseg_messages.m $(BUILD)/deseg_messages-accept_at_fifo ACCEPT_AT_GRANT \
		"word of a TB after its flush" "complete TB holds exactly its bits"

messages-rmw-or:
	$(check_serial) deseg_messages.m $(BUILD)/deseg_messages-rmw_or RMW_REPLACE \
		"complete TB holds exactly its bits"

pipeline:
	$(check) bank_pipeline.m $(BUILD)/bank_pipeline

pipeline-force-in-rmw:
	$(check_serial) bank_pipeline.m $(BUILD)/bank_pipeline-force_in_rmw FORCE_SKIPS_RMW \
		"no read between the two cycles of a read-modify-write"

pipeline-rmw-or:
	$(check_serial) bank_pipeline.m $(BUILD)/bank_pipeline-rmw_or RMW_REPLACE \
		"acknowledged TB holds exactly its bits"

pipeline-early-gate:
	$(check_serial) bank_pipeline.m $(BUILD)/bank_pipeline-early_gate DIRECT_GATE \
		"no SRAM access in a cycle whose clock gate is shut"

pipeline-early-gate-data:
	$(check_serial) bank_pipeline.m $(BUILD)/bank_pipeline-early_gate_data DIRECT_GATE,CHECK_GATES \
		"acknowledged TB holds exactly its bits"

pipeline-open-gate:
	$(check) bank_pipeline.m $(BUILD)/bank_pipeline-open_gate GATE_CLOSES

clean:
	rm -rf $(BUILD)

.PHONY: all clean $(runs)
.NOTPARALLEL:
