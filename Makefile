# walrus_mdm block: bench, flow, checks and hand-off views
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
CONFIG := signoff/walrus_mdm.toml
PYTHON ?= python3

.PHONY: all ci cases schedule bench xcheck clean

all: ci

include flow/flow.mk
include flow/backend.mk

# generated inputs
cases:
	$(PYTHON) model/make_cases.py

schedule:
	$(PYTHON) tools/ldpc_schedule.py --write rtl/ldpc_schedule_rom.svh

# bench and checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench

xcheck:
	tools/xcheck.sh $(BUILD)/xcheck

# continuous integration
ci:
	tools/ci.sh

clean:
	rm -rf $(BUILD)/*
