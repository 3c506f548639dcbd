# Murphi models of the map cache, checked with rumur

BUILD ?= $(CURDIR)/../build/model
THREADS ?= 8
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16
LIMIT ?= 300

# name | model | constants changed | expected: pass, or the verifier's message
# (dots stand for spaces, + separates messages that may come first, a dash
# stands for no change)
CHECKS := \
  msg|map_cache_msg|-|pass \
  msg_write_ids|map_cache_msg|WRITE_SAME_ID=false|DRAM.and.cache.agree.once.quiet \
  msg_record_on_hit|map_cache_msg|RECORD_ON_HIT=false|valid.half.holds.the.latest+older.than.an.update \
  pipe|map_cache_pipe|-|pass \
  pipe_lookups|map_cache_pipe|LOOKUPS=5,UPDATES=0|pass \
  pipe_record_on_hit|map_cache_pipe|RECORD_ON_HIT=false|older.than.an.update+agree.once.quiet \
  pipe_fill_tag_first|map_cache_pipe|FILL_TAG_FIRST=false|line.held.in.two.ways \
  pipe_waiter_yields|map_cache_pipe|WAITER_YIELDS=false|older.parked.hit \
  pipe_slot_bypass|map_cache_pipe|SLOT_BYPASS=false|older.than.an.update+agree.once.quiet \
  pipe_replay_holds_die|map_cache_pipe|REPLAY_HOLDS_DIE=false,CREDITS=2|older.parked.hit \
  pipe_reserve_at_entry|map_cache_pipe|RESERVE_AT_ENTRY=false,LOOKUPS=4,UPDATES=0|deadlock \
  pipe_witness_full|map_cache_pipe|WITNESS_FULL=true,LOOKUPS=5,UPDATES=0|witness:.all.MSHRs.busy \
  pipe_witness_merge|map_cache_pipe|WITNESS_MERGE=true|witness:.fill.returns.an.older.half

field = $(word $(2),$(subst |, ,$(1)))
edits = $(foreach e,$(filter-out -,$(subst $(comma), ,$(1))),-e 's/^\(  $(word 1,$(subst =, ,$(e))):\) .*;/\1 $(word 2,$(subst =, ,$(e)));/')
comma := ,
NAMES := $(foreach c,$(CHECKS),$(call field,$(c),1))

.PHONY: all clean
all: $(addprefix $(BUILD)/,$(addsuffix .result,$(NAMES)))
	@cat $^

# a run over LIMIT seconds fails; a variant expected to fail must report its message
define check_rule
$(BUILD)/$(1).result: $(CURDIR)/$(2).m $(CURDIR)/Makefile
	@mkdir -p $(BUILD)
	$(if $(filter-out -,$(3)),sed $(call edits,$(3)),cat) $(CURDIR)/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; code=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1).log | tail -1); \
	if [ $$$$code -eq 124 ]; then echo "$(1): FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ '$(4)' = pass ]; then \
	  if [ $$$$code -ne 0 ]; then grep -m1 -A2 'error trace' $(BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
	  echo "$(1): pass, $$$$states, $$$$seconds s" > $$@; \
	else \
	  if [ $$$$code -eq 0 ] || ! grep -Eq '$(subst +,|,$(4))' $(BUILD)/$(1).log; then echo "$(1): FAIL, expected counterexample not found"; exit 1; fi; \
	  echo "$(1): counterexample as expected ($$$$(grep -Eo '$(subst +,|,$(4))' $(BUILD)/$(1).log | head -1 | tr . ' ')), $$$$states, $$$$seconds s" > $$@; \
	fi
endef

$(foreach c,$(CHECKS),$(eval $(call check_rule,$(call field,$(c),1),$(call field,$(c),2),$(call field,$(c),3),$(call field,$(c),4))))

clean:
	rm -rf $(BUILD)
