# Equivalence check invocations: gatesyn writes the reference from the RTL,
# eqcheck proves the netlist against it.

# Reference: $(1) is the file, $(2) the log. The scan outputs go, since the
# netlist is written without them. An undriven net, and a read that can pass
# the end of an array (SV-276), are written as x, which a netlist may match
# with any value, so a reference with either is refused.
define write_reference
	$(PIN) gatesyn ref --top $(DESIGN) $(foreach lib,$(STD_LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(1).findings -o $(1) $(RTL_FILES) \
	    > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@test -f $(1).findings || { echo "reference: no findings file $(1).findings"; exit 1; }
	@! grep '^undriven ' $(1).findings || { echo "reference: undriven nets in the RTL"; exit 1; }
	@! grep 'can pass the end' $(1).findings || { echo "reference: a read past the end of an array, held as x"; exit 1; }
endef

# The reference for the strict job, $(2), from the reference $(1):
# registers as one-bit cells named after the bits they drive, each storing
# the complement as the kit's flip-flops do (equiv_reference_bits.py).
define write_reference_bits
	python3 tools/equiv_reference_bits.py $(1) $(2)
endef

# The reference $(1) and the netlist $(2) cut at their registers, written
# to $(3) and $(4).
define write_cut
	python3 tools/equiv_cut.py $(1) $(2) $(3) $(4)
endef

# Job $(2) for a netlist in/$(1), with the reference, the synthesis stages
# and copies of the macro views beside it in in/. Paths are relative to the
# run folder. With three clocks the control rule has to be off, so glitches
# on clocks and resets and the clock crossings are not judged here. Under
# mode replace the registers are matched by behaviour, not one to one, and
# the macros are compared at their pins.
#
# Under golden_x: free the netlist has to match every value of an x that is
# left in the reference (the defaults of its case multiplexers), not the one
# that suits it.
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(1)', 'in/ref.v.boxes']
verilog_design1_top: $(DESIGN)
verilog_design2_top: $(DESIGN)
liberty_files: [$(call join_list,$(foreach lib,$(STD_LIBS_SLOW) $(addprefix in/,$(notdir $(MACRO_LIBS))),'$(lib)'))]
$(if $(filter mode: registers:,$(equiv_keys)),,mode: replace)
golden_x: free
coarse_cells: true
clock: [$(call join_list,$(EQUIV_CLOCKS))]
control_rule: off
constants: {$(call join_list,$(foreach port,$(EQUIV_HELD),$(port):~0))}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: $(2).report.json
log_file: $(2).eqcheck.log
$(equiv_keys)
endef

# Strict job $(2) for a netlist in/$(1), against the reference in/$(3)
# (in/ref_bits.v where it is left empty): no mode is named, so registers
# are paired one to one by name, and each pair must have equal pins from
# power-up on. The golden holds Yosys's one-bit register and inverter
# cells. The search over compare points (search: points, a trial key) goes
# with no hints. The cut job is this job on both designs cut at their
# registers (equiv_cut.py).
define equiv_job_strict
input_paths:
  - ['in/$(or $(3),ref_bits.v)', 'in/ref.v.boxes']
  - ['in/$(1)', 'in/ref.v.boxes']
verilog_design1_top: $(DESIGN)
verilog_design2_top: $(DESIGN)
liberty_files: [$(call join_list,$(foreach lib,$(STD_LIBS_SLOW) $(addprefix in/,$(notdir $(MACRO_LIBS))),'$(lib)'))]
golden_x: free
coarse_cells: true
fine_cells: golden
clock: [$(call join_list,$(EQUIV_CLOCKS))]
control_rule: off
constants: {$(call join_list,$(foreach port,$(EQUIV_HELD),$(port):~0))}
$(if $(filter search:,$(equiv_keys)),,hints: ['in/stages'])
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: $(2).report.json
log_file: $(2).eqcheck.log
$(equiv_keys)
endef

# Keys for a trial, from tools/equiv_keys/$(EQUIV_KEYS).yaml, go at the end
# of the job. A mode or a register rule there takes the place of mode
# replace, since the checker refuses a key given twice and pairs registers
# one to one only in a job that names no mode.
equiv_keys = $(if $(EQUIV_KEYS),$(file <tools/equiv_keys/$(EQUIV_KEYS).yaml))
EQUIV_TAG := $(if $(EQUIV_KEYS),_$(EQUIV_KEYS))
ifneq ($(EQUIV_KEYS),)
ifeq ($(wildcard tools/equiv_keys/$(EQUIV_KEYS).yaml),)
$(error no file tools/equiv_keys/$(EQUIV_KEYS).yaml)
endif
endif

# words joined by a comma and a space; a ~ in a word stands for a space
comma := ,
space := $(subst ,, )
join_list = $(subst ~, ,$(subst $(space),$(comma)$(space),$(strip $(1))))

# Proof in the run folder $(1) with the job $(2); the output goes to $(3)
# and the exit code is kept.
run_equiv = cd $(1) && $(PIN) eqcheck --config $(2) > $(3) 2>&1
