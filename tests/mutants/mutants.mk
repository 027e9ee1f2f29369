# planted faults, run from the repository root
MUTANTS_BUILD ?= $(or $(BUILD),build)/mutants
MUTANTS_JOBS ?= 4

.PHONY: mutants mutants-test mutants-draw check-pins check-flow-settings

mutants:
	python3 scripts/mutants/mutants.py run --build $(MUTANTS_BUILD) --jobs $(MUTANTS_JOBS)

# the runner and the settings check on small repositories
mutants-test:
	python3 scripts/mutants/test_mutants.py

# Draws append rows to the committed table and are never run in CI, for
# example: make mutants-draw DRAW_SEED=7 DRAW_RTL=1; DRAW_FILES and DRAW_SINCE
# narrow the draw to some files and to the lines changed since a revision
mutants-draw:
	test -n "$(DRAW_SEED)" || { echo "mutants-draw: DRAW_SEED is required"; exit 1; }
	python3 scripts/mutants/mutants.py draw --seed $(DRAW_SEED) --rtl $(or $(DRAW_RTL),0) \
	  --constraints $(or $(DRAW_CONSTRAINTS),0) --flow $(or $(DRAW_FLOW),0) \
	  $(if $(DRAW_FILES),--files $(DRAW_FILES)) $(if $(DRAW_SINCE),--since $(DRAW_SINCE))

# checks of the constraint and flow rows
check-pins:
	python3 scripts/pinplan/pinplan.py --mode check
	python3 scripts/pinplan/check_lpf.py

check-flow-settings:
	python3 scripts/mutants/flow_settings.py
