MODEL_BUILD := $(BUILD)/model
FIGURES_RECORD ?= $(MODEL_BUILD)/model-figures.md
FIGURES_COMMIT ?= HEAD
PAIRING_DIGESTS := near_fold_approaching=d902e8dcca35f392 crossing=672363314ff0e9b2

.PHONY: figures figures-check

# whole chain on every scene, about a minute
figures:
	mkdir -p $(MODEL_BUILD) $(dir $(FIGURES_RECORD))
	$(PYTHON) model/figures.py --record $(FIGURES_RECORD) --commit $(FIGURES_COMMIT) $(if $(FIGURES_NOTE),--note-file $(FIGURES_NOTE))

# the digests change with any change of the pair records, so they are updated with the model
figures-check:
	$(PYTHON) model/figures.py --check $(PAIRING_DIGESTS) --pixels 6

CI_TESTS += figures-check
FULL_RUNS += figures
