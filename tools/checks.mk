# scan shift and reset runs of the own checks in Poppy, in four states, netlists starting from X
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := $(wildcard tb/macros/*.sv)
SIMULATE := timeout 600 poppy sim -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# the kit has models of its RVT cells only. The LVT and SLVT cells have the same function, so they get renamed copies
CELL_COPIES := $(foreach flavour,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(CHECKS)/models/%_$(flavour).v,$(CELL_MODELS)))
$(CHECKS)/models/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(CHECKS)/models/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# file list: testbench, design, macro models, then the cell libraries
define file_list
	@mkdir -p $(dir $(1))
	printf '%s\n' $(2) $(MACRO_MODELS) > $(1)
	printf -- '-v %s\n' $(CELL_MODELS) $(CELL_COPIES) >> $(1)
endef

# one run that must end on its pass line, and one that must end on its fail line
define simulate
	$(SIMULATE) -f $(1).f --top $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	@grep -x '$(4) PASS' $(1).log
endef
define simulate_fails
	! $(SIMULATE) -f $(1).f --top $(2) $(3) > $(1).log 2>&1
	@grep -v '^ *Time:' $(1).log | grep -m 12 -E '$(5)' || true
	@grep -x '$(4) FAIL' $(1).log
endef

check-scan-shift: scan-chain-table $(CELL_COPIES)
	$(call file_list,$(CHECKS)/scan/shift.f,tests/scan_shift_tb.sv $(FINAL_NETLIST))
	$(call simulate,$(CHECKS)/scan/shift,scan_shift_tb,+chains=$(CHECKS)/scan/chains.txt,SCAN SHIFT)

check-reset-x: $(CELL_COPIES)
	$(call file_list,$(CHECKS)/reset/rtl.f,tests/reset_x_tb.sv $(RTL))
	$(call simulate,$(CHECKS)/reset/rtl,reset_x_tb,,RESET X)
	$(call file_list,$(CHECKS)/reset/netlist.f,tests/reset_x_tb.sv $(FINAL_NETLIST))
	$(call simulate,$(CHECKS)/reset/netlist,reset_x_tb,,RESET X)

# the first scan flop of the netlist with its scan enable tied off, which the chain trace does not see
BROKEN_SCAN := $(CHECKS)/scan_bad/netlist.v
check-scan-shift-fails: $(CELL_COPIES)
	@mkdir -p $(dir $(BROKEN_SCAN))
	sed -e '/^ *SDFH/{:a' -e '/;/!{N;ba' -e '}' -e "s/\.SE([^)]*)/.SE(1'b0)/" -e ':b' -e 'n;bb' -e '}' \
	  $(FINAL_NETLIST) > $(BROKEN_SCAN)
	! cmp -s $(FINAL_NETLIST) $(BROKEN_SCAN)
	python3 scripts/scan_chains.py --netlist $(BROKEN_SCAN) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan_bad/chains.txt
	$(call file_list,$(CHECKS)/scan_bad/shift.f,tests/scan_shift_tb.sv $(BROKEN_SCAN))
	$(call simulate_fails,$(CHECKS)/scan_bad/shift,scan_shift_tb,+chains=$(CHECKS)/scan_bad/chains.txt,SCAN SHIFT,wrong|never|ERROR)

# the AXI slave with its write responses left out of reset
BROKEN_SLAVE := $(CHECKS)/reset_bad/resolver_axi_slave.sv
check-reset-x-fails: $(CELL_COPIES)
	@mkdir -p $(dir $(BROKEN_SLAVE))
	sed "s/b_valid <= '0;/b_valid <= b_valid;/" rtl/resolver_axi_slave.sv > $(BROKEN_SLAVE)
	! cmp -s rtl/resolver_axi_slave.sv $(BROKEN_SLAVE)
	$(call file_list,$(CHECKS)/reset_bad/rtl.f,tests/reset_x_tb.sv $(subst rtl/resolver_axi_slave.sv,$(BROKEN_SLAVE),$(RTL)))
	$(call simulate_fails,$(CHECKS)/reset_bad/rtl,reset_x_tb,,RESET X,is [xz]|checked|ERROR: tests)

# the workload and writes runs on a copy whose ingress idles one cycle in sixteen, which must end
# on a failed rate and on nothing else
RATE_BAD := $(CHECKS)/rate_bad
.PHONY: bench-rate-fails
bench-rate-fails:
	@mkdir -p $(RATE_BAD)
	patch -s -o - rtl/resolver_ingress.sv tests/cases/ingress_slow.patch > $(RATE_BAD)/resolver_ingress.sv
	printf '%s\n' $(subst rtl/resolver_ingress.sv,$(RATE_BAD)/resolver_ingress.sv,$(RTL)) \
	  $(filter %.sv,$(SIM_MODELS)) tb/resolver_tb.sv > $(RATE_BAD)/files.f
	echo '-v $(filter %.v,$(SIM_MODELS))' >> $(RATE_BAD)/files.f
	@for test in workload writes; do \
	  timeout 600 poppy sim -f $(RATE_BAD)/files.f --top resolver_tb --seed 1 --threads $(THREADS) \
	    --build-threads $(THREADS) +test=$$test > $(RATE_BAD)/$$test.log 2>&1; \
	  grep -E '^(FIGURE|ERROR)' $(RATE_BAD)/$$test.log; \
	  tail -1 $(RATE_BAD)/$$test.log | grep -q '^BENCH FAIL' || { echo "$$test did not fail"; exit 1; }; \
	  grep -q '^ERROR.*_per_kcycle is' $(RATE_BAD)/$$test.log || { echo "$$test failed on no rate"; exit 1; }; \
	  ! grep '^ERROR' $(RATE_BAD)/$$test.log | grep -v '_per_kcycle is' || { echo "$$test failed on more than its rates"; exit 1; }; \
	done

# the figures that the interface and specification state, measured on the RTL; a figure given as
# DOC_PROBES_ARGS=+expect_NAME=VALUE replaces the stated one, and the run must then fail
DOC_PROBES ?= build/docs-probe
.PHONY: doc-probes
doc-probes:
	@mkdir -p $(DOC_PROBES)
	printf '%s\n' $(RTL) $(filter %.sv,$(SIM_MODELS)) tests/probes/doc_probes_tb.sv > $(DOC_PROBES)/files.f
	echo '-v $(filter %.v,$(SIM_MODELS))' >> $(DOC_PROBES)/files.f
	$(SIMULATE) -f $(DOC_PROBES)/files.f --top doc_probes_tb $(DOC_PROBES_ARGS) > $(DOC_PROBES)/probes.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|DOC PROBES)' $(DOC_PROBES)/probes.log || tail -20 $(DOC_PROBES)/probes.log; exit 1; }
	@grep -E '^(FIGURE|INFO)' $(DOC_PROBES)/probes.log
	@grep -x 'DOC PROBES PASS' $(DOC_PROBES)/probes.log

# the probes turn down a document that states a two-level latency one cycle short
.PHONY: doc-probes-fails
doc-probes-fails:
	! $(MAKE) --no-print-directory doc-probes DOC_PROBES=$(DOC_PROBES)/bad DOC_PROBES_ARGS=+expect_latency_two_level=25 \
	  > /dev/null 2>&1
	grep -q '^FAIL latency_two_level 26 ' $(DOC_PROBES)/bad/probes.log
	@echo "doc probes turned down a latency of 25 cycles"
