BUILD ?= build
MODEL_BUILD := $(BUILD)/murphi
MODEL_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 3
MODEL_JOBS ?= 5
MODEL_VARIANTS := $(sort $(basename $(notdir $(wildcard murphi/variants/*.diff))))
MODEL_RUNS := exchange sorter usb recovery $(MODEL_VARIANTS)

# the longest runs start first, so that the others fill the jobs beside them
MODEL_LONG := sorter sorter-lane-start-at-handover sorter-store-never-ready recovery \
  recovery-two-descriptors recovery-abort-word recovery-egress-stopped
MODEL_ORDER := $(filter $(MODEL_LONG),$(MODEL_RUNS)) $(filter-out $(MODEL_LONG),$(MODEL_RUNS))

.PHONY: model model-runs model-always

# MODEL_JOBS verifiers of MODEL_THREADS threads each run side by side
# a run that does not build leaves no status, which the record reports
model:
	-$(MAKE) --no-print-directory -k -j$(MODEL_JOBS) model-runs
	mkdir -p runs/model
	python3 murphi/record.py --build $(MODEL_BUILD) --record runs/model/record.md \
	  --limit $(MODEL_LIMIT) --cflags "$(MODEL_CFLAGS)" --threads $(MODEL_THREADS) \
	  --jobs $(MODEL_JOBS) $(MODEL_RUNS)

model-runs: $(foreach run,$(MODEL_ORDER),$(MODEL_BUILD)/$(run)/status)

# a variant is its model with one patch applied, which must apply exactly
model_variant = $(wildcard murphi/variants/$*.diff)
model_options = $(if $(model_variant),$(shell sed -n 's/^rumur: //p' $(model_variant)))

model-always:

$(MODEL_BUILD)/%/status: model-always
	rm -rf $(@D)
	mkdir -p $(@D)
	$(if $(model_variant), \
	  patch --quiet --fuzz=0 --reject-file=- -o - murphi/$(firstword $(subst -, ,$*)).m \
	    $(model_variant) > $(@D)/model.m, \
	  cp murphi/$*.m $(@D)/model.m)
	rumur --quiet --threads $(MODEL_THREADS) $(model_options) --output $(@D)/verifier.c $(@D)/model.m
	gcc $(MODEL_CFLAGS) -o $(@D)/verifier $(@D)/verifier.c -lpthread
	date +%s.%N > $(@D)/start
	status=0; timeout $(MODEL_LIMIT) $(@D)/verifier > $(@D)/output.txt 2>&1 || status=$$?; \
	  date +%s.%N > $(@D)/end; echo $$status > $@
