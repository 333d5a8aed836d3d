# Murphi models, checked with rumur (run by hand, not in CI)

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
BUILD ?= $(CURDIR)/../build/model
MODELS = ring ring_faults seqtable

# ring_faults is ring.m with any link breaking, one corruption, the pipeline of
# the destination node and no recovery
FAULTS_EDITS = -e 's/^  MAX_CORRUPT : 0;/  MAX_CORRUPT : 1;/' \
  -e 's/^  LINKS_RECOVER : true;/  LINKS_RECOVER : false;/' \
  -e 's/^  SPAN_BREAKS_ONLY : true;/  SPAN_BREAKS_ONLY : false;/' \
  -e 's/^  SIMPLE_DESTINATION : true;/  SIMPLE_DESTINATION : false;/'

.PHONY: model counterexamples
.SECONDARY:

# The verifier exits non-zero on any assertion, invariant or deadlock.
model: $(addprefix $(BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "checking $$name"; \
	  $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || { grep -A2 "error trace for" $(BUILD)/$$name.log; \
	    echo "$$name: failed, see $(BUILD)/$$name.log"; exit 1; }; \
	  grep "states, " $(BUILD)/$$name.log | tail -1; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/ring_faults.m: ring.m | $(BUILD)
	sed $(FAULTS_EDITS) $< > $@

$(BUILD)/ring_faults.c: $(BUILD)/ring_faults.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Each line: model, substitutions, message the check must stop with. These
# runs show the counterexamples and must fail. They build at -O0 because
# they stop within a second.
COUNTEREXAMPLES = \
  "seqtable|BYPASS_DEPTH : 3;/BYPASS_DEPTH : 1;|pipeline read a stale table entry" \
  "ring|FIX_VERDICT : true;/FIX_VERDICT : false;|SIMPLE_DESTINATION : true;/SIMPLE_DESTINATION : false;|LINKS_RECOVER : true;/LINKS_RECOVER : false;|reorder slot left holding a frame" \
  "ring|FIX_COUNT : true;/FIX_COUNT : false;|MAX_CORRUPT : 0;/MAX_CORRUPT : 1;|LINKS_RECOVER : true;/LINKS_RECOVER : false;|frame retired before the neighbor received it" \
  "ring|FIX_REPORT : true;/FIX_REPORT : false;|frame retired before the neighbor received it" \
  "ring|FIX_RESTART : true;/FIX_RESTART : false;|frame retired before the neighbor received it"

counterexamples: | $(BUILD)
	@n=0; for case in $(COUNTEREXAMPLES); do \
	  n=$$((n + 1)); \
	  model=$${case%%|*}; rest=$${case#*|}; message=$${rest##*|}; edits=$${rest%|*}; \
	  cp $$model.m $(BUILD)/case$$n.m; \
	  echo "$$edits" | tr '|' '\n' | while read -r edit; do sed -i "s/^  $$edit/" $(BUILD)/case$$n.m; done; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --output $(BUILD)/case$$n.c $(BUILD)/case$$n.m || exit 1; \
	  $(CC) -O0 -mcx16 -w -o $(BUILD)/case$$n $(BUILD)/case$$n.c -lpthread || exit 1; \
	  if $(BUILD)/case$$n > $(BUILD)/case$$n.log 2>&1; then echo "case $$n ($$model): no counterexample"; exit 1; fi; \
	  grep -q "$$message" $(BUILD)/case$$n.log || { echo "case $$n ($$model): other failure"; exit 1; }; \
	  echo "case $$n ($$model): $$message"; \
	done
