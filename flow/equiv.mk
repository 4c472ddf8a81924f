# Equivalence of the placed netlist with the RTL, after tools/equiv.mk

.PHONY: equiv equiv_faults equiv_faults_cache_read equiv_reference equiv_reference_fault
.PHONY: equiv_strict equiv_strict_faults equiv_strict_faults_cache_read
.PHONY: equiv_cut equiv_cut_faults equiv_clock_faults equiv_cut_refusals
.PHONY: equiv_strict_faults_clock_enable equiv_strict_faults_clock_bypass equiv_faults_clock_bypass

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/, with its inputs in
# in/ one level below.
EQUIV_DB ?= $(BUILD)/3_2_detail.odb
EQUIV_DIR := $(shell readlink -f build)/equiv/$(DESIGN)
EQUIV_CLOCKS := clk hclk tck
EQUIV_HELD := scan_en scan_mode
EQUIV_BUDGET ?= 900
EQUIV_FAULT := tests/faults/equiv_gate_swap.py

# Netlist without the scan outputs, the reference and the synthesis stages,
# which guide the search.
$(EQUIV_DIR)/in/net.v: $(EQUIV_DB) $(BUILD)/1_synth.v $(MACRO_LIBS) flow/equiv_netlist.tcl tools/equiv.mk $(RTL_FILES)
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	cp $(MACRO_LIBS) $(EQUIV_DIR)/in/
	$(call write_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_DIR)/reference.log)
	$(call layout_check,flow/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log,NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$@.tmp) \
	    || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	mv $@.tmp $@

# The reference of the strict proof, with one-bit registers
$(EQUIV_DIR)/in/ref_bits.v: $(EQUIV_DIR)/in/net.v tools/equiv_reference_bits.py
	$(call write_reference_bits,$(EQUIV_DIR)/in/ref.v,$@.tmp)
	mv $@.tmp $@

# Only exit 0 is a proof. An exit of 2 means no answer within the budget and
# fails like a difference does.
equiv: $(EQUIV_DIR)/in/net.v
	$(file >$(EQUIV_DIR)/net$(EQUIV_TAG).yaml,$(call equiv_job,net.v,net$(EQUIV_TAG)))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),net$(EQUIV_TAG).yaml,net$(EQUIV_TAG).out); status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/net$(EQUIV_TAG).out"; \
	tail -5 $(EQUIV_DIR)/net$(EQUIV_TAG).out; \
	exit $$status

# The strict proof: every register of the netlist paired by name with one
# of the RTL, with equal pins from power-up on.
equiv_strict: $(EQUIV_DIR)/in/ref_bits.v
	$(file >$(EQUIV_DIR)/strict$(EQUIV_TAG).yaml,$(call equiv_job_strict,net.v,strict$(EQUIV_TAG)))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),strict$(EQUIV_TAG).yaml,strict$(EQUIV_TAG).out); status=$$?; \
	echo "equiv_strict: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/strict$(EQUIV_TAG).out"; \
	tail -5 $(EQUIV_DIR)/strict$(EQUIV_TAG).out; \
	exit $$status

# The cut job: the reference and the netlist cut at their registers, each
# register's state an input and its next state an output, and each clock
# gate's enable an output, so that a difference in the logic shows at a port
# in the same cycle. The next state of a register behind a clock gate holds
# its state while the gate is closed, and every register's clock port and
# edge must be the same in both designs, so the clock pins are judged too.
$(EQUIV_DIR)/in/net_cut.v: $(EQUIV_DIR)/in/ref_bits.v tools/equiv_cut.py
	$(call write_cut,$(EQUIV_DIR)/in/ref_bits.v,$(EQUIV_DIR)/in/net.v,$(EQUIV_DIR)/in/ref_cut.v,$@.tmp)
	mv $@.tmp $@

equiv_cut: $(EQUIV_DIR)/in/net_cut.v
	$(file >$(EQUIV_DIR)/cut$(EQUIV_TAG).yaml,$(call equiv_job_strict,net_cut.v,cut$(EQUIV_TAG),ref_cut.v))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),cut$(EQUIV_TAG).yaml,cut$(EQUIV_TAG).out); status=$$?; \
	echo "equiv_cut: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/cut$(EQUIV_TAG).out"; \
	tail -5 $(EQUIV_DIR)/cut$(EQUIV_TAG).out; \
	exit $$status

# A netlist with one gate inverted must be found different (exit 1): $(1)
# names the fault, $(2) holds the options of the fault script, $(3) is the
# job's template, equiv_job where it is left empty, and a word in $(4) cuts
# both designs at their registers first.
define equiv_fault
	python3 $(EQUIV_FAULT) $(2) $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/$(1)$(EQUIV_TAG).v
	$(if $(4),$(call write_cut,$(EQUIV_DIR)/in/ref_bits.v,$(EQUIV_DIR)/in/$(1)$(EQUIV_TAG).v,$(EQUIV_DIR)/in/ref_cut.v,$(EQUIV_DIR)/in/$(1)$(EQUIV_TAG)_cut.v))
	$(file >$(EQUIV_DIR)/$(1)$(EQUIV_TAG).yaml,$(call $(or $(3),equiv_job),$(1)$(EQUIV_TAG)$(if $(4),_cut).v,$(1)$(EQUIV_TAG),$(if $(4),ref_cut.v)))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),$(1)$(EQUIV_TAG).yaml,$(1)$(EQUIV_TAG).out); status=$$?; \
	echo "equiv_faults: $(1): exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/$(1)$(EQUIV_TAG).out"; \
	tail -5 $(EQUIV_DIR)/$(1)$(EQUIV_TAG).out; \
	rm -f $(EQUIV_DIR)/in/$(1)$(EQUIV_TAG).v $(EQUIV_DIR)/in/$(1)$(EQUIV_TAG)_cut.v; \
	if [ $$status -ne 1 ]; then echo "equiv_faults: $(1): the fault was not found (exit $$status, not 1)"; exit 1; fi; \
	echo "equiv_faults: $(1): fails as it should"
endef

# The gate before a tile-buffer write enable.
equiv_faults: $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT)
	$(call equiv_fault,swapped,)

# A gate of the row cache's read multiplexers. This one is a listed miss:
# the search ends without an answer (exit 2) rather than with the
# difference, so the target fails and CI does not run it.
equiv_faults_cache_read: $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT)
	$(call equiv_fault,cache_read,--cache-read)

# The same two faults under the strict proof. The tile-buffer gate is found
# (exit 1). The row cache's gate is a listed miss here too: the checker
# names the registers that it feeds as points that differ under the pairs
# that names give, but ends without an answer (exit 2), since a verdict
# needs a trace to a port.
equiv_strict_faults: $(EQUIV_DIR)/in/ref_bits.v $(EQUIV_FAULT)
	$(call equiv_fault,strict_swapped,,equiv_job_strict)

equiv_strict_faults_cache_read: $(EQUIV_DIR)/in/ref_bits.v $(EQUIV_FAULT)
	$(call equiv_fault,strict_cache_read,--cache-read,equiv_job_strict)

# Both faults under the cut job, which finds each (exit 1).
equiv_cut_faults: $(EQUIV_DIR)/in/net_cut.v $(EQUIV_FAULT)
	$(call equiv_fault,cut_swapped,,equiv_job_strict,cut)
	$(call equiv_fault,cut_cache_read,--cache-read,equiv_job_strict,cut)

# Faults of the clock gating under the cut job, each found (exit 1): the
# gate before a clock gate's enable inverted, which shows at that enable's
# output; a flip-flop's clock pin moved from its clock gate's output to the
# gate's input, and the same flip-flop moved to the next clock gate's
# output, each of which shows at the flip-flop's next state, since the cut
# job holds a register behind a closed gate at its state.
equiv_clock_faults: $(EQUIV_DIR)/in/net_cut.v $(EQUIV_FAULT)
	$(call equiv_fault,cut_clock_enable,--clock-enable,equiv_job_strict,cut)
	$(call equiv_fault,cut_clock_bypass,--clock-bypass,equiv_job_strict,cut)
	$(call equiv_fault,cut_clock_other_gate,--clock-other-gate,equiv_job_strict,cut)

# The cut script must refuse a netlist in which a flip-flop of clk is moved
# to hclk, and one in which a flip-flop is clocked from a logic net, each
# with its message (option:message, + for a space).
EQUIV_CUT_REFUSALS := --clock-port:differs:+reference+P+edge+of+clk,+netlist+P+edge+of+hclk \
    --clock-logic:traced+to+a+clock+port:+it+stops+at

equiv_cut_refusals: $(EQUIV_DIR)/in/ref_bits.v $(EQUIV_FAULT) tools/equiv_cut.py
	@rm -rf $(EQUIV_DIR)/refusals && mkdir -p $(EQUIV_DIR)/refusals
	@for entry in $(EQUIV_CUT_REFUSALS); do \
	    option=$${entry%%:*}; expect=$$(echo "$${entry#*:}" | tr + ' '); \
	    out=$(EQUIV_DIR)/refusals/$$(echo $$option | tr -d '-'); \
	    python3 $(EQUIV_FAULT) $$option $(EQUIV_DIR)/in/net.v $$out.v || exit 1; \
	    if $(call write_cut,$(EQUIV_DIR)/in/ref_bits.v,$$out.v,$$out.ref_cut.v,$$out.cut.v) > $$out.log 2>&1; then \
	        echo "equiv_cut_refusals: $$option: the netlist was cut, not refused"; exit 1; \
	    fi; \
	    grep -qF "$$expect" $$out.log || { echo "equiv_cut_refusals: $$option: refused without '$$expect', see $$out.log"; exit 1; }; \
	    echo "equiv_cut_refusals: $$option: refused as it should: $$(tail -n 1 $$out.log)"; \
	    rm -f $$out.v $$out.ref_cut.v $$out.cut.v; \
	done

# Listed misses, out of CI. The enable fault under the strict job: the
# checker names the register that the gated flip-flops feed as a point that
# differs, but ends without an answer (exit 2). The moved clock pin under
# the strict job: the checker names that flip-flop's clock as differing but
# ends without an answer (exit 2); under the replace job there is no answer
# either. The flip-flop that the fault moves, byte 0 of a chunk slot, loads
# only while its slot is empty or as that byte is placed, both with and
# without its clock gate, so the fault does not show at the block's ports:
# a job that compares only the ports may rightly call it equal.
equiv_strict_faults_clock_enable: $(EQUIV_DIR)/in/ref_bits.v $(EQUIV_FAULT)
	$(call equiv_fault,strict_clock_enable,--clock-enable,equiv_job_strict)

equiv_strict_faults_clock_bypass: $(EQUIV_DIR)/in/ref_bits.v $(EQUIV_FAULT)
	$(call equiv_fault,strict_clock_bypass,--clock-bypass,equiv_job_strict)

equiv_faults_clock_bypass: $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT)
	$(call equiv_fault,clock_bypass,--clock-bypass)

# A reference alone, at REF_OUT, from RTL_FILES.
REF_OUT ?= $(EQUIV_DIR)/ref_only/ref.v
equiv_reference:
	@mkdir -p $(dir $(REF_OUT))
	$(call write_reference,$(REF_OUT),$(REF_OUT).log)

# The reference must be refused when the row cache reads past its last
# pixel, as the read did before it was split.
REF_FAULT_DIR := $(EQUIV_DIR)/ref_fault
equiv_reference_fault: tests/faults/rtl_read_past_end.py $(RTL_FILES)
	@rm -rf $(REF_FAULT_DIR) && mkdir -p $(REF_FAULT_DIR)
	python3 tests/faults/rtl_read_past_end.py rtl/row_cache.sv $(REF_FAULT_DIR)/row_cache.sv
	@if $(MAKE) --no-print-directory equiv_reference REF_OUT=$(REF_FAULT_DIR)/ref.v \
	        RTL_FILES="$(patsubst rtl/row_cache.sv,$(REF_FAULT_DIR)/row_cache.sv,$(RTL_FILES))" \
	        > $(REF_FAULT_DIR)/make.log 2>&1; then \
	    echo "equiv_reference_fault: a reference that reads past the cache's end was taken"; exit 1; \
	fi; \
	grep 'reference: a read past the end of an array' $(REF_FAULT_DIR)/make.log \
	    || { tail -5 $(REF_FAULT_DIR)/make.log; echo "equiv_reference_fault: refused for another reason"; exit 1; }; \
	echo "equiv_reference_fault: refused as it should"

# The netlist writer drops buffers behind a lockup latch only where they
# feed SI pins alone. A copy of the placed database with a buffer behind the
# first latch that also drives a flip-flop's D pin must be refused.
EQUIV_NETLIST_FAULT := tests/faults/equiv_lockup_buffer.tcl
.PHONY: equiv_netlist_fault
equiv_netlist_fault: $(EQUIV_DB) $(EQUIV_NETLIST_FAULT) flow/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)/faults
	@$(call layout_check,$(EQUIV_NETLIST_FAULT),$(EQUIV_DIR)/faults/lockup_buffer.make.log,FAULT_DB_IN=$(EQUIV_DB) \
	    FAULT_DB_OUT=$(EQUIV_DIR)/faults/lockup_buffer.odb) \
	    || { echo "equiv_netlist_fault: the fault could not be made, see $(EQUIV_DIR)/faults/lockup_buffer.make.log"; exit 1; }
	@if $(call layout_check,flow/equiv_netlist.tcl,$(EQUIV_DIR)/faults/lockup_buffer.log,NETLIST_DB=$(EQUIV_DIR)/faults/lockup_buffer.odb \
	    NETLIST_OUT=$(EQUIV_DIR)/faults/lockup_buffer.v); then \
	    echo "equiv_netlist_fault: the netlist was written with a buffer behind a lockup latch driving a D pin"; exit 1; fi
	@grep -q "not an SI pin" $(EQUIV_DIR)/faults/lockup_buffer.log \
	    || { echo "equiv_netlist_fault: refused without 'not an SI pin', see $(EQUIV_DIR)/faults/lockup_buffer.log"; exit 1; }
	@echo "equiv_netlist_fault: refused as it should: $$(grep -m1 'not an SI pin' $(EQUIV_DIR)/faults/lockup_buffer.log)"
