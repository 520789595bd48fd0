# Equivalence of the flow's last netlist with the RTL (eqcheck)

EQUIV_DIR := build/equiv
EQUIV_THREADS := 4
EQUIV_WALL_S := 1200
EQUIV_PNR = laypnr -threads $(EQUIV_THREADS) -no_init -no_splash -exit

# top module of the reference and the netlist
EQUIV_TOP = $(TSU_TOP)

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_128x64.lib
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(EQUIV_MACRO_LIBS)

# the gate that the bad case changes lies in this output's cone
EQUIV_BAD_START := p0_rsp_hot_valid[0]

.PHONY: equivalence equivalence-bad

# Netlist of the last stage: the newest of the routed netlist and the stage
# databases, so that a stage left over from an older placement is not taken.
EQUIV_STAGES = $(wildcard $(TSU_BUILD)/final/$(TSU_TOP).v $(TSU_BUILD)/route/$(TSU_TOP).odb \
	$(TSU_BUILD)/cts/$(TSU_TOP).odb) $(TSU_BUILD)/place/$(TSU_TOP).odb

$(EQUIV_DIR)/last.v: place
	@mkdir -p $(@D)
	@last=$$(ls -t $(EQUIV_STAGES) | head -n 1); \
	echo "equivalence: netlist of $$last"; \
	case $$last in \
	*.v) cp $$last $@ ;; \
	*) NETLIST_DB=$$last NETLIST_OUT=$@ $(EQUIV_PNR) tools/equivalence_netlist.tcl > $(@D)/last.log 2>&1 \
		|| { tail -n 20 $(@D)/last.log; exit 1; } ;; \
	esac

# $(call equiv_job,CASE,NETLIST) writes the reference, the netlist copy and
# the job into $(EQUIV_DIR)/CASE, with the inputs in its in/ folder
define equiv_job
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@$(SYNTH_REF) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_MACRO_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$(1)/ref.findings \
		-o $(EQUIV_DIR)/$(1)/in/ref.v $(TSU_SOURCES) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@python3 tools/equivalence_job.py --folder $(EQUIV_DIR)/$(1) --netlist $(2) --top $(EQUIV_TOP) \
		--remove-port scan_out --clock clk --clock hclk --constant scan_en=0 \
		$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --hints ,$(realpath $(TSU_BUILD)/synth/stages)) \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef

# $(call equiv_run,CASE,EXIT) runs the job and wants exactly that exit.
# eqcheck refuses paths through a symbolic link, and build/ is one.
define equiv_run
	@cd "$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	verdict=$$(sed -n 's/.*Verdict: //p' eqcheck.out | head -n 1); \
	echo "equivalence $(1): $${verdict:-no verdict, exit $$status} after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne $(2) ]; then tail -n 20 eqcheck.out; echo "equivalence $(1): exit $$status where $(2) was wanted"; exit 1; fi
endef

equivalence: $(EQUIV_DIR)/last.v
	$(call equiv_job,good,$(EQUIV_DIR)/last.v)
	$(call equiv_run,good,0)

# The same check must find the difference in a copy with one gate changed.
equivalence-bad: $(EQUIV_DIR)/last.v
	@mkdir -p $(EQUIV_DIR)
	@python3 tests/cases/flip_gate.py $(EQUIV_DIR)/last.v $(EQUIV_DIR)/flipped.v \
		--start '$(EQUIV_BAD_START)' $(addprefix --lib ,$(EQUIV_LIBS))
	$(call equiv_job,bad,$(EQUIV_DIR)/flipped.v)
	$(call equiv_run,bad,1)
	@sed -n 's/.*\(Found difference.*\)/\1/p' $(EQUIV_DIR)/bad/eqcheck.out
