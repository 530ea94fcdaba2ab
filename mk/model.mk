MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi/link.m
MODEL_THREADS ?= 4
RUMUR ?= rumur

# periods and wires in ticks of 0.625 ns, depth cut to F + 1
model_tile_fast_sender := SENDER_PERIOD=2 RECEIVER_PERIOD=8 F=20 DEPTH=21
model_tile_slow_sender := SENDER_PERIOD=8 RECEIVER_PERIOD=2 F=20 DEPTH=21
model_tile_drifting_sender := SENDER_PERIOD=2 RECEIVER_PERIOD=8 F=20 DEPTH=21 SENDER_DRIFT=true CHECK_PROGRESS=false
model_tile_ratio_change := SENDER_PERIOD=2 RECEIVER_PERIOD=8 F=20 DEPTH=21 RECEIVER_STOP=4 CHECK_PROGRESS=false
model_gateway_fast_sender := SENDER_PERIOD=2 RECEIVER_PERIOD=2 F=9 DEPTH=10
model_gateway_slow_sender := SENDER_PERIOD=8 RECEIVER_PERIOD=2 F=9 DEPTH=10

MODEL_CASES := tile_fast_sender tile_slow_sender tile_drifting_sender tile_ratio_change gateway_fast_sender gateway_slow_sender

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%/link.m $(MODEL_BUILD)/%/link.c $(MODEL_BUILD)/%/link

model: $(MODEL_CASES:%=$(MODEL_BUILD)/%/status)
	@failed=0; \
	for name in $(MODEL_CASES); do \
	  log=$(MODEL_BUILD)/$$name/check.log; \
	  explored=$$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//'); \
	  if [ "$$(cat $(MODEL_BUILD)/$$name/status)" = 0 ] && grep -q 'No error found' $$log && ! grep -q '^[[:space:]]*0 states' $$log; then \
	    printf '%-24s pass  %s\n' $$name "$$explored"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-24s FAIL  %s  %s\n' $$name "$$(grep -m1 -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')" "$$explored"; \
	  fi; \
	done; \
	test $$failed = 0 || { echo "$$failed model case(s) failed, traces in $(MODEL_BUILD)/*/check.log"; exit 1; }

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "no C compiler for the generated checker"; exit 1; }

$(MODEL_BUILD)/%/link.m: $(MODEL_SOURCE) mk/model.mk | model-tools
	@mkdir -p $(@D)
	cp $< $@
	@for setting in $(model_$*); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $@ || { echo "$$name is not a constant of $<"; rm -f $@; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	done

$(MODEL_BUILD)/%/link.c: $(MODEL_BUILD)/%/link.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%/link: $(MODEL_BUILD)/%/link.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a failing case records its status so that every case runs
$(MODEL_BUILD)/%/status: $(MODEL_BUILD)/%/link
	cd $(@D) && { ./link > check.log 2>&1; echo $$? > status; }
