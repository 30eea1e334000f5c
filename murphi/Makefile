# Combine buffer models (rumur)

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/murphi
CFLAGS = -O2 -mcx16
MODELS = combine_ops combine_pipeline

.PHONY: model model-no-history clean

model: $(addprefix $(BUILD)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "== $$m"; \
	  $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  grep -v 'thread [0-9]' $(BUILD)/$$m.log | sed -n '/^Status:/,$$p'; \
	  [ $$rc -eq 0 ] || exit $$rc; \
	done

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Pipeline without the in-flight history. This run must fail with a lost copy.
$(BUILD)/combine_pipeline_no_history.m: combine_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  HISTORY: true;/  HISTORY: false;/' $< > $@

$(BUILD)/combine_pipeline_no_history.c: $(BUILD)/combine_pipeline_no_history.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

model-no-history: $(BUILD)/combine_pipeline_no_history
	-$(BUILD)/combine_pipeline_no_history | grep -v 'thread [0-9]' | grep -v Undefined

clean:
	rm -rf $(BUILD)
