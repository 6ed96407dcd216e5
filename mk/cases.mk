# Reference model: generated test cases and the model's own tests

PYTHON ?= python3

.PHONY: cases check-model

cases:
	$(PYTHON) model/box_vectors.py
	$(PYTHON) model/scenes.py

check-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model
