# Tool invocations of the flow, included by the top-level Makefile.
# Synthesis is gatesyn, placement and routing laypnr.

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.10

define run_synthesis
	env SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_SYNTH) \
	    SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(STD_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_LEFS="$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)" \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    SYNTH_UNITS="$(UNITS)" \
	    $(PIN) gatesyn --run-record $(BUILD)/reports/synth_run.json tools/synth.tcl \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
endef

# One layout stage: $(1) is the stage script, $(2) its log's name, $(3)
# further variables.
define run_layout
	env $(LAYOUT_ENV) $(3) $(PIN) laypnr -threads $(THREADS) -exit $(1) \
	    > $(BUILD)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef
