BUILD ?= ../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread
THREADS := 2
MODELS := bsu_messages bsu_pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a model that runs past five minutes fails and must be cut down
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.part 2>&1 || { grep -A2 "error trace for\|not hit\|^Status" $@.part; echo "$< failed or ran past five minutes, see $@.part"; exit 1; }
	mv $@.part $@
	grep -A6 "^Status" $@

clean:
	rm -rf $(BUILD)
