# Murphi models of the request, return and tile protocols and of the bank pipeline

BUILD := ../build/proto
THREADS := 4
TIME_LIMIT := 300
CFLAGS := -O2 -mcx16 -pthread

PASSING := messages messages_shared_adder pipeline pipeline_fallback
FAILING := pipeline_fallback_atomics_only

messages_MODEL := tau_messages.m
messages_SET :=
messages_shared_adder_MODEL := tau_messages.m
messages_shared_adder_SET := SHARED_ADDER=true
pipeline_MODEL := tau_bank_pipeline.m
pipeline_SET :=
pipeline_fallback_MODEL := tau_bank_pipeline.m
pipeline_fallback_SET := FADD_STAGES=2 HOLD_TILE_READS=true
pipeline_fallback_atomics_only_MODEL := tau_bank_pipeline.m
pipeline_fallback_atomics_only_SET := FADD_STAGES=2 HOLD_TILE_READS=false

# A fallback hold that leaves tile reads out must fail, with a tile read that
# returns the row from before the FADD.
pipeline_fallback_atomics_only_ERROR := old row differs from the sequential reference
pipeline_fallback_atomics_only_STEP := Rule "issue tile read"

.PHONY: model $(PASSING) $(FAILING)
.NOTPARALLEL:

model: $(PASSING) $(FAILING)

# configure, generate, compile and run one verifier
$(PASSING) $(FAILING): %:
	@command -v rumur > /dev/null || { echo "$@: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	cp $($@_MODEL) $(BUILD)/$@.m
	@for setting in $($@_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$name: $$value;$$" $(BUILD)/$@.m || { echo "$@: no constant $$name"; exit 1; }; \
	done
	rumur --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$@.c $(BUILD)/$@.m
	cc $(CFLAGS) $(BUILD)/$@.c -o $(BUILD)/$@
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, over $(TIME_LIMIT) s"; exit 1; \
	elif [ -n "$($@_ERROR)" ]; then \
	  if [ $$status -eq 1 ] && grep -q '$($@_ERROR)' $(BUILD)/$@.log && grep -q '$($@_STEP)' $(BUILD)/$@.log; then \
	    echo "$@: PASS, expected error found: $($@_ERROR) ($$summary)"; \
	    grep ' fired\.$$' $(BUILD)/$@.log | sed 's/^/    /'; \
	  else \
	    echo "$@: FAIL, expected error not found (exit $$status, see $(BUILD)/$@.log)"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: PASS ($$summary)"; \
	else \
	  echo "$@: FAIL (exit $$status, see $(BUILD)/$@.log)"; \
	  grep -m1 -A2 'error trace for the error' $(BUILD)/$@.log | tail -1; exit 1; \
	fi
