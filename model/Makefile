# Murphi models of the tag and record protocol

BUILD := ../build/model
THREADS := 4
LIMIT := 300
MODELS := ctt_messages ctt_pipeline

# true adds the fixes that the pipeline model needs: stages 1 and 2 take the data of a
# same-tag write granted in their cycle, and the scan takes an insert written at its edge
FIXES := false

.PHONY: all clean FORCE
.SECONDARY:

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

$(BUILD)/ctt_messages.m: ctt_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
