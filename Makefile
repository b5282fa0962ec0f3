# fieldwren-rct: top-level make file

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all help

all: help

help:
	@echo "make test       bench, design and lock checks (what CI runs first)"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make flow-ci    every level through the flow, as CI runs it"
	@echo "make signoff    every level from a clean checkout to GDS and sign-off"

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
