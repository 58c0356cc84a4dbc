DESIGN := resolver
BUILD := build/$(DESIGN)
THREADS := 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/libraries.tcl
MODES := func shift

.PHONY: all synth floorplan place early equivalence check-floorplan check-floorplan-fails picture ci-flow bench signoff model model-check function ci tools-check sim FORCE
all: place

# a stage is redone when the content of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/flow.mk

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# floorplan and scan targets of a placed layout, the last one unless told
CHECK_DEF ?= $(BUILD)/place.def
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl

# the check must turn down a layout that breaks the floorplan
check-floorplan-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl

# constraints and taps of the placed layout, in every mode
EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

PICTURE_DEF ?= $(BUILD)/place.def
picture: $(PICTURE_DEF)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(abspath runs/$(DESIGN)_place.png) \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# the flow through global placement and scan, with its checks
ci-flow: $(foreach mode,$(MODES),$(BUILD)/checks/$(mode).ok)
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/stitch.def
	$(MAKE) check-floorplan-fails
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/stitch.v
	$(MAKE) early EARLY_DEF=$(BUILD)/stitch.def

bench:
	signoff run signoff/$(DESIGN).toml --only design,bench --out build/signoff/bench

# expected results of the bench, from the reference model
model:
	python3 model/make_cases.py

# the committed cases must be the model's
model-check: model
	git diff --exit-code --stat -- tests/cases

# function, goals and mutants of the RTL
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,goals,mutants --out build/signoff/function

ci: tools-check model-check function ci-flow

signoff:
	signoff run signoff/$(DESIGN).toml

FORCE:
