SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MEMORY_LIBS := $(foreach memory,fakeram7_2048x39 fakeram_256x64 fakeregfile_32x46 fakeram7_256x256,$(LIBRARY_DIR)/$(memory).lib)

# one layout stage: its script, its log, and the log's tail when it fails
define layout
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(1) $(LAYOUT) -exit $(2) > $(BUILD)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(3).log; exit 1; }
endef

# synthesis of a level into its build folder, with its constraints and its RTL; the levels keep their own rules
# (and stamps), which share this recipe
define synthesis
	@mkdir -p $(1)/synth $(1)/logs
	$(SYNTHESIS) tools/synth.tcl $(1)/synth $(DESIGN) $(2) $(3) > $(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(1)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(1)/logs/synth.log || true
	@# a constraint line that synthesis could not run is only its warning, so it fails the stage here
	@! grep -E 'SDC-002' $(1)/logs/synth.log
endef

$(BUILD)/stamps/synth: $(RTL) $(SDC) tools/synth.tcl design.json FORCE
	$(stamp)
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth
	$(call synthesis,$(BUILD),$(CONSTRAINTS)/func.sdc,$(RTL))

# floorplan, scan flops, power grid
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout,NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(CONSTRAINTS)/func.sdc,flow/floorplan.tcl,floorplan)

$(BUILD)/stamps/scan_swap: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD)/scan_swap.odb: $(BUILD)/stamps/scan_swap
	$(call layout,,flow/scan_swap.tcl,scan_swap)

$(BUILD)/stamps/pdn: $(BUILD)/scan_swap.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(call layout,,flow/pdn.tcl,pdn)

# global placement, then the chains by location
$(BUILD)/stamps/global: $(BUILD)/pdn.odb flow/place_global.tcl flow/spare_cells.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/global.odb: $(BUILD)/stamps/global
	$(call layout,SDC=$(CONSTRAINTS)/func.sdc,flow/place_global.tcl,global)

$(BUILD)/stamps/stitch: $(BUILD)/global.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(stamp)
$(BUILD)/stitch.odb: $(BUILD)/stamps/stitch
	$(call layout,,flow/scan_stitch.tcl,stitch)
$(BUILD)/stitch.def $(BUILD)/stitch.v: $(BUILD)/stitch.odb

# constraints, memories and supplies of the stitched layout, in each mode
$(BUILD)/stamps/checks_%: $(BUILD)/stitch.odb flow/checks.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/checks/%.ok: $(BUILD)/stamps/checks_%
	@mkdir -p $(BUILD)/checks
	$(call layout,MODE=$* STAGE=stitch SDC=$(CONSTRAINTS)/$*.sdc,flow/checks.tcl,checks_$*)
	touch $@

# detailed placement with repair
$(BUILD)/stamps/place: $(BUILD)/stitch.odb flow/place.tcl tools/place_reports.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(call layout,SDC=$(CONSTRAINTS)/func.sdc SHIFT_SDC=$(CONSTRAINTS)/shift.sdc REPORT_HOOK=tools/place_reports.tcl,flow/place.tcl,place)
$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb

# equivalence of a netlist of the flow with the RTL, scan held off and its outputs left out
# the checker refuses links and inputs in its own folder, so it runs in the real folder on copies one level down
EQ_NETLIST ?= $(BUILD)/place.v
EQ_WORK = $(realpath $(BUILD))/eqcheck
equivalence: $(EQ_NETLIST) $(BUILD)/synth/$(DESIGN).v
	@rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MEMORY_LIBS)) --remove-port scan_out \
	  -o $(EQ_WORK)/in/ref.v --findings $(EQ_WORK)/in/ref.findings $(RTL) > $(BUILD)/logs/eqcheck_ref.log 2>&1
	python3 tools/eqcheck_job.py --work $(EQ_WORK) --netlist $(EQ_NETLIST) --hints $(BUILD)/synth/hints \
	  --top $(DESIGN) --clock clk --clock aclk --constant scan_en=0 --remove-port scan_out \
	  --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS) $(MEMORY_LIBS))
	cd $(EQ_WORK) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep Verdict $(EQ_WORK)/run.log

# the tools that the flow and the checks call
TOOLS := $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) poppy signoff openroad python3
tools-check:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# one bench run in the four-state simulator, with the kit's clock-gate model
SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_MODELS := $(wildcard tb/macros/*.sv) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim:
	@mkdir -p $(BUILD)/sim
	printf '%s\n' $(RTL) $(filter %.sv,$(SIM_MODELS)) tb/resolver_tb.sv > $(BUILD)/sim/files.f
	echo '-v $(filter %.v,$(SIM_MODELS))' >> $(BUILD)/sim/files.f
	poppy sim -f $(BUILD)/sim/files.f --top resolver_tb --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS) +test=$(SIM_TEST) > $(BUILD)/sim/$(SIM_TEST).log 2>&1 \
	  || { tail -20 $(BUILD)/sim/$(SIM_TEST).log; exit 1; }
	@tail -1 $(BUILD)/sim/$(SIM_TEST).log

# clock trees, then repair at both corners behind them
BACKEND := flow/corners.tcl flow/hold_buffers.tcl
$(BUILD)/stamps/cts: $(BUILD)/place.odb flow/cts.tcl tools/hold_missed.tcl $(BACKEND) $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(call layout,SDC=$(CONSTRAINTS)/func.sdc SHIFT_SDC=$(CONSTRAINTS)/shift.sdc HOLD_HOOK=tools/hold_missed.tcl,flow/cts.tcl,cts)
$(BUILD)/cts.def: $(BUILD)/cts.odb

# global routing with repair, detailed routing and fill, up to the final database, DEF and netlist
$(BUILD)/stamps/route: $(BUILD)/cts.odb flow/route.tcl tools/hold_missed.tcl $(BACKEND) $(SETTINGS) $(SDC) FORCE
	$(stamp)
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/stamps/route
	$(call layout,SDC=$(CONSTRAINTS)/func.sdc SHIFT_SDC=$(CONSTRAINTS)/shift.sdc HOLD_HOOK=tools/hold_missed.tcl,flow/route.tcl,route)
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/global_route.def: $(BUILD)/final/$(DESIGN).odb

# stepping B0: the hold and transition change, made on A0's routed database (never on a speed grade's)
B0_SDC := $(wildcard constraints/b0/*.sdc)
ifeq ($(VARIANT),)
$(BUILD_B0)/stamps/eco: $(BUILD)/final/$(DESIGN).odb flow/eco_b0.tcl flow/extraction.tcl tools/hold_missed.tcl $(BACKEND) $(SETTINGS) $(SDC) $(B0_SDC) FORCE
	$(stamp)
$(BUILD_B0)/final/$(DESIGN).odb: $(BUILD_B0)/stamps/eco
	@mkdir -p $(BUILD_B0)/logs
	BUILD=$(BUILD_B0) START=$(BUILD)/final/$(DESIGN).odb SDC=constraints/b0/func.sdc SHIFT_SDC=constraints/b0/shift.sdc HOLD_HOOK=tools/hold_missed.tcl \
	  $(LAYOUT) -exit flow/eco_b0.tcl \
	  > $(BUILD_B0)/logs/eco.log 2>&1 || { tail -30 $(BUILD_B0)/logs/eco.log; exit 1; }
$(BUILD_B0)/final/$(DESIGN).def $(BUILD_B0)/final/$(DESIGN).v: $(BUILD_B0)/final/$(DESIGN).odb
endif

# hand-off views of a stepping, one session for each corner and mode
VIEW_RUNS := func:SS func:TT func:FF shift:SS
build/%/views/done: build/%/final/$(DESIGN).odb flow/handoff.tcl flow/extraction.tcl scripts/lef_outline.py $(SETTINGS) $(SDC) $(B0_SDC)
	@mkdir -p build/$*/views build/$*/logs
	for run in $(VIEW_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  DB=$< VIEWS=build/$*/views MODE=$$mode CORNER=$$corner \
	    SDC=$(call level_constraints,$*)/$$mode.sdc \
	    $(LAYOUT) -exit flow/handoff.tcl > build/$*/logs/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 build/$*/logs/views_$${mode}_$$corner.log; exit 1; }; \
	done
	touch $@

# revision 1 of the speed grade: synthesis of the patched copy, with the grade's constraints
M1_SDC := $(wildcard constraints/*.sdc constraints/b0/*.sdc constraints/1g2/*.sdc)
$(M1_RTL): $(M1_COPY)/applied ;
$(M1)/stamps/synth: $(M1_RTL) $(M1_SDC) tools/synth.tcl design.json FORCE
	$(stamp)
$(M1)/synth/$(DESIGN).v: $(M1)/stamps/synth
	$(call synthesis,$(M1),constraints/1g2/func.sdc,$(M1_RTL))

# revision 1: the metal-only change on the base's routed database. The registers whose next state differs
# are found by comparing the base's final netlist with the revision's synthesis, and must be the ones that
# the change is written for; after the change none may differ
M1_BASE := build/$(DESIGN)_1g2
M1_CHANGED := $(foreach bit,0 1 2 3,u_update.u_axi_slave.b_error[$(bit)]) u_update.u_axi_slave.s_axi_rdata[8]
M1_CONES = python3 scripts/eco_cones.py $(addprefix --lib ,$(CELL_LIBS)) --hold scan_en=0 --revision $(M1)/synth/$(DESIGN).v
# the read data's term: a read of INFO (0x020), searched for in the cones of the read data bits
M1_TERM := --port s_axi_araddr --width 12 --value 0x020 --register 'u_update.u_axi_slave.s_axi_rdata[4]' \
  --register 'u_update.u_axi_slave.s_axi_rdata[8]' --draw 0x000,0x004,0x008,0x00C,0x010,0x014,0x018,0x01C,0x020,0x024,0x021,0x028,0x030,0x060,0x220,0x820
$(M1)/stamps/eco: $(M1_BASE)/final/$(DESIGN).odb $(M1_BASE)/final/$(DESIGN).v $(M1)/synth/$(DESIGN).v \
  flow/eco_m1.tcl flow/eco_m1_route.tcl flow/eco_m1_final.tcl scripts/eco_cones.py scripts/eco_terms.py scripts/eco_splice.py \
  flow/settings.tcl flow/libraries.tcl flow/grade_1g2.tcl FORCE
	$(stamp)
$(M1)/final/$(DESIGN).odb: $(M1)/stamps/eco
	@mkdir -p $(M1)/logs $(M1)/reports
	$(M1_CONES) --base $(M1_BASE)/final/$(DESIGN).v $(foreach register,$(M1_CHANGED),--expect '$(register)') --out $(M1)/reports/cones_base.txt \
	  > $(M1)/logs/cones_base.log 2>&1 || { tail -20 $(M1)/logs/cones_base.log; exit 1; }
	python3 scripts/eco_terms.py --netlist $(M1_BASE)/final/$(DESIGN).v $(addprefix --lib ,$(CELL_LIBS)) --hold scan_en=0 \
	  $(M1_TERM) --out $(M1)/terms.txt > $(M1)/logs/terms.log 2>&1 || { tail -20 $(M1)/logs/terms.log; exit 1; }
	BUILD=$(M1) GRADE=1g2 START=$(M1_BASE)/final/$(DESIGN).odb $(LAYOUT) -exit flow/eco_m1.tcl > $(M1)/logs/eco.log 2>&1 \
	  || { tail -30 $(M1)/logs/eco.log; exit 1; }
	BUILD=$(M1) GRADE=1g2 $(LAYOUT) -exit flow/eco_m1_route.tcl > $(M1)/logs/eco_route.log 2>&1 \
	  || { tail -30 $(M1)/logs/eco_route.log; exit 1; }
	python3 scripts/eco_splice.py --patched $(M1)/patched.def --routed $(M1)/changes_routed.def \
	  --changed $(M1)/changed_nets.txt --out $(M1)/spliced.def > $(M1)/logs/splice.log 2>&1 || { tail -20 $(M1)/logs/splice.log; exit 1; }
	BUILD=$(M1) GRADE=1g2 $(LAYOUT) -exit flow/eco_m1_final.tcl > $(M1)/logs/eco_final.log 2>&1 \
	  || { tail -30 $(M1)/logs/eco_final.log; exit 1; }
	$(M1_CONES) --base $(M1)/final/$(DESIGN).v --out $(M1)/reports/cones_revision.txt \
	  > $(M1)/logs/cones_revision.log 2>&1 || { tail -20 $(M1)/logs/cones_revision.log; exit 1; }
$(M1)/final/$(DESIGN).def $(M1)/final/$(DESIGN).v: $(M1)/final/$(DESIGN).odb

# the worst setup path of each kind on a placed database with the placement's wire estimate, for judging a
# floorplan at global placement (PLACE_PATHS_DB=$(BUILD)/global.odb) or after placement repair
PLACE_PATHS_DB ?= $(BUILD)/place.odb
PLACE_PATHS_NAME = $(basename $(notdir $(PLACE_PATHS_DB)))
.PHONY: place-paths
place-paths:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	DB=$(PLACE_PATHS_DB) SDC=$(CONSTRAINTS)/func.sdc OUT=$(BUILD)/reports/$(PLACE_PATHS_NAME)_paths.tsv \
	  $(LAYOUT) -exit scripts/place_paths.tcl > $(BUILD)/logs/$(PLACE_PATHS_NAME)_paths.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(PLACE_PATHS_NAME)_paths.log; exit 1; }
	@cat $(BUILD)/reports/$(PLACE_PATHS_NAME)_paths.tsv
