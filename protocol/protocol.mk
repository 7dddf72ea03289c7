# ============================================================================
# protocol.mk : Murphi protocol models, run by make model
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
RUMUR         ?= rumur

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# name, source model, constants changed in a copy (joined by +, - for
# none), expected outcome, and for a fault the property that must fail
MODEL_RUNS :=                                                                      \
  messages:messages:-:pass:-                                                       \
  messages_bind:messages:CONTEXTS=3:pass:-                                         \
  messages_no_release_order:messages:MESH_RELEASE_AFTER_STORES=false:fault:data    \
  messages_no_register_order:messages:MESH_REGISTER_BEFORE_READ=false:fault:ownership \
  messages_no_late_fence:messages:LATE_REGISTER_FENCE=false:fault:ownership        \
  messages_zero_enable:messages:ZERO_ENABLE_STORES=true:pass:-                     \
  messages_zero_enable_writes:messages:ZERO_ENABLE_WRITES=true:fault:ownership     \
  messages_zero_enable_early_complete:messages:ZERO_ENABLE_STORES=true+WALK_AFTER_STORE_PIPE=false:fault:data \
  bank_pipe:bank_pipe:-:pass:-                                                     \
  bank_pipe_no_bypass:bank_pipe:MERGE_BYPASS=false:fault:data                      \
  bank_pipe_no_fence:bank_pipe:REGISTRATION_FENCE=false:fault:order

model_field = $(word $(2),$(subst :, ,$(1)))

MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(call model_field,$(run),1))

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_NAMES)))
	@cat $^

# ----------------------------------------------------------------------------
# One run: copy with edited constants, verifier, check, outcome
# ----------------------------------------------------------------------------

define model_rule
$(MODEL_DIR)/$(1).m: protocol/$(2).m
	mkdir -p $(MODEL_DIR)
	$(if $(filter -,$(3)),cp $$< $$@,sed $(foreach setting,$(subst +, ,$(3)),-e 's/^\(  $(firstword $(subst =, ,$(setting))) *\): [a-z0-9]*;/\1: $(lastword $(subst =, ,$(setting)));/') $$< > $$@)
	$(if $(filter -,$(3)),,$(foreach setting,$(subst +, ,$(3)),grep -q '^  $(firstword $(subst =, ,$(setting))) *: $(lastword $(subst =, ,$(setting)));' $$@ || { echo "$$@: no constant $(setting)"; rm -f $$@; exit 1; };))

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_DIR)/$(1).result: $(MODEL_DIR)/$(1)
	start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$$< > $$<.log 2>&1; code=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' $$<.log | cut -d' ' -f1); \
	if [ "$(4)" = pass ]; then \
	  [ $$$$code -eq 0 ] && grep -q 'No error found' $$<.log; \
	else \
	  [ $$$$code -ne 0 ] && [ $$$$code -ne 124 ] && grep -q 'failed: .*: $(5):' $$<.log; \
	fi; \
	ok=$$$$?; \
	if [ $$$$code -eq 124 ]; then outcome="time-out after $(MODEL_TIMEOUT) s"; \
	elif [ $$$$ok -eq 0 ]; then outcome="as expected ($(4))"; \
	else outcome="UNEXPECTED, expected $(4)"; fi; \
	printf '%-36s %-10s %10s states %5s s  %s\n' $(1) "exit $$$$code" "$$$${states:-?}" $$$$seconds "$$$$outcome" > $$@; \
	cat $$@; \
	[ $$$$ok -eq 0 ] || { rm -f $$@; exit 1; }
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(call model_field,$(run),1),$(call model_field,$(run),2),$(call model_field,$(run),3),$(call model_field,$(run),4),$(call model_field,$(run),5))))
