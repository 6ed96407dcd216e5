# Rognac-RTU build: each area keeps its targets in mk/
SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test, model, check-box, tile-place, top-place, signoff (see mk/)"
