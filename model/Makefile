# Murphi models, checked with rumur (run by hand, not in CI)

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
BUILD ?= $(CURDIR)/../build/model
MODELS = ring ring_faults ring_turn ring_broadcast ring_reset seqtable

# Runs of ring.m with other constants
EDITS_faults = -e 's/^  MAX_CORRUPT : 0;/  MAX_CORRUPT : 1;/' \
  -e 's/^  LINKS_RECOVER : true;/  LINKS_RECOVER : false;/' \
  -e 's/^  SPAN_BREAKS_ONLY : true;/  SPAN_BREAKS_ONLY : false;/' \
  -e 's/^  SIMPLE_DESTINATION : true;/  SIMPLE_DESTINATION : false;/'

EDITS_turn = -e 's/^  FRAMES : 2;/  FRAMES : 3;/' -e 's/^  WINDOW : 2;/  WINDOW : 1;/' \
  -e 's/^  HISTORY : 2;/  HISTORY : 3;/' -e 's/^  SLOTS : 3;/  SLOTS : 2;/' \
  -e 's/^  ONE_SPAN : false;/  ONE_SPAN : true;/' \
  -e 's/^  LINKS_RECOVER : true;/  LINKS_RECOVER : false;/' \
  -e 's/^  SPAN_BREAKS_ONLY : true;/  SPAN_BREAKS_ONLY : false;/' \
  -e 's/^  SIMPLE_DESTINATION : true;/  SIMPLE_DESTINATION : false;/'

EDITS_broadcast = -e 's/^  BROADCAST : false;/  BROADCAST : true;/' -e 's/^  MAX_FORCED : 0;/  MAX_FORCED : 1;/' \
  -e 's/^  FRAMES : 2;/  FRAMES : 1;/' -e 's/^  MAX_BREAKS : 1;/  MAX_BREAKS : 0;/' \
  -e 's/^  SIMPLE_DESTINATION : true;/  SIMPLE_DESTINATION : false;/'

EDITS_reset = -e 's/^  MAX_RESETS : 0;/  MAX_RESETS : 1;/' -e 's/^  MAX_BREAKS : 1;/  MAX_BREAKS : 0;/' \
  -e 's/^  FRAMES : 2;/  FRAMES : 1;/'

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

$(BUILD)/ring_%.m: ring.m | $(BUILD)
	sed $(EDITS_$*) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Each line: run, substitutions, message the check must stop with. A run is
# a model of this directory or one of the ring runs above. These checks show
# the counterexamples and must fail. They use one thread, so each trace is a
# shortest one, except where the run is followed by @ and a thread count.
# The turn case lies deep in its run, and one thread did not reach it in
# 15 minutes.
COUNTEREXAMPLES = \
  "seqtable|BYPASS_DEPTH : 3;/BYPASS_DEPTH : 1;|pipeline read a stale table entry" \
  "ring_faults|FIX_VERDICT : true;/FIX_VERDICT : false;|reorder slot left holding a frame" \
  "ring_faults|FIX_COUNT : true;/FIX_COUNT : false;|frame retired before the neighbor received it" \
  "ring|FIX_REPORT : true;/FIX_REPORT : false;|frame retired before the neighbor received it" \
  "ring|FIX_RESTART : true;/FIX_RESTART : false;|frame retired before the neighbor received it" \
  "ring|FIX_LINK_DOWN : true;/FIX_LINK_DOWN : false;|receiver can never come up on a working span" \
  "ring_turn@$(THREADS)|FIX_TURN_AFTER_REPLAY : true;/FIX_TURN_AFTER_REPLAY : false;|frame lost" \
  "ring_broadcast|FIX_OWN_ODD : true;/FIX_OWN_ODD : false;|frame passes its source a second time" \
  "ring_reset|FIX_RESET_START : true;/FIX_RESET_START : false;|frame lost"

counterexamples: $(BUILD)/ring_faults.m $(BUILD)/ring_turn.m $(BUILD)/ring_broadcast.m $(BUILD)/ring_reset.m | $(BUILD)
	@n=0; for case in $(COUNTEREXAMPLES); do \
	  n=$$((n + 1)); \
	  model=$${case%%|*}; rest=$${case#*|}; message=$${rest##*|}; edits=$${rest%|*}; \
	  threads=1; case $$model in *@*) threads=$${model#*@}; model=$${model%@*};; esac; \
	  if [ -f $$model.m ]; then cp $$model.m $(BUILD)/case$$n.m; else cp $(BUILD)/$$model.m $(BUILD)/case$$n.m; fi; \
	  echo "$$edits" | tr '|' '\n' | while read -r edit; do sed -i "s/^  $$edit/" $(BUILD)/case$$n.m; done; \
	  $(RUMUR) --threads $$threads --deadlock-detection stuck --output $(BUILD)/case$$n.c $(BUILD)/case$$n.m || exit 1; \
	  $(CC) -O1 -mcx16 -w -o $(BUILD)/case$$n $(BUILD)/case$$n.c -lpthread || exit 1; \
	  if $(BUILD)/case$$n > $(BUILD)/case$$n.log 2>&1; then echo "case $$n ($$model): no counterexample"; exit 1; fi; \
	  grep -q "$$message" $(BUILD)/case$$n.log || { echo "case $$n ($$model): other failure"; exit 1; }; \
	  echo "case $$n ($$model): $$message"; \
	done
