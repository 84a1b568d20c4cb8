# Baarn-RTT build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

HELP :=

.PHONY: help
help:
	@printf '%s\n' "Targets:" $(HELP)

-include mk/*.mk
