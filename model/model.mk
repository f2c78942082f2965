# =============================================================================
# model.mk
# Murphi protocol models, run by make model
# =============================================================================

MODEL_DIR       := model
MODEL_BUILD     := build/model
MODEL_NAMES     := rmap_messages rmap_messages_error rmap_pipeline
MODEL_THREADS   := 4
MODEL_TIMEOUT   := 300
RUMUR           ?= rumur
MODEL_CC        ?= cc
MODEL_CFLAGS    := -O2 -mcx16
MODEL_LIBS      := -lpthread

.PHONY: model model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# Slice error configuration of the message model
$(MODEL_BUILD)/rmap_messages_error.m: $(MODEL_DIR)/rmap_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SLOTS        : 2;/  SLOTS        : 1;/' \
	    -e 's/^  DEPQ_DEPTH   : 2;/  DEPQ_DEPTH   : 1;/' \
	    -e 's/^  RECQ_DEPTH   : 2;/  RECQ_DEPTH   : 1;/' \
	    -e 's/^  SLICE_ERRORS : 0;/  SLICE_ERRORS : 1;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" -eq 4 || \
	  { echo "model: the error configuration did not change all four constants" >&2; exit 1; }
	mv $@.tmp $@

$(MODEL_BUILD)/rmap_messages_error.c: $(MODEL_BUILD)/rmap_messages_error.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# The verifier exits non-zero on an error. A timeout, a crash or a log
# without the closing verdict also fails the target.
model: $(addsuffix .verifier,$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $$log | tail -1; \
	  echo "model: $$name took $$((end - start)) s, exit status $$status"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, time limit of $(MODEL_TIMEOUT) s reached" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model: $$name FAILED, see $$log" >&2; exit 1; fi; \
	done
	@echo "model: PASS"
