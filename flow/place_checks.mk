# Checks of the placed design: legal placement, macros, supply, and the
# constraints of every mode

.PHONY: check_place check_place_faults

CHECK_PLACE_DB ?= $(BUILD)/3_2_detail.odb
SDC_MODES := func bist shift
PLACE_FAULTS := $(sort $(wildcard tests/faults/place_*.tcl tests/faults/sdc_*.tcl))

# Every mode is checked even after one fails, so that the log shows all.
check_place: $(CHECK_PLACE_DB) flow/check_place.tcl flow/check_sdc.tcl $(SDC_ALL)
	@status=0; \
	$(call layout_check,flow/check_place.tcl,$(BUILD)/logs/check_place.log,CHECK_DB=$(CHECK_PLACE_DB)) || status=1; \
	grep -E "^(ok|FAIL|check_place|Error)" $(BUILD)/logs/check_place.log; \
	for mode in $(SDC_MODES); do \
	    log=$(BUILD)/logs/check_sdc_$$mode.log; \
	    $(call layout_check,flow/check_sdc.tcl,$$log,CHECK_DB=$(CHECK_PLACE_DB) CHECK_MODE=$$mode) || status=1; \
	    grep -E "^(FAIL|check_sdc|Error)" $$log; \
	done; \
	exit $$status

check_place_faults: $(CHECK_PLACE_DB) flow/check_place.tcl flow/check_sdc.tcl $(PLACE_FAULTS)
	$(call run_layout_faults,$(PLACE_FAULTS),$(CHECK_PLACE_DB))
