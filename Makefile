# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
.DEFAULT_GOAL := help

BUILD      ?= build
REV        ?= a0
THREADS    ?= 8

export FLOW_HOME ?= /opt/orfs/flow

include $(wildcard mk/*.mk)

# ---------------------------------------------------------------- entry points
.PHONY: help ci signoff-function

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants, flow to placement, early checks"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make place       synthesis, floorplan, grid, scan and placement"
	@echo "make signoff     every level from a clean checkout, to GDS, and the sign-off run"
	@echo "make tools       the programs that make signoff calls, checked first by it"

signoff-function:
	signoff run signoff/aob.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function
