# ============================================================================
# model.mk: reference model, vectors and loss rules
# ============================================================================

MODEL_DIR    := build/model
MODEL_BIN    := $(MODEL_DIR)/lvd_model
MODEL_SRC    := $(wildcard model/*.c)
MODEL_HDR    := $(wildcard model/*.h)
MODEL_CFLAGS := -O2 -std=c11 -Wall

$(MODEL_BIN): $(MODEL_SRC) $(MODEL_HDR)
	mkdir -p $(MODEL_DIR)
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_SRC) -lm

.PHONY: model-selftest vectors vectors-check model-loss

model-selftest: $(MODEL_BIN)
	$(MODEL_BIN) --selftest

vectors: $(MODEL_BIN)
	$(MODEL_BIN) --gen tests/cases

# Committed vectors must match their generator byte for byte
vectors-check: $(MODEL_BIN)
	$(MODEL_BIN) --check $(MODEL_DIR)/cases tests/cases
	$(MODEL_BIN) --verify tests/cases/*.hex

model-loss: $(MODEL_BIN)
	$(MODEL_BIN) --loss $(MODEL_DIR)/loss_table.rst --blocks 4000
