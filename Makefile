DESIGN := resolver
# a speed grade is the same RTL laid out again by the same stages, with its own constraints (constraints/GRADE),
# settings (flow/grade_GRADE.tcl), sign-off configuration and build folder: make GRADE=1g2 route
GRADE ?=
export GRADE
SPEED_GRADES := 1g2
# a derivative is the RTL of revision 1 of the register map laid out again in another outline, with its own
# settings (flow/derivative_NAME.tcl), sign-off configuration and build folder: make DERIVATIVE=rect route
DERIVATIVE ?=
export DERIVATIVE
DERIVATIVES := rect
ifneq ($(GRADE),)
ifneq ($(DERIVATIVE),)
$(error GRADE and DERIVATIVE name two layouts; give one)
endif
endif
VARIANT := $(GRADE)$(DERIVATIVE)
LEVEL := $(DESIGN)$(if $(VARIANT),_$(VARIANT))
BUILD := build/$(LEVEL)
BUILD_B0 := build/$(DESIGN)_b0
# the constraints folder of a level: resolver, resolver_b0 or resolver_GRADE; a grade's revision takes the grade's,
# and the derivative stepping B0's
level_constraints = constraints$(patsubst /rect,/b0,$(patsubst %/m1,%,$(patsubst $(DESIGN)%,%,$(subst _,/,$(1)))))
CONSTRAINTS := $(call level_constraints,$(LEVEL))
THREADS := 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RELEASED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# a derivative is synthesized from its own patched copy of the RTL
RTL := $(if $(DERIVATIVE),$(addprefix build/$(LEVEL)/copy/,$(RELEASED_RTL)),$(RELEASED_RTL))
SDC := $(wildcard constraints/*.sdc) $(if $(GRADE),$(wildcard constraints/b0/*.sdc $(CONSTRAINTS)/*.sdc)) \
  $(if $(DERIVATIVE),$(wildcard constraints/b0/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl) \
  $(if $(DERIVATIVE),flow/derivative_$(DERIVATIVE).tcl)
MODES := func shift

.PHONY: derivatives eco-m1 revisions own-checks-m1 function-m1 designs designs-check grades grade-pictures all synth floorplan place cts route final eco views pictures congestion-picture early equivalence check-floorplan check-floorplan-fails picture ci-flow bench signoff model model-check function ci tools-check sim FORCE
all: place

# a stage is redone when the content of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# revision 1 of the speed grade's register map. The released RTL, model, bench and cases stay as they are:
# the revision's changes are the patches in eco/, applied in name order to a copy under the revision's build folder
M1_LEVEL := $(DESIGN)_1g2_m1
M1 := build/$(M1_LEVEL)
M1_COPY := $(M1)/copy
M1_RTL := $(addprefix $(M1_COPY)/,$(RELEASED_RTL))

include tools/flow.mk

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).gds
eco: $(BUILD_B0)/final/$(DESIGN).def $(BUILD_B0)/final/$(DESIGN).v $(BUILD_B0)/final/$(DESIGN).gds
eco-m1: $(M1)/final/$(DESIGN).def $(M1)/final/$(DESIGN).v $(M1)/final/$(DESIGN).gds

# hand-off views of both steppings, or of a speed grade under GRADE, beside their GDS, DEF and netlist:
# LEF, Liberty at SS, TT and FF, SPEF and the constraints of each mode as the timer read them
views: $(BUILD)/views/done $(if $(VARIANT),,$(BUILD_B0)/views/done)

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
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(CHECK_SETTINGS)

# the check must turn down a layout that breaks the floorplan: the L's case, or for the derivative a pin off
# its stretch and utilization below the band, each made from the derivative's last layout
ifeq ($(DERIVATIVE),)
check-floorplan-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl
else
FLOORPLAN_BAD := $(BUILD)/checks/floorplan_bad
BREAK_FLOORPLAN := python3 scripts/break_floorplan.py
check-floorplan-fails: $(CHECK_DEF)
	@mkdir -p $(FLOORPLAN_BAD)
	$(BREAK_FLOORPLAN) pin --def $(CHECK_DEF) --pin 'res_data[0]' --at 50 --out $(FLOORPLAN_BAD)/pin.def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/pin.def $(CHECK_SETTINGS) > $(FLOORPLAN_BAD)/pin.txt
	grep -F 'FAIL pin res_data[0] is at y 50.0 um on the east edge, outside its stretch 115.0 to 334.3 um (pin_stretches)' \
	  $(FLOORPLAN_BAD)/pin.txt
	$(BREAK_FLOORPLAN) utilization --def $(CHECK_DEF) --out $(FLOORPLAN_BAD)/utilization.def
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/utilization.def $(CHECK_SETTINGS) > $(FLOORPLAN_BAD)/utilization.txt
	grep -E '^FAIL utilization of the rectangle is [0-9.]+%, outside 44 to 50%' $(FLOORPLAN_BAD)/utilization.txt
endif

# constraints and taps of the placed layout, in every mode
EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_DEF)

# pictures are drawn to a width that keeps each file under about 1 MB
PICTURE_DEF ?= $(BUILD)/place.def
PICTURE_NAME ?= place
# the derivative's square die gives more pixels at a width, so it is drawn narrower
PICTURE_WIDTH ?= $(if $(DERIVATIVE),1100,1300)
PICTURE_HIDDEN ?= M1 M2 M3
PICTURE_HEAT_MAP ?= $(if $(filter place,$(PICTURE_NAME)),Placement Density)
picture: $(PICTURE_DEF)
	@mkdir -p runs $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(abspath runs/$(LEVEL)_$(PICTURE_NAME).png) \
	  WIDTH=$(PICTURE_WIDTH) HIDDEN_LAYERS="$(PICTURE_HIDDEN)" HEAT_MAP="$(PICTURE_HEAT_MAP)" \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_$(PICTURE_NAME).log 2>&1

# congestion of the layout that went to detailed routing, from the open router's own global routing,
# or of another layout (CONGESTION_DEF=$(BUILD)/global.def CONGESTION_NAME=global_congestion)
CONGESTION_DEF ?= $(BUILD)/global_route.def
CONGESTION_NAME ?= congestion
CONGESTION_WIDTH ?= $(if $(DERIVATIVE),680,800)
congestion-picture: $(CONGESTION_DEF)
	@mkdir -p runs $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(CONGESTION_DEF) IMAGE=$(abspath runs/$(LEVEL)_$(CONGESTION_NAME).png) WIDTH=$(CONGESTION_WIDTH) \
	  openroad -no_splash -threads $(THREADS) -exit flow/congestion.tcl > $(BUILD)/logs/picture_$(CONGESTION_NAME).log 2>&1

# the README's picture: the routed A0 layout, about 1000 pixels wide, with the pins and the M4 and M5 wires;
# then each speed grade's and derivative's placement, routing and congestion
pictures:
	$(MAKE) picture PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_NAME=overview PICTURE_WIDTH=1000 PICTURE_HIDDEN="M1 M2 M3 M6 M7"
	$(MAKE) picture
	$(MAKE) picture PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_NAME=route
	$(MAKE) picture PICTURE_DEF=$(BUILD_B0)/final/$(DESIGN).def PICTURE_NAME=b0_route
	$(MAKE) congestion-picture
	$(foreach grade,$(SPEED_GRADES),$(MAKE) grade-pictures GRADE=$(grade);)
	$(foreach derivative,$(DERIVATIVES),$(MAKE) grade-pictures DERIVATIVE=$(derivative);)

grade-pictures:
	$(MAKE) picture
	$(MAKE) picture PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_NAME=route
	$(MAKE) congestion-picture

# the flow through global placement and scan, with its checks
ci-flow: $(foreach mode,$(MODES),$(BUILD)/checks/$(mode).ok)
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/stitch.def
	$(MAKE) check-floorplan-fails CHECK_DEF=$(BUILD)/stitch.def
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

# each derivative's patched copy: its bench on its RTL at its own periods. The mutants of the same patched RTL
# run on revision 1's copy
.PHONY: function-derivatives
function-derivatives: eco-copy
	$(foreach derivative,$(DERIVATIVES),signoff run signoff/$(DESIGN)_$(derivative).toml --only lock,design,bench \
	  --out build/signoff/function-$(derivative) &&) true

# function, coverage and mutants of the RTL. The goals wait for a whole run, since the outline is measured
# only on a layout; the bench's workload and writes runs fail on their own below the throughput targets
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# each speed grade's description is generated from design.json and must be the generator's
designs:
	$(foreach grade,$(SPEED_GRADES),python3 scripts/grade_design.py --grade $(grade) --out designs/$(DESIGN)_$(grade).json;)
	python3 scripts/grade_design.py --grade 1g2 --revision m1 --out designs/$(M1_LEVEL).json
	$(foreach derivative,$(DERIVATIVES),python3 scripts/grade_design.py --grade $(derivative) --revision $(derivative) \
	  --out designs/$(DESIGN)_$(derivative).json;)

designs-check: designs
	git diff --exit-code --stat -- designs

ci: tools-check model-check designs-check doc-probes doc-probes-fails function function-m1 function-derivatives ci-flow
	$(foreach grade,$(SPEED_GRADES),$(MAKE) --no-print-directory ci-flow GRADE=$(grade) &&) true
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory ci-flow DERIVATIVE=$(derivative) &&) true

# the revision's patched copy: its bench on its RTL, with mutants
function-m1: eco-copy
	signoff run signoff/$(M1_LEVEL).toml --only lock,design,bench,mutants --out build/signoff/function-m1

# both steppings and every speed grade from a clean checkout to GDS and hand-off views, the sign-off command
# on each, then the own checks, whatever the verdicts
signoff: final eco views grades revisions derivatives
	status=0; \
	  signoff run signoff/$(DESIGN).toml || status=1; \
	  signoff run signoff/$(DESIGN)_b0.toml || status=1; \
	  for grade in $(SPEED_GRADES); do signoff run signoff/$(DESIGN)_$$grade.toml || status=1; done; \
	  signoff run signoff/$(M1_LEVEL).toml || status=1; \
	  for derivative in $(DERIVATIVES); do signoff run signoff/$(DESIGN)_$$derivative.toml || status=1; done; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-b0 || status=1; \
	  for grade in $(SPEED_GRADES); do $(MAKE) --no-print-directory own-checks GRADE=$$grade || status=1; done; \
	  $(MAKE) --no-print-directory own-checks-m1 || status=1; \
	  for derivative in $(DERIVATIVES); do $(MAKE) --no-print-directory own-checks DERIVATIVE=$$derivative || status=1; done; \
	  exit $$status

# each derivative to GDS and hand-off views
derivatives:
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory final views DERIVATIVE=$(derivative) &&) true

# revision 1 of the speed grade to GDS and hand-off views, on the grade's settings
revisions:
	$(MAKE) --no-print-directory eco-m1 $(M1)/views/done GRADE=1g2

# the own checks on revision 1, with the grade's settings and constraints, the patched copy's RTL and the
# revision's sign-off extraction, its GDS against the base's layer by layer, and the paths through its taps
own-checks-m1:
	@status=0; \
	  $(MAKE) --no-print-directory own-checks GRADE=1g2 RTL="$(M1_RTL)" FINAL_DEF=$(M1)/final/$(DESIGN).def \
	    FINAL_NETLIST=$(M1)/final/$(DESIGN).v CHECKS=build/checks_1g2_m1 \
	    SLEW_SPEF_DIR=build/signoff/$(M1_LEVEL)/parasitics || status=1; \
	  $(MAKE) --no-print-directory gds-layers || status=1; \
	  $(MAKE) --no-print-directory tap-paths || status=1; \
	  exit $$status

# each speed grade to GDS and hand-off views
grades:
	$(foreach grade,$(SPEED_GRADES),$(MAKE) --no-print-directory final views GRADE=$(grade) &&) true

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
CHECKS := build/checks$(if $(VARIANT),_$(VARIANT))
SDC_DIR := $(CONSTRAINTS)
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)
OWN_CHECKS := check-scan-chains check-scan-shift check-reset-x check-clock-slew check-cell-mix check-floorplan-final check-spare-cells
LIMIT_CASES := check-cell-mix-slvt check-cell-mix-hold-count check-cell-mix-hold-area \
  check-scan-chains-length check-scan-chains-spread check-scan-chains-ends
OWN_CASES := $(addsuffix -fails,$(OWN_CHECKS) check-eco bench-rate gds-layers tap-paths $(LIMIT_CASES))
.PHONY: own-checks own-checks-b0 own-checks-fail check-eco check-eco-fails scan-chain-table $(OWN_CHECKS) $(OWN_CASES) clock-slew-bad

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

# the limits of the cell mix and the chains: the release's settings, then a speed grade's own
CHECK_SETTINGS := $(addprefix --settings ,flow/settings.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl) \
  $(if $(DERIVATIVE),flow/derivative_$(DERIVATIVE).tcl))

check-scan-chains:
	python3 scripts/scan_chains.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --def $(FINAL_DEF) $(CHECK_SETTINGS) \
	  --record $(BUILD)/scan_chains.txt --out $(CHECKS)/scan/chains.txt

# the chains as traced, for the shift testbench, whatever the limits on their lengths and ends give
scan-chain-table:
	python3 scripts/scan_chains.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --record $(BUILD)/scan_chains.txt --out $(CHECKS)/scan/chains.txt

check-scan-chains-fails:
	! python3 scripts/scan_chains.py --netlist tests/cases/scan_chains_bad.v --chains 2 --out $(CHECKS)/scan_bad/case.txt

# the speed grade's limits, each broken on its own in a copy of the grade's final layout, judged under the grade's settings
BAD_GRADE := 1g2
BAD_LAYOUT := build/$(DESIGN)_$(BAD_GRADE)/final/$(DESIGN)
BAD_SETTINGS := --settings flow/settings.tcl --settings flow/grade_$(BAD_GRADE).tcl
BAD_DIR := $(CHECKS)/limits_bad
BREAK := python3 tests/cases/break_layout.py

check-scan-chains-length-fails:
	$(BREAK) chain-length --netlist $(BAD_LAYOUT).v --chains $(SCAN_CHAINS) --length 888 --out $(BAD_DIR)/length.v
	! python3 scripts/scan_chains.py --netlist $(BAD_DIR)/length.v --chains $(SCAN_CHAINS) --def $(BAD_LAYOUT).def \
	  $(BAD_SETTINGS) --out $(BAD_DIR)/length_chains.txt > $(BAD_DIR)/length.txt
	grep -E '^FAIL chain [0-9]+: 888 flops, over .*scan_chain_limit' $(BAD_DIR)/length.txt

check-scan-chains-spread-fails:
	$(BREAK) chain-spread --netlist $(BAD_LAYOUT).v --chains $(SCAN_CHAINS) --remove 20 --out $(BAD_DIR)/spread.v
	! python3 scripts/scan_chains.py --netlist $(BAD_DIR)/spread.v --chains $(SCAN_CHAINS) --def $(BAD_LAYOUT).def \
	  $(BAD_SETTINGS) --out $(BAD_DIR)/spread_chains.txt > $(BAD_DIR)/spread.txt
	grep -E '^FAIL clock .* apart, over .*scan_chain_spread_pct' $(BAD_DIR)/spread.txt

check-scan-chains-ends-fails:
	$(BREAK) chain-ends --netlist $(BAD_LAYOUT).v --def $(BAD_LAYOUT).def --chains $(SCAN_CHAINS) --chain 0 --distance 100 \
	  --out $(BAD_DIR)/ends.def
	! python3 scripts/scan_chains.py --netlist $(BAD_LAYOUT).v --chains $(SCAN_CHAINS) --def $(BAD_DIR)/ends.def \
	  $(BAD_SETTINGS) --out $(BAD_DIR)/ends_chains.txt > $(BAD_DIR)/ends.txt
	grep -E '^FAIL chain 0: first flop .* is 100\.0 um from scan_in\[0\], over .*scan_end_reach' $(BAD_DIR)/ends.txt
	grep -E '^FAIL chain 0: last flop .* is 100\.0 um from scan_out\[0\], over .*scan_end_reach' $(BAD_DIR)/ends.txt

# clock slew in each mode at every corner. The sign-off extraction is read only for the layout it was made from
SLEW_SPEF_DIR := $(if $(filter $(BUILD)/final/$(DESIGN).def,$(FINAL_DEF)),build/signoff/$(LEVEL)/parasitics)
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
	python3 scripts/cell_mix.py --def $(FINAL_DEF) $(CHECK_SETTINGS)

check-cell-mix-fails:
	! python3 scripts/cell_mix.py --def tests/cases/cell_mix_bad.def --settings tests/cases/cell_mix_bad.tcl

check-cell-mix-slvt-fails:
	$(BREAK) slvt --def $(BAD_LAYOUT).def $(BAD_SETTINGS) --share 28 --out $(BAD_DIR)/slvt.def
	! python3 scripts/cell_mix.py --def $(BAD_DIR)/slvt.def $(BAD_SETTINGS) > $(BAD_DIR)/slvt.txt
	grep -E '^FAIL SLVT share of the cells: 28\.[0-9]+%, over .*slvt_limit_pct' $(BAD_DIR)/slvt.txt

# the layout's own hold buffers are renamed out of the prefix, so only the chosen cells count
check-cell-mix-hold-count-fails:
	$(BREAK) hold --def $(BAD_LAYOUT).def $(BAD_SETTINGS) --count 3000 --out $(BAD_DIR)/hold_count.def
	! python3 scripts/cell_mix.py --def $(BAD_DIR)/hold_count.def $(BAD_SETTINGS) > $(BAD_DIR)/hold_count.txt
	grep -E '^FAIL hold buffers: 3000 cells, over .*hold_buffer_limit' $(BAD_DIR)/hold_count.txt

check-cell-mix-hold-area-fails:
	$(BREAK) hold --def $(BAD_LAYOUT).def $(BAD_SETTINGS) --area 260 --out $(BAD_DIR)/hold_area.def
	! python3 scripts/cell_mix.py --def $(BAD_DIR)/hold_area.def $(BAD_SETTINGS) > $(BAD_DIR)/hold_area.txt
	grep -E '^FAIL hold-buffer area: 260\.[0-9] um2, over .*hold_buffer_area_limit' $(BAD_DIR)/hold_area.txt

# a final layout is checked together with the abstract of its views
ABSTRACT = $(if $(filter %/final/$(DESIGN).def,$(FINAL_DEF)),$(FINAL_DEF:%/final/$(DESIGN).def=%/views/$(DESIGN).lef))
check-floorplan-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) $(CHECK_SETTINGS) $(if $(ABSTRACT),--lef $(ABSTRACT))

check-floorplan-final-fails: check-floorplan-fails check-abstract-fails

# an abstract that blocks the notch and has a pin in it, against A0's routed layout; for the derivative, its own
# abstract with the M3 obstructions cut away over the south-east quarter, against its routed layout
ifeq ($(DERIVATIVE),)
check-abstract-fails:
	@mkdir -p $(CHECKS)/abstract
	! python3 scripts/check_floorplan.py --def $(BUILD)/final/$(DESIGN).def --settings flow/settings.tcl \
	  --lef tests/cases/abstract_bad.lef > $(CHECKS)/abstract/bad.txt
	grep 'FAIL abstract' $(CHECKS)/abstract/bad.txt
	grep -q 'FAIL abstract: an obstruction on M1 lies in the notch' $(CHECKS)/abstract/bad.txt
	grep -q 'FAIL abstract: pin s_axi_bvalid lies in the notch' $(CHECKS)/abstract/bad.txt
else
check-abstract-fails:
	@mkdir -p $(CHECKS)/abstract
	$(BREAK_FLOORPLAN) abstract --lef $(BUILD)/views/$(DESIGN).lef --layer M3 --out $(CHECKS)/abstract/bad.lef
	! python3 scripts/check_floorplan.py --def $(BUILD)/final/$(DESIGN).def $(CHECK_SETTINGS) \
	  --lef $(CHECKS)/abstract/bad.lef > $(CHECKS)/abstract/bad.txt
	grep -F 'FAIL abstract: the obstructions on M3 cover 75.0% of the rectangle' $(CHECKS)/abstract/bad.txt
endif

# each view of both steppings and every speed grade against its layout, the sign-off's port timing at SS and the project's constraints.
# The sessions read each stepping's sign-off run, which must have been made on the same layout
COMPARE := build/compare-views
COMPARE_LAYOUTS := build
COMPARE_INPUTS := req_valid clk req_data[0] clk res_ready clk rst_n clk rst_n aclk scan_in[0] clk s_axi_awaddr[0] aclk s_axi_wvalid aclk
COMPARE_OUTPUTS := req_ready res_valid res_data[0] res_data[319] s_axi_rdata[0] s_axi_bvalid scan_out[0]
COMPARE_THROUGH := rst_n req_ready
COMPARE_LEVELS := $(DESIGN) $(DESIGN)_b0 $(SPEED_GRADES:%=$(DESIGN)_%) $(M1_LEVEL) $(DERIVATIVES:%=$(DESIGN)_%)
.PHONY: check-abstract-fails compare-views $(COMPARE_LEVELS:%=compare-views-%)
compare-views: $(COMPARE_LEVELS:%=compare-views-%)

$(COMPARE_LEVELS:%=compare-views-%): compare-views-%:
	@for mode in $(MODES); do \
	  mkdir -p $(COMPARE)/$*/$$mode; \
	  echo "compare session $* $$mode"; \
	  DEF=$(COMPARE_LAYOUTS)/$*/final/$(DESIGN).def SIGNOFF_STA=build/signoff/$*/timing/$$mode/SS/sta.tcl \
	    SPEF=build/signoff/$*/parasitics/SS.spef VIEW_SPEF=$(COMPARE_LAYOUTS)/$*/views/$(DESIGN).spef \
	    VIEW_SDC=$(COMPARE_LAYOUTS)/$*/views/$(DESIGN)_$$mode.sdc SDC=$(call level_constraints,$*)/$$mode.sdc \
	    MODE=$$mode OUT=$(COMPARE)/$*/$$mode INPUTS='$(COMPARE_INPUTS)' OUTPUTS='$(COMPARE_OUTPUTS)' THROUGH='$(COMPARE_THROUGH)' \
	    timeout 1800 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/compare_views.tcl > $(COMPARE)/$*/$$mode.log 2>&1 \
	    && grep -q "compare session ($$mode) finished" $(COMPARE)/$*/$$mode.log \
	    || { tail -20 $(COMPARE)/$*/$$mode.log; exit 1; }; \
	done
	python3 scripts/compare_views.py --name $* --views $(COMPARE_LAYOUTS)/$*/views --netlist $(COMPARE_LAYOUTS)/$*/final/$(DESIGN).v \
	  --signoff build/signoff/$* --sessions $(COMPARE)/$* --inputs '$(COMPARE_INPUTS)' --outputs '$(COMPARE_OUTPUTS)' \
	  --through '$(COMPARE_THROUGH)' --out $(COMPARE)/$*.txt

# what the change added, moved and swapped against A0's routed layout, with grid, macros and pins unchanged
check-eco:
	python3 scripts/eco_counts.py --start $(BUILD)/final/$(DESIGN).def --eco $(BUILD_B0)/final/$(DESIGN).def --settings flow/settings.tcl

check-eco-fails:
	! python3 scripts/eco_counts.py --start tests/cases/eco_start.def --eco tests/cases/eco_bad.def --settings flow/settings.tcl

# the worst path of each kind inside the block, on each stepping's and speed grade's final DEF with its sign-off run's extraction
# and constraints as read: setup at SS and hold at FF in both modes. Hold buffers are sorted in shift mode,
# where every one of them reaches a timed end; the scan_en tree's reach none while functional mode holds it. The sessions always run, and never ask for
# the layouts to be built. Two at a time (-j2) need THREADS=2
PATHS := build/paths
PATHS_A0_DEF ?= $(BUILD)/final/$(DESIGN).def
PATHS_A0_RUN ?= build/signoff/$(DESIGN)
PATHS_B0_DEF ?= $(BUILD_B0)/final/$(DESIGN).def
PATHS_B0_RUN ?= build/signoff/$(DESIGN)_b0
PATHS_1G2_DEF ?= build/$(DESIGN)_1g2/final/$(DESIGN).def
PATHS_1G2_RUN ?= build/signoff/$(DESIGN)_1g2
PATHS_M1_DEF ?= $(M1)/final/$(DESIGN).def
PATHS_M1_RUN ?= build/signoff/$(M1_LEVEL)
PATHS_RECT_DEF ?= build/$(DESIGN)_rect/final/$(DESIGN).def
PATHS_RECT_RUN ?= build/signoff/$(DESIGN)_rect
PATH_STEPPINGS := a0 b0 1g2 m1 rect
PATH_SESSIONS := func_SS_setup shift_SS_setup func_FF_hold shift_FF_hold
PATH_CATEGORIES ?=
.PHONY: worst-paths worst-paths-fails

define worst_paths_session
$(PATHS)/$(1)/$(3)_$(4)_$(5)/paths.tsv: FORCE
	@mkdir -p $$(@D)
	STEPPING=$(1) DEF=$(PATHS_$(2)_DEF) RUN=$(PATHS_$(2)_RUN) MODE=$(3) CORNER=$(4) CHECK=$(5) OUT=$$(@D) \
	  CATEGORIES='$(PATH_CATEGORIES)' HOLD_BUFFERS=$(if $(filter shift_FF_hold,$(3)_$(4)_$(5)),1,0) \
	  timeout 1800 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/worst_paths.tcl > $$(@D)/session.log 2>&1 \
	  || { grep -v '^\[INFO' $$(@D)/session.log | tail -20; rm -f $$@; exit 1; }
	@grep -v '^\[INFO' $$(@D)/session.log
endef
session_word = $(word $(1),$(subst _, ,$(2)))
$(foreach session,$(PATH_SESSIONS),\
  $(eval $(call worst_paths_session,a0,A0,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session))))\
  $(eval $(call worst_paths_session,b0,B0,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session))))\
  $(eval $(call worst_paths_session,1g2,1G2,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session))))\
  $(eval $(call worst_paths_session,m1,M1,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session))))\
  $(eval $(call worst_paths_session,rect,RECT,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session)))))

worst-paths: $(foreach stepping,$(PATH_STEPPINGS),$(foreach session,$(PATH_SESSIONS),$(PATHS)/$(stepping)/$(session)/paths.tsv))
	python3 scripts/worst_paths.py --dir $(PATHS) --steppings $(PATH_STEPPINGS) --sessions $(PATH_SESSIONS) --hold-buffers shift_FF_hold

# each must be turned down: a path kind that does not exist, an extraction of another layout,
# and a kind that finds no path
PATHS_FAILS := $(PATHS)/fails
WORST_PATHS_A0 := STEPPING=a0 DEF=$(PATHS_A0_DEF) RUN=$(PATHS_A0_RUN) MODE=func CORNER=SS CHECK=setup
worst-paths-fails:
	@mkdir -p $(PATHS_FAILS)
	! $(WORST_PATHS_A0) OUT=$(PATHS_FAILS)/name CATEGORIES='walker_to_bank bank_loop' \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/worst_paths.tcl > $(PATHS_FAILS)/name.log 2>&1
	grep "unknown path category 'bank_loop'" $(PATHS_FAILS)/name.log
	! $(WORST_PATHS_A0) OUT=$(PATHS_FAILS)/spef SPEF=tests/cases/worst_paths_bad.spef \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/worst_paths.tcl > $(PATHS_FAILS)/spef.log 2>&1
	grep -E "worst_paths_bad.spef: (.WARNING STA-1650|STA-1670)" $(PATHS_FAILS)/spef.log
	! $(WORST_PATHS_A0) OUT=$(PATHS_FAILS)/empty EXTRA_CATEGORIES=tests/cases/worst_paths_empty.tcl CATEGORIES=result_to_axi \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/worst_paths.tcl > $(PATHS_FAILS)/empty.log 2>&1
	grep "worst paths: FAIL, no path in result_to_axi" $(PATHS_FAILS)/empty.log

# the nets that revision 1 taps, with every path through them from the revision's sign-off timing at SS: a tap
# on a port net or on a path from port to port fails. The bad case taps the port net of rst_n, whose gate of
# req_ready is such a path
TAPS = $(shell cat $(M1)/taps.txt)
TAP_PATHS = DEF=$(PATHS_M1_DEF) RUN=$(PATHS_M1_RUN) MODE=func CORNER=SS \
  timeout 1800 openroad -no_splash -no_init -threads 1 -exit scripts/tap_paths.tcl
.PHONY: tap-paths tap-paths-fails
tap-paths:
	@mkdir -p $(PATHS)/taps
	@test -s $(M1)/taps.txt || { echo "tap paths: FAIL, no list of tapped nets in $(M1)/taps.txt"; exit 1; }
	NETS='$(TAPS)' $(TAP_PATHS) > $(PATHS)/taps/m1.log 2>&1 || { tail -20 $(PATHS)/taps/m1.log; exit 1; }
	@grep -E '^(net|FAIL|tap paths)' $(PATHS)/taps/m1.log
	@grep -q '^tap paths (func SS): PASS' $(PATHS)/taps/m1.log

tap-paths-fails:
	@mkdir -p $(PATHS)/taps
	NETS=rst_n $(TAP_PATHS) > $(PATHS)/taps/bad.log 2>&1 || { tail -20 $(PATHS)/taps/bad.log; exit 1; }
	grep -F 'FAIL rst_n is the net of the port rst_n' $(PATHS)/taps/bad.log
	grep -E '^FAIL rst_n lies on a path from port to port, .* rst_n to req_ready' $(PATHS)/taps/bad.log
	grep -q '^tap paths (func SS): FAIL' $(PATHS)/taps/bad.log

# sign-off power and cell area of a level by group of cells, from its sign-off run's power table.
# The run must have signed off the level's final DEF as it is now
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_DEF ?= $(BUILD)/final/$(DESIGN).def
.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py --run $(POWER_RUN) --def $(POWER_DEF) \
	  --limits signoff/$(LEVEL).limits.toml --settings flow/settings.tcl

# the patched copies of revision 1 and of each derivative, each in its level's build folder
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
COPIED := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/macros/*.sv tests/cases/*))
COPY_LEVELS := $(M1_LEVEL) $(DERIVATIVES:%=$(DESIGN)_%)
.PHONY: eco-copy
eco-copy: $(COPY_LEVELS:%=build/%/copy/applied)
define patched_copy
build/$(1)/stamps/copy: $(ECO_PATCHES) $(COPIED) FORCE
	$$(stamp)
build/$(1)/copy/applied: build/$(1)/stamps/copy
	rm -rf build/$(1)/copy && mkdir -p build/$(1)/copy/tests
	cp -r rtl model tb build/$(1)/copy/ && cp -r tests/cases build/$(1)/copy/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --forward -d build/$(1)/copy < $$$$patch || exit 1; done
	touch $$@
endef
$(foreach level,$(COPY_LEVELS),$(eval $(call patched_copy,$(level))))
define copied_rtl
$(addprefix build/$(DESIGN)_$(1)/copy/,$(RELEASED_RTL)): build/$(DESIGN)_$(1)/copy/applied ;
endef
$(foreach derivative,$(DERIVATIVES),$(eval $(call copied_rtl,$(derivative))))

# spare cells of a level's layout under its settings; levels without spares only have the layout read. The bad cases
# break the speed grade's spares: the groups around the AXI slave's registers in the west leg (below 112 um, the top
# of the leg), so that reach alone fails, and every second group, so that the share falls under its minimum
SPARE_CELLS := python3 scripts/spare_cells.py
SPARE_BAD_DEF ?= $(BAD_LAYOUT).def
.PHONY: check-spare-cells check-spare-cells-fails check-spare-cells-reach-fails check-spare-cells-share-fails gds-layers gds-layers-fails

check-spare-cells:
	$(SPARE_CELLS) --def $(FINAL_DEF) $(CHECK_SETTINGS)

check-spare-cells-fails: check-spare-cells-reach-fails check-spare-cells-share-fails

check-spare-cells-reach-fails:
	$(BREAK) spare-reach --def $(SPARE_BAD_DEF) --near u_update.u_axi_slave. --radius 60 --below 112 \
	  --out $(BAD_DIR)/spare_reach.def
	! $(SPARE_CELLS) --def $(BAD_DIR)/spare_reach.def $(BAD_SETTINGS) > $(BAD_DIR)/spare_reach.txt
	grep -E '^FAIL reach: [0-9]+ registers lie beyond 40 um of a spare group, .*spare_reach' $(BAD_DIR)/spare_reach.txt
	! grep '^FAIL share' $(BAD_DIR)/spare_reach.txt

check-spare-cells-share-fails:
	$(BREAK) spare-share --def $(SPARE_BAD_DEF) --fraction 0.5 --out $(BAD_DIR)/spare_share.def
	! $(SPARE_CELLS) --def $(BAD_DIR)/spare_share.def $(BAD_SETTINGS) > $(BAD_DIR)/spare_share.txt
	grep -E '^FAIL share: spare cells are 0\.[0-9]+% of the cell area, under 1% \(spare_share_min' $(BAD_DIR)/spare_share.txt

# GDS of a metal-only revision against its base, layer by layer: only the allowed layers may differ, and the
# top cell must place the same instances. The merge writes the DEF's placement blockage (the notch) on 31/0,
# a number the kit's layer map leaves free, so it is named here
GDS_BASE ?= build/$(DESIGN)_1g2/final/$(DESIGN).gds
GDS_REVISION ?= $(M1)/final/$(DESIGN).gds
GDS_ALLOW ?= M1 M2 M3 M4 V1 V2 V3
GDS_NAMES ?= 31/0=PLACEMENT_BLK
GDS_BAD := $(CHECKS)/gds_bad
GDS_LAYERS = timeout 1800 $${PYTHON_EXE:-python3} scripts/gds_layers.py --base $(GDS_BASE) \
  $(addprefix --allow ,$(GDS_ALLOW)) $(addprefix --name ,$(GDS_NAMES)) --threads $(THREADS)

gds-layers:
	$(GDS_LAYERS) --revision $(GDS_REVISION)

# a copy of the base with one box added on M5, and the base cut short
gds-layers-fails:
	@mkdir -p $(GDS_BAD)
	$${PYTHON_EXE:-python3} -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.top_cell().shapes(layout.layer(50, 0)).insert(db.Box(0, 0, 400, 4000)); layout.write(sys.argv[2])' \
	  $(GDS_BASE) $(GDS_BAD)/m5.gds
	! $(GDS_LAYERS) --revision $(GDS_BAD)/m5.gds > $(GDS_BAD)/m5.txt
	grep -E '^FAIL M5 \(50/0\) differs, outside the allowed layers' $(GDS_BAD)/m5.txt
	head -c 5000000 $(GDS_BASE) > $(GDS_BAD)/truncated.gds
	! $(GDS_LAYERS) --revision $(GDS_BAD)/truncated.gds > $(GDS_BAD)/truncated.txt
	grep -E '^FAIL cannot read .*truncated\.gds: Unexpected end-of-file' $(GDS_BAD)/truncated.txt

FORCE:
