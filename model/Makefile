# Murphi models of the tag and record protocol

BUILD := ../build/model
THREADS := 4
LIMIT := 300
MODELS := ctt_messages ctt_pipeline

# The plan's forwarding of writes granted in a read's own cycle and the next, and no
# insert missed by the scan of its row. false gives the first plan, which fails on both.
FIXES := true

.PHONY: all clean FORCE

all: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for model in $(MODELS); do \
	  echo "== $$model"; \
	  if timeout $(LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; then \
	    grep -A 2 'State Space Explored' $(BUILD)/$$model.log | tail -n 1; \
	  else \
	    echo "FAIL: see $(BUILD)/$$model.log"; \
	    grep -A 2 'error trace for\|liveness property' $(BUILD)/$$model.log | head -n 6; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

$(BUILD)/ctt_pipeline.m: ctt_pipeline.m FORCE | $(BUILD)
	sed 's/^  \(SNOOP_WRITES\|SCAN_BYPASS\): .*;/  \1: $(FIXES);/' $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BUILD)/ctt_pipeline.c: $(BUILD)/ctt_pipeline.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/ctt_messages.c: ctt_messages.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
