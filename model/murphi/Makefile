# -----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# -----------------------------------------------------------------------------

BUILD   := ../../build/murphi/models
RUMUR   := rumur
CC      := cc
THREADS := 2
LIMIT   := 300

MODELS  := dce_messages dce_rowvalid

.PHONY: all clean tools $(MODELS)

all: $(MODELS)

# =============================================================================
# Tools
# =============================================================================

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "timeout not found"; exit 1; }

# =============================================================================
# Models
# =============================================================================

# The verifier exits non-zero on an error, and timeout gives 124 when the
# limit is hit. The grep catches a verifier that stops early without either.
$(MODELS): tools
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) $@.m --output $(BUILD)/$@/$@.c
	$(CC) -std=c11 -O2 -mcx16 $(BUILD)/$@/$@.c -o $(BUILD)/$@/$@ -lpthread
	timeout $(LIMIT) $(BUILD)/$@/$@ > $(BUILD)/$@/$@.log 2>&1 || { tail -40 $(BUILD)/$@/$@.log; echo "$@: FAIL"; exit 1; }
	grep -q "No error found" $(BUILD)/$@/$@.log || { tail -40 $(BUILD)/$@/$@.log; echo "$@: FAIL"; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$@/$@.log | tail -1
	@echo "$@: PASS"

clean:
	rm -rf $(BUILD)
