# PROTOCOL MODELS
# The Murphi models run outside CI. Every model must end with "No error
# found" inside MODEL_TIME_LIMIT seconds; an error, a deadlock, a cover that
# is never hit, a missing tool or a time-out fails the target.

MODEL_BUILD ?= build/models
MODEL_DIR ?= models
MODEL_NAMES ?= rde_messages rde_bank_pipeline
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread
PYTHON ?= python3

.PHONY: model model-check $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(addprefix model-,$(MODEL_NAMES)): model-%:
	@command -v $(RUMUR) >/dev/null || { echo "MODEL $* FAIL: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --output $(MODEL_BUILD)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*.verifier $(MODEL_BUILD)/$*.c
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$*.verifier > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL $* FAIL: no result after $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A4 "error trace for\|not hit" $(MODEL_BUILD)/$*.log | head -20; \
	  echo "MODEL $* FAIL: see $(MODEL_BUILD)/$*.log"; exit 1; \
	elif [ -z "$$states" ]; then \
	  echo "MODEL $* FAIL: no state count in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "MODEL $* PASS: $$states states in $$seconds s"

# REFERENCE MODEL
# Every traffic case must run clean, and every case in tests/cases/model
# is malformed and must be rejected with status 3.
MODEL_CASES ?= $(wildcard tests/cases/*.json)
MODEL_BAD_CASES ?= $(wildcard tests/cases/model/*.json)

model-check:
	@test -n "$(MODEL_CASES)" || { echo "MODEL-CHECK FAIL: no cases in tests/cases"; exit 1; }
	@test -n "$(MODEL_BAD_CASES)" || { echo "MODEL-CHECK FAIL: no malformed cases in tests/cases/model"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .json); \
	  $(PYTHON) model/rde_model.py $$case > $(MODEL_BUILD)/$$name.txt || { echo "MODEL-CHECK FAIL: $$case"; exit 1; }; \
	  grep -q "^LIMIT border_write_cycles" $(MODEL_BUILD)/$$name.txt || { echo "MODEL-CHECK FAIL: $$case gave no figures"; exit 1; }; \
	  echo "MODEL-CHECK PASS: $$case"; \
	done
	@for case in $(MODEL_BAD_CASES); do \
	  $(PYTHON) model/rde_model.py $$case > /dev/null 2> $(MODEL_BUILD)/bad.err; \
	  status=$$?; \
	  if [ $$status -ne 3 ]; then \
	    cat $(MODEL_BUILD)/bad.err; \
	    echo "MODEL-CHECK FAIL: $$case gave status $$status, not the malformed-case status 3"; exit 1; \
	  fi; \
	  echo "MODEL-CHECK PASS: $$case rejected ($$(cat $(MODEL_BUILD)/bad.err))"; \
	done
