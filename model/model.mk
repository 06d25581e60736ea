# Murphi models and the reference model's self-test, run from the repository root

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_PYTHON  ?= python3

MODEL_NAMES     := page_protocol fail_requeue
MODEL_CASES     := $(filter-out tests/cases/model_bad_%,$(wildcard tests/cases/model_*.txt))
MODEL_BAD_CASES := $(wildcard tests/cases/model_bad_*.txt)

# The pipeline model always has its clock rule enabled, so its deadlock check
# is the liveness property instead of rumur's own.
DEADLOCK_page_protocol := stuck
DEADLOCK_fail_requeue  := off

.PHONY: model model-test model-rumur

model: $(addprefix model-check-,$(MODEL_NAMES))

model-rumur:
	command -v rumur > /dev/null || (apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur)
	command -v rumur > /dev/null

model-check-%: model/%.m model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log || status=$$?; \
	grep -h "cover \|states, " $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"

# The bad cases hold a wrong expectation on purpose, so the self-test must
# fail on every one of them.
model-test:
	mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/test_pvr_model.py $(MODEL_CASES)
	test -n "$(MODEL_BAD_CASES)"
	! PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/test_pvr_model.py $(MODEL_BAD_CASES) > $(MODEL_BUILD)/bad_cases.log
	cat $(MODEL_BUILD)/bad_cases.log
	grep -q "^0 passed, $(words $(MODEL_BAD_CASES)) failed" $(MODEL_BUILD)/bad_cases.log
