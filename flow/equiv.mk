# Equivalence of the placed netlist with the RTL, after tools/equiv.mk

.PHONY: equiv equiv_faults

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

# Only exit 0 is a proof. An exit of 2 means no answer within the budget and
# fails like a difference does.
equiv: $(EQUIV_DIR)/in/net.v
	$(file >$(EQUIV_DIR)/net.yaml,$(call equiv_job,net.v))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),net.yaml,net.out); status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/net.out"; \
	tail -5 $(EQUIV_DIR)/net.out; \
	exit $$status

# A netlist whose gate before a tile-buffer write enable is inverted must be
# found different (exit 1).
equiv_faults: $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT)
	python3 $(EQUIV_FAULT) $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/swapped.v
	$(file >$(EQUIV_DIR)/swapped.yaml,$(call equiv_job,swapped.v))
	@start=$$(date +%s); \
	$(call run_equiv,$(EQUIV_DIR),swapped.yaml,swapped.out); status=$$?; \
	echo "equiv_faults: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_DIR)/swapped.out"; \
	tail -5 $(EQUIV_DIR)/swapped.out; \
	rm -f $(EQUIV_DIR)/in/swapped.v; \
	if [ $$status -ne 1 ]; then echo "equiv_faults: a swapped gate was not found (exit $$status, not 1)"; exit 1; fi; \
	echo "equiv_gate_swap: fails as it should"
