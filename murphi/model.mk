BUILD ?= build
MODEL_BUILD := $(BUILD)/murphi
MODEL_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 3
MODEL_VARIANTS := $(sort $(basename $(notdir $(wildcard murphi/variants/*.diff))))
MODEL_RUNS := exchange sorter usb $(MODEL_VARIANTS)

.PHONY: model model-always

# runs go one at a time so that their times compare
.NOTPARALLEL: model

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run)/status)
	mkdir -p runs/model
	python3 murphi/record.py --build $(MODEL_BUILD) --record runs/model/record.md \
	  --limit $(MODEL_LIMIT) --cflags "$(MODEL_CFLAGS)" --threads $(MODEL_THREADS) $(MODEL_RUNS)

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
