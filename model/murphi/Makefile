# ====================================================================
# Makefile
# Model checks of the resolver's label table protocol
# ====================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 2
RUMUR   ?= rumur
CFLAGS  ?= -O2 -mcx16

MODELS := label_lifecycle resolver_pipeline

.PHONY: all tools counterexamples clean
.DELETE_ON_ERROR:
.SECONDARY:

all: tools $(MODELS:%=$(BUILD)/%.log)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# ====================================================================
# Models
# ====================================================================

$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits 1 on an error, deadlock, failed invariant or
# liveness property. Its summary line is also required, so that a crash
# or a cut-off log fails too.
$(BUILD)/%.log: $(BUILD)/%.run
	$< > $@.part; status=$$?; \
	grep -E "states, [0-9]+ rules fired" $@.part; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -A 3 "error trace for" $@.part; echo "$*: FAIL"; exit 1; fi
	mv $@.part $@
	@echo "$*: PASS"

# ====================================================================
# Counterexamples
# ====================================================================

# Each variant changes one constant and must fail with its own message.
# Arguments: name, model, sed expression, expected message.
define counterexample
counterexamples: $(BUILD)/cex_$(1).log

$(BUILD)/cex_$(1).log: $(2).m | tools $(BUILD)
	sed -e '$(3)' $$< > $(BUILD)/cex_$(1).m
	! cmp -s $$< $(BUILD)/cex_$(1).m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/cex_$(1).c $(BUILD)/cex_$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/cex_$(1).run $(BUILD)/cex_$(1).c -lpthread
	if $(BUILD)/cex_$(1).run > $$@.part; then echo "$(1): no counterexample"; exit 1; fi
	grep -q '$(4)' $$@.part || { echo "$(1): failed for another reason"; exit 1; }
	mv $$@.part $$@
	@echo "$(1): counterexample found"
endef

$(eval $(call counterexample,queue_depth,resolver_pipeline,s/^\( *QUEUE_DEPTH *:\) 1;/\1 0;/,merge queue deeper than its proved depth))
$(eval $(call counterexample,one_write_forwarded,resolver_pipeline,s/^\( *FORWARD_WRITES *:\) 2;/\1 1;/,stale or colliding))
$(eval $(call counterexample,flags_before_relabel,resolver_pipeline,s/^\( *RELABEL_BEFORE_FLAGS *:\) true;/\1 false;/,closed a cluster that can still grow))
$(eval $(call counterexample,two_banks,label_lifecycle,s/^\( *BANKS *:\) 3;/\1 2;/;s/^\( *RELEASE_COLUMNS *:\) COLUMNS - 1;/\1 2;/,allocate: label is not free))
$(eval $(call counterexample,no_join_wait,label_lifecycle,s/^\( *WAIT_FOR_JOINS *:\) true;/\1 false;/,handed on before its joins are written))

clean:
	rm -rf $(BUILD)
