MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_PYTHON ?= python3
MODEL_RUNS := bundle_protocol bundle_protocol_unasked ledger_pipeline

.PHONY: model model-test model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

# The second protocol run lets the remote send audits unasked. The first proves that every
# credit is still reconciled when the remote answers audit requests only.
$(MODEL_BUILD)/bundle_protocol_unasked.m: model/murphi/bundle_protocol.m
	mkdir -p $(@D)
	sed 's/^  UNASKED_AUDITS: false;/  UNASKED_AUDITS: true; /' $< > $@
	grep -q '^  UNASKED_AUDITS: true;' $@

$(MODEL_BUILD)/%.m: model/murphi/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error, stops or passes the time limit leaves no stamp and fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v -e 'states explored in' -e 'liveness constraints' $(MODEL_BUILD)/$*.log | tail -n 8; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: verifier exit $$status"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' > $@

model-test:
	$(MODEL_PYTHON) -m pytest -q model

model-clean:
	rm -rf $(MODEL_BUILD)/*.m $(MODEL_BUILD)/*.c $(MODEL_BUILD)/*.verifier $(MODEL_BUILD)/*.log $(MODEL_BUILD)/*.pass

