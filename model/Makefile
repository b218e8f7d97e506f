BUILD := ../build/models
MODELS := epoch_protocol bank_pipeline

# One thread, so that the time limit holds on one core
RUMUR := rumur --threads 1
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $< -o $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# The verifier exits non-zero on an error, and timeout gives 124
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part; \
	status=$$?; \
	tail -n 4 $@.part; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: error found, trace in $@.part"; exit 1; fi; \
	grep -q "No error found" $@.part || { echo "$*: no verdict"; exit 1; }; \
	mv $@.part $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.log.part)
