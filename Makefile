DESIGN := resolver
BUILD := build/$(DESIGN)
BUILD_B0 := build/$(DESIGN)_b0
THREADS := 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/libraries.tcl
MODES := func shift

.PHONY: all synth floorplan place cts route final eco views pictures congestion-picture early equivalence check-floorplan check-floorplan-fails picture ci-flow bench signoff model model-check function ci tools-check sim FORCE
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
cts: $(BUILD)/cts.odb
route: $(BUILD)/final/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).gds
eco: $(BUILD_B0)/final/$(DESIGN).def $(BUILD_B0)/final/$(DESIGN).v $(BUILD_B0)/final/$(DESIGN).gds

# hand-off views of both steppings beside their GDS, DEF and netlist: LEF, Liberty at SS, TT and FF,
# SPEF and the constraints of each mode as the timer read them
views: $(BUILD)/views/done $(BUILD_B0)/views/done

# the final layout as GDS with the kit's cells; the memories have no layout and stay empty
KIT := $(FLOW_HOME)/platforms/asap7
MEMORIES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(KIT)/lef/$(memory).lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/%/final/$(DESIGN).gds: build/%/final/$(DESIGN).odb scripts/merge_gds.py
	$${PYTHON_EXE:-python3} scripts/merge_gds.py --def build/$*/final/$(DESIGN).def --top $(DESIGN) --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@ \
	  > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; exit 1; }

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
PICTURE_NAME ?= place
picture: $(PICTURE_DEF)
	@mkdir -p runs $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(abspath runs/$(DESIGN)_$(PICTURE_NAME).png) \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_$(PICTURE_NAME).log 2>&1

# congestion of the layout that went to detailed routing, from the open router's own global routing
congestion-picture: $(BUILD)/global_route.def
	@mkdir -p runs $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/global_route.def IMAGE=$(abspath runs/$(DESIGN)_congestion.png) \
	  openroad -no_splash -threads $(THREADS) -exit flow/congestion.tcl > $(BUILD)/logs/picture_congestion.log 2>&1

pictures:
	$(MAKE) picture
	$(MAKE) picture PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_NAME=route
	$(MAKE) picture PICTURE_DEF=$(BUILD_B0)/final/$(DESIGN).def PICTURE_NAME=b0_route
	$(MAKE) congestion-picture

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

# function, coverage and mutants of the RTL. The goals wait for a whole run, since the outline is measured
# only on a layout; the bench's workload and writes runs fail on their own below the throughput targets
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: tools-check model-check function ci-flow

# both steppings from a clean checkout to GDS and hand-off views, the sign-off command on each,
# then the own checks, whatever the verdicts
signoff: final eco views
	status=0; \
	  signoff run signoff/$(DESIGN).toml || status=1; \
	  signoff run signoff/$(DESIGN)_b0.toml || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-b0 || status=1; \
	  exit $$status

# the own checks on the B0 layout, with its constraints and sign-off extraction, and the change's counts,
# which run whatever the other checks gave
own-checks-b0:
	@status=0; \
	  $(MAKE) --no-print-directory own-checks FINAL_DEF=$(BUILD_B0)/final/$(DESIGN).def \
	    FINAL_NETLIST=$(BUILD_B0)/final/$(DESIGN).v SDC_DIR=constraints/b0 CHECKS=build/checks_b0 \
	    SLEW_SPEF_DIR=build/signoff/$(DESIGN)_b0/parasitics || status=1; \
	  $(MAKE) --no-print-directory check-eco || status=1; \
	  exit $$status

# own checks of what the sign-off command does not measure, on the routed layout,
# or on the placed one until routing exists
FINAL_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(BUILD)/place.def)
FINAL_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(BUILD)/place.v)
CHECKS := build/checks
SDC_DIR := constraints
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)
OWN_CHECKS := check-scan-shift check-reset-x check-clock-slew check-cell-mix check-floorplan-final
OWN_CASES := $(addsuffix -fails,check-scan-chains $(OWN_CHECKS) check-eco)
.PHONY: own-checks own-checks-b0 own-checks-fail check-eco check-eco-fails check-scan-chains $(OWN_CHECKS) $(OWN_CASES) clock-slew-bad

include tools/checks.mk

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on $(FINAL_DEF)"

# each check must turn down its bad case
own-checks-fail:
	@passed=""; for check in $(OWN_CASES); do \
	  $(MAKE) --no-print-directory $$check || passed="$$passed $$check"; \
	done; \
	if [ -n "$$passed" ]; then echo "bad cases not turned down:$$passed"; exit 1; fi; \
	echo "every own check turned down its bad case"

check-scan-chains:
	python3 scripts/scan_chains.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --record $(BUILD)/scan_chains.txt --out $(CHECKS)/scan/chains.txt

check-scan-chains-fails:
	! python3 scripts/scan_chains.py --netlist tests/cases/scan_chains_bad.v --chains 2 --out $(CHECKS)/scan_bad/case.txt

# clock slew in each mode at every corner. The sign-off extraction is read only for the layout it was made from
SLEW_SPEF_DIR := $(if $(filter $(BUILD)/final/$(DESIGN).def,$(FINAL_DEF)),build/signoff/$(DESIGN)/parasitics)
define clock_slew
	@mkdir -p $(CHECKS)/slew
	DEF=$(1) MODE=$(2) SDC=$(SDC_DIR)/$(2).sdc SPEF_DIR=$(3) REPORT=$(CHECKS)/slew/$(4).rpt \
	  timeout 900 openroad -no_splash -threads $(THREADS) -exit scripts/clock_slew.tcl > $(CHECKS)/slew/$(4).log 2>&1; \
	  status=$$?; grep -E '^($(2) |parasitics|FAIL|clock slew check)' $(CHECKS)/slew/$(4).log; \
	  [ $$status -eq 0 ] && grep -q 'clock slew check ($(2)): PASS' $(CHECKS)/slew/$(4).log
endef

check-clock-slew:
	@status=0; for mode in $(MODES); do \
	  $(MAKE) --no-print-directory clock-slew-$$mode || status=1; \
	done; exit $$status

clock-slew-%:
	$(call clock_slew,$(FINAL_DEF),$*,$(SLEW_SPEF_DIR),$*)

# the stitched layout has no clock tree yet
check-clock-slew-fails:
	test -f $(BUILD)/stitch.def
	! $(MAKE) --no-print-directory clock-slew-bad
	grep -q '^over ' $(CHECKS)/slew/bad.rpt

clock-slew-bad:
	$(call clock_slew,$(BUILD)/stitch.def,func,,bad)

check-cell-mix:
	python3 scripts/cell_mix.py --def $(FINAL_DEF) --settings flow/settings.tcl

check-cell-mix-fails:
	! python3 scripts/cell_mix.py --def tests/cases/cell_mix_bad.def --settings tests/cases/cell_mix_bad.tcl

check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/settings.tcl

check-floorplan-final-fails: check-floorplan-fails

# what the change added, moved and swapped against A0's routed layout, with grid, macros and pins unchanged
check-eco:
	python3 scripts/eco_counts.py --start $(BUILD)/final/$(DESIGN).def --eco $(BUILD_B0)/final/$(DESIGN).def --settings flow/settings.tcl

check-eco-fails:
	! python3 scripts/eco_counts.py --start tests/cases/eco_start.def --eco tests/cases/eco_bad.def --settings flow/settings.tcl

FORCE:
