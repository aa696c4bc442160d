# Murphi models of the completion protocol

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

MODELS := dbe_messages dbe_join
FIXES_dbe_messages := FIX_OVERFLOW_OLDEST FIX_FUA_UNRELEASED FIX_BARRIER_FIRST FIX_BACKLOG_QUEUED
FIXES_dbe_join := FIX_BYPASS_LAST_WRITE FIX_RELEASE_AT_WRITE

.PHONY: all counterexamples clean $(MODELS)

all: $(MODELS)

# Each model must finish without error inside LIMIT seconds
$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A4 "^Status" $(BUILD)/$@.log | grep -v "^$$"; \
	grep "states, " $(BUILD)/$@.log | tail -1; \
	echo "   $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@ failed, see $(BUILD)/$@.log"; exit 1; \
	fi

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --value-type int32_t --output $@ $<

$(BUILD):
	mkdir -p $@

# Each decision turned off again must bring its counterexample back
counterexamples: | $(BUILD)
	@for model in $(MODELS); do \
	  case $$model in \
	    dbe_messages) fixes="$(FIXES_dbe_messages)";; \
	    dbe_join) fixes="$(FIXES_dbe_join)";; \
	  esac; \
	  for fix in $$fixes; do \
	    variant=$(BUILD)/$${model}_no_$$fix; \
	    sed "s/$$fix: true;/$$fix: false;/" $$model.m > $$variant.m; \
	    $(RUMUR) --quiet --threads 1 --value-type int32_t --output $$variant.c $$variant.m || exit 1; \
	    $(CC) -std=c11 -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout $(LIMIT) $$variant > $$variant.log 2>&1; \
	    if ! grep -q "error trace for" $$variant.log; then \
	      echo "$$model without $$fix: no counterexample"; exit 1; \
	    fi; \
	    echo "$$model without $$fix: $$(grep -m1 -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
