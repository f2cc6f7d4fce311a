# Irsina-QM: top-level make targets
SHELL := /bin/bash
TOP   := irsina_qm
BUILD := build/$(TOP)

.PHONY: all ci bench function early check signoff clean

all: place

include flow/flow.mk
include model/model.mk

# function checks of the sign-off tool on the RTL
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

# constraints and taps on the placed database
early: $(BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.odb

# what CI runs on every landing
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD) build/grade build/signoff
