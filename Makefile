# Musanze-ENC build: synthesis, floorplan and placement
#
# Every stage is rebuilt only when the content of its inputs changes. Each
# stage has a signature file under $(BUILD)/.sig that holds the checksums of
# its inputs and settings and is rewritten only when they differ, so its
# date moves with the content and not with the files' dates.

DESIGN := musanze_enc
BUILD := build/$(DESIGN)
SCRATCH := build/flow
SIG := $(BUILD)/.sig

# threads, pinned to a set of cores shared fairly with the team
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# RTL from the design description, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VTS := R L SL
STD_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
std_libs = $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
STD_LIBS_SLOW := $(call std_libs,SS)
STD_LIBS_FAST := $(call std_libs,FF)

# Macros: the kit's LEF, and run-time copies of its Liberty without power.
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(BUILD)/views/$(m).lib)

# units of the top level, kept apart in synthesis so that their cells carry
# the unit's path
UNITS := pix_in tile_buf pyr_walker bank_xbar enc_lane byte_pack ahb_cfg mbist_ctrl jtag_tap

# constraints
SDC_SYNTH := constraints/func.sdc
SDC_ALL := $(wildcard constraints/*.sdc)

LAYOUT_ENV := DESIGN=$(DESIGN) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF=$(TECH_LEF) STD_LEFS="$(STD_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
    STD_LIBS_SLOW="$(STD_LIBS_SLOW)" MACRO_LIBS="$(MACRO_LIBS)" \
    THREADS=$(THREADS)

include tools/tools.mk

.PHONY: all synth floorplan place timing check_floorplan views bumps bumps_check clean FORCE
.DELETE_ON_ERROR:

all: timing check_floorplan

# Signature of a stage: $(1) is its name, $(2) the files, $(3) extra words.
# The file is replaced only when the checksums differ.
define signature
	@mkdir -p $(SIG) $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(2) && echo "$(3)"; } > $(SIG)/$(1).new
	@if cmp -s $(SIG)/$(1).new $(SIG)/$(1); then rm $(SIG)/$(1).new; else mv $(SIG)/$(1).new $(SIG)/$(1); fi
endef

# macro views
$(SIG)/views: flow/macro_liberty.tcl FORCE
	$(call signature,views,flow/macro_liberty.tcl $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib))

$(BUILD)/views/%.lib: $(SIG)/views
	tclsh flow/macro_liberty.tcl $(LIB_DIR)/$*.lib $@

views: $(MACRO_LIBS)

# synthesis
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_ALL) $(MACRO_LIBS)

$(SIG)/synth: $(SYNTH_INPUTS) FORCE
	$(call signature,synth,$(SYNTH_INPUTS),$(DESIGN) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(VTS) $(UNITS))

$(BUILD)/1_synth.v: $(SIG)/synth
	$(run_synthesis)

synth: $(BUILD)/1_synth.v

# Layout stages, each reading the database of the one before. A stage's
# inputs are its script, its settings, the shared procedures, the previous
# database and, where it times, the constraints.
LAYOUT_COMMON := flow/common.tcl tools/tools.mk $(MACRO_LIBS)

define layout_stage
$(SIG)/$(1): flow/$(2).tcl $(3) $(LAYOUT_COMMON) FORCE
	$$(call signature,$(1),flow/$(2).tcl $(3) $(LAYOUT_COMMON))

$(BUILD)/$(1).odb: $(SIG)/$(1)
	$$(call run_layout,flow/$(2).tcl,$(1))
endef

FLOORPLAN_SETTINGS := flow/settings/floorplan.tcl

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(BUILD)/1_synth.v $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_2_macros,macros,$(BUILD)/2_1_floorplan.odb $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_3_pins,pins,$(BUILD)/2_2_macros.odb flow/settings/pins.tcl))
$(eval $(call layout_stage,2_4_taps,taps,$(BUILD)/2_3_pins.odb $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_5_grid,grid,$(BUILD)/2_4_taps.odb flow/settings/grid.tcl))
$(eval $(call layout_stage,2_6_scan,scan_swap,$(BUILD)/2_5_grid.odb))
$(eval $(call layout_stage,3_1_global,global_place,$(BUILD)/2_6_scan.odb $(FLOORPLAN_SETTINGS) flow/settings/place.tcl $(SDC_ALL)))
$(eval $(call layout_stage,3_2_detail,detail_place,$(BUILD)/3_1_stitch.odb flow/settings/place.tcl $(SDC_ALL)))

floorplan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_2_detail.odb

# placed timing at the slow corner, func and bist
TIMING_MODES := func bist

$(SIG)/3_timing: flow/timing.tcl $(BUILD)/3_2_detail.odb $(LAYOUT_COMMON) $(SDC_ALL) FORCE
	$(call signature,3_timing,flow/timing.tcl $(BUILD)/3_2_detail.odb $(LAYOUT_COMMON) $(SDC_ALL))

$(BUILD)/reports/3_timing_%.summary.txt: $(SIG)/3_timing
	$(call run_layout,flow/timing.tcl,3_timing_$*,TIMING_MODE=$*)

timing: $(foreach mode,$(TIMING_MODES),$(BUILD)/reports/3_timing_$(mode).summary.txt)

# floorplan targets against the placed design and the settings
check_floorplan: $(BUILD)/3_2_detail.odb
	$(call run_layout,flow/check_floorplan.tcl,check_floorplan)
	@tail -20 $(BUILD)/logs/check_floorplan.log

# Bump feed points for sign-off, from the power grid. The result is
# committed with its generator and must be made again when the outline moves.
BUMPS_TOML := signoff/musanze_enc.bumps.toml

bumps: $(BUILD)/2_5_grid.odb flow/bumps.tcl
	$(call run_layout,flow/bumps.tcl,bumps,BUMPS_TOML=$(BUMPS_TOML))
	@grep "^bumps:" $(BUILD)/logs/bumps.log

# The committed feed points must be those of the current grid.
bumps_check: $(BUILD)/2_5_grid.odb flow/bumps.tcl
	$(call run_layout,flow/bumps.tcl,bumps_check,BUMPS_TOML=$(BUILD)/bumps.toml)
	@cmp -s $(BUILD)/bumps.toml $(BUMPS_TOML) \
	    || { echo "bumps_check: $(BUMPS_TOML) does not match the grid of this outline; run make bumps and commit it"; exit 1; }
	@echo "bumps_check: $(BUMPS_TOML) matches the grid"

# Static IR drop with the chip's bump grid offset from the block's origin,
# each offset in a sign-off run of the drop alone (x_y in um, VDD grid, each
# from 0 up to the 50 um pitch).
IR_OFFSETS ?= 25_0 0_25 25_25 12.5_12.5
IR_OFFSET_DIR := $(BUILD)/ir_offsets

.PHONY: ir_offsets
ir_offsets: $(foreach offset,$(IR_OFFSETS),$(IR_OFFSET_DIR)/$(offset).txt)
	@cat $^

$(IR_OFFSET_DIR)/%.txt: $(BUILD)/2_5_grid.odb $(BUILD)/final.gds flow/bumps.tcl signoff/musanze_enc.toml
	@mkdir -p $(IR_OFFSET_DIR)
	$(call run_layout,flow/bumps.tcl,bumps_$*,BUMPS_TOML=$(IR_OFFSET_DIR)/$*.toml BUMP_OFFSET="$(subst _, ,$*)")
	signoff run signoff/musanze_enc.toml --only ir -j 2 -D bumps=$(IR_OFFSET_DIR)/$*.toml \
	    --out build/signoff/ir_offset_$* > $(IR_OFFSET_DIR)/$*.log 2>&1 || true
	@python3 -c 'import json, sys; \
	    items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	    [print(sys.argv[2], item["name"], item["status"], item["text"]) for item in items]' \
	    build/signoff/ir_offset_$*/report.json "offset $*:" > $@.new
	@grep -q "drop/VDD" $@.new && grep -q "drop/VSS" $@.new || { echo "$*: no drop per net in the report"; exit 1; }
	@mv $@.new $@

clean:
	rm -rf $(BUILD)

# The project's own checks: scan stitching, shift and reset simulations and
# the figures of the latest database.
include tools/checks.mk
include flow/checks.mk

# Checks of the placed design, the equivalence check and the CI run
include flow/place_checks.mk tools/equiv.mk flow/equiv.mk

# clock trees, routing, final views, GDS, ECO and pictures
include flow/backend.mk

# Sign-off of the final layout: the sign-off command over every check, then
# the project's own checks on the final database. From a clean checkout this
# rebuilds every stage first.
FINAL_CHECKS := CHECK_SCAN_DB=$(BUILD)/final.odb SIM_DB=$(BUILD)/final.odb \
    REPORT_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final_slow.spef \
    CLOCK_SPEF_FAST=$(BUILD)/final_fast.spef

.PHONY: signoff final_checks
final_checks: $(BUILD)/final.odb
	$(MAKE) checks bench_netlist check_views check_views_faults check_views_timing check_views_timing_faults \
	    check_views_route check_views_route_faults check_chip_top check_chip_top_faults $(FINAL_CHECKS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.gds bumps_check
	status=0; \
	signoff run signoff/musanze_enc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    --out build/signoff/musanze_enc || status=1; \
	$(MAKE) final_checks || status=1; \
	exit $$status

.PHONY: ci
ci:
	bash .ci/run
