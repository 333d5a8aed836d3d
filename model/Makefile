# Murphi models, checked with rumur (run by hand, not in CI)

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
BUILD ?= $(CURDIR)/../build/model
MODELS = ring ring_turn ring_broadcast seqtable
THREADS ?= 4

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

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# Ring variants for the second review's cases 3 and 5. The turn variant lets three frames overtake a window of one,
# with two reorder slots, and breaks only ring A from node 1 to node 2. The broadcast variant sends one class 3
# frame, with one wrap forced and lifted and no break. Neither corrupts.
$(BUILD)/ring_turn.m: ring.m | $(BUILD)
	sed -e 's/^  FRAMES : 2;/  FRAMES : 3;/' -e 's/^  WINDOW : 2;/  WINDOW : 1;/' -e 's/^  HISTORY : 2;/  HISTORY : 3;/' \
	  -e 's/^  MAX_CORRUPT : 1;/  MAX_CORRUPT : 0;/' -e 's/^  ONE_SPAN : false;/  ONE_SPAN : true;/' \
	  -e 's/^  SLOTS : 3;/  SLOTS : 2;/' $< > $@

$(BUILD)/ring_broadcast.m: ring.m | $(BUILD)
	sed -e 's/^  BROADCAST : false;/  BROADCAST : true;/' -e 's/^  MAX_FORCED : 0;/  MAX_FORCED : 1;/' \
	  -e 's/^  FRAMES : 2;/  FRAMES : 1;/' -e 's/^  MAX_CORRUPT : 1;/  MAX_CORRUPT : 0;/' \
	  -e 's/^  MAX_BREAKS : 1;/  MAX_BREAKS : 0;/' $< > $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Each line: model, substitutions, message the check must stop with. These
# runs show the counterexamples and must fail. They build at -O0 because
# they stop within a second, except the case-3 run, which takes minutes.
COUNTEREXAMPLES = \
  "seqtable|BYPASS_DEPTH : 3;/BYPASS_DEPTH : 1;|pipeline read a stale table entry" \
  "ring|FIX_VERDICT : true;/FIX_VERDICT : false;|reorder slot left holding a frame" \
  "ring|FIX_COUNT : true;/FIX_COUNT : false;|frame retired before the neighbor received it" \
  "ring|LINKS_RECOVER : false;/LINKS_RECOVER : true;|FIX_REPORT : true;/FIX_REPORT : false;|frame lost" \
  "ring|LINKS_RECOVER : false;/LINKS_RECOVER : true;|frame retired before the neighbor received it" \
  "ring|FRAMES : 2;/FRAMES : 3;|WINDOW : 2;/WINDOW : 1;|HISTORY : 2;/HISTORY : 3;|MAX_CORRUPT : 1;/MAX_CORRUPT : 0;|ONE_SPAN : false;/ONE_SPAN : true;|FIX_TURN_AFTER_REPLAY : true;/FIX_TURN_AFTER_REPLAY : false;|frame lost" \
  "ring|BROADCAST : false;/BROADCAST : true;|MAX_FORCED : 0;/MAX_FORCED : 1;|FRAMES : 2;/FRAMES : 1;|MAX_CORRUPT : 1;/MAX_CORRUPT : 0;|FIX_OWN_ODD : true;/FIX_OWN_ODD : false;|frame passes its source a second time"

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
