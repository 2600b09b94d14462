MODEL_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODELS ?= slots sequencer

# Each entry of MODEL_SET is NAME=VALUE and replaces that constant of the model
# before generation, for example MODEL_SET="BROKEN=1" or MODEL_SET="WB_LIVE=false".
MODEL_SET ?=

.PHONY: model model-tools $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

# The verifier's exit code alone is not trusted: the log must also close with
# no error and a state count, so a crash or a cut run fails.
$(addprefix model-,$(MODELS)): model-%: model-tools
	@mkdir -p $(MODEL_OUT)
	@test -f $(MODEL_DIR)/$*.m || { echo "model: $(MODEL_DIR)/$*.m missing" >&2; exit 1; }
	@cp $(MODEL_DIR)/$*.m $(MODEL_OUT)/$*.m
	@for set in $(MODEL_SET); do \
	  name=$${set%%=*}; value=$${set#*=}; \
	  grep -q "^  $$name: " $(MODEL_OUT)/$*.m || continue; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_OUT)/$*.m; \
	done
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$*.log | tail -1; \
	if [ $$status -ne 0 ]; then \
	  grep -E 'failed|error|Error' $(MODEL_OUT)/$*.log | head -5; \
	  echo "model: $* failed (exit $$status), see $(MODEL_OUT)/$*.log" >&2; exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "model: $* log has no verdict" >&2; exit 1; }; \
	grep -qE '^[[:space:]]*[0-9]+ states' $(MODEL_OUT)/$*.log || { echo "model: $* log has no state count" >&2; exit 1; }; \
	echo "model: $* passed"
