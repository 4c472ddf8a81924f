# Clock trees, routing, fill and the hand-off views, the GDS, the ECO
# stage and the layout pictures, after the placement stages of the Makefile

.PHONY: cts route finish gds eco picture views check_views check_views_faults check_views_timing chip_top \
    check_views_timing_faults check_views_route check_views_route_faults check_chip_top check_chip_top_faults

# The back end times every mode at both corners, so it reads the fast
# libraries too.
BACKEND_ENV := STD_LIBS_FAST="$(STD_LIBS_FAST)"
BACKEND_COMMON := flow/settings/scenes.tcl $(SDC_ALL)

define backend_stage
$(SIG)/$(1): flow/$(2).tcl $(3) $(LAYOUT_COMMON) $(BACKEND_COMMON) FORCE
	$$(call signature,$(1),flow/$(2).tcl $(3) $(LAYOUT_COMMON) $(BACKEND_COMMON))

$(BUILD)/$(1).odb: $(SIG)/$(1)
	$$(call run_layout,flow/$(2).tcl,$(1),$$(BACKEND_ENV))

$(BUILD)/$(1).def: $(BUILD)/$(1).odb ;
endef

$(eval $(call backend_stage,4_1_cts,cts,$(BUILD)/3_2_detail.odb flow/settings/cts.tcl))
$(eval $(call backend_stage,5_1_grt,global_route,$(BUILD)/4_1_cts.odb flow/settings/route.tcl))
$(eval $(call backend_stage,5_2_route,detail_route,$(BUILD)/5_1_grt.odb flow/settings/route.tcl))

cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_route.odb

# fill, checks and the hand-off views: DEF, database, netlist, a SPEF a corner
FINAL_INPUTS := flow/finish.tcl flow/settings/route.tcl $(BUILD)/5_2_route.odb $(LAYOUT_COMMON) $(BACKEND_COMMON)

$(SIG)/6_final: $(FINAL_INPUTS) FORCE
	$(call signature,6_final,$(FINAL_INPUTS))

$(BUILD)/final.odb: $(SIG)/6_final
	$(call run_layout,flow/finish.tcl,6_final,$(BACKEND_ENV))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef: $(BUILD)/final.odb ;

finish: $(BUILD)/final.odb

# Hand-off views for the chip: the LEF abstract and a Liberty timing view of
# functional mode at each corner, each corner in a session of its own. The
# writer leaves the derates out of the clock-to-output arcs, so its views go
# to raw/ and views_derate.py puts them in (run record r10).
VIEWS_DIR := $(BUILD)/handoff
VIEWS_INPUTS := $(BUILD)/final.odb flow/views.tcl flow/common.tcl $(SDC_ALL)

$(VIEWS_DIR)/raw/$(DESIGN)_slow.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/raw
	$(call run_layout,flow/views.tcl,6_views_slow,$(BACKEND_ENV) VIEWS_CORNER=slow VIEWS_OUT=$@ \
	    VIEWS_LEF=$(VIEWS_DIR)/raw/$(DESIGN).lef)

$(VIEWS_DIR)/raw/$(DESIGN).lef: $(VIEWS_DIR)/raw/$(DESIGN)_slow.lib ;

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/raw/$(DESIGN).lef $(BUILD)/final.def flow/views_lef_notch.py flow/check_views.py
	python3 flow/views_lef_notch.py $(BUILD)/final.def $< $@

$(VIEWS_DIR)/raw/$(DESIGN)_fast.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/raw
	$(call run_layout,flow/views.tcl,6_views_fast,$(BACKEND_ENV) VIEWS_CORNER=fast VIEWS_OUT=$@)

# Shift mode at each corner, with scan_en left free (flow/views.tcl says why).
$(VIEWS_DIR)/raw/$(DESIGN)_shift_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/raw
	$(call run_layout,flow/views.tcl,6_views_shift_$*,$(BACKEND_ENV) VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_OUT=$@)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/raw/$(DESIGN)_%.lib flow/views_derate.py constraints/common.sdc
	python3 flow/views_derate.py constraints/common.sdc $< $@

VIEWS_FUNC := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
VIEWS_SHIFT := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_shift_slow.lib $(VIEWS_DIR)/$(DESIGN)_shift_fast.lib
VIEWS := $(VIEWS_FUNC) $(VIEWS_DIR)/$(DESIGN)_shift_slow.lib $(VIEWS_DIR)/$(DESIGN)_shift_fast.lib

# the writer's shift views are kept for the fault checks below
.SECONDARY: $(VIEWS_DIR)/raw/$(DESIGN)_shift_slow.lib $(VIEWS_DIR)/raw/$(DESIGN)_shift_fast.lib

views: $(VIEWS)

# The abstract in a test top: a buffer on each signal pin, placed and
# routed round the block; every net must route with no marker. A fault:
# the same abstract written with the writer's default bloat must fail.
check_views_route: $(VIEWS_DIR)/$(DESIGN).lef flow/views_top.tcl
	@mkdir -p $(BUILD)/checks
	$(call run_layout,flow/views_top.tcl,views_top,VIEWS_LEF=$< VIEWS_TOP_DRC=$(BUILD)/checks/views_top_drc.rpt)
	@grep "^FIGURE\|^views_top" $(BUILD)/logs/views_top.log

check_views_route_faults: $(BUILD)/final.odb flow/views_top.tcl tests/faults/views_lef_bloated.tcl
	@out=$(BUILD)/checks/faults/views_lef_bloated; rm -rf $$out; mkdir -p $$out; \
	$(call layout_check,tests/faults/views_lef_bloated.tcl,$$out/write.log,FAULT_LEF_OUT=$$out/raw.lef) \
	    || { echo "views_lef_bloated: the abstract could not be written, see $$out/write.log"; exit 1; }; \
	if $(call layout_check,flow/views_top.tcl,$$out/route.log,VIEWS_LEF=$$out/raw.lef VIEWS_TOP_DRC=$$out/drc.rpt); then \
	    echo "views_lef_bloated: the bloated abstract routed clean"; exit 1; \
	fi; \
	grep -q "markers, see" $$out/route.log || { echo "views_lef_bloated: failed without 'markers, see', see $$out/route.log"; exit 1; }; \
	echo "views_lef_bloated: fails as it should: $$(grep -m1 'markers, see' $$out/route.log)"

# Port slacks of each view in a wrapper against the flat block's, with the
# same plain budgets, at each corner; flow/check_views_timing.tcl says how.
VIEWS_TIMING_DIR := $(BUILD)/checks/views
VIEWS_TIMING_SCRIPTS := flow/check_views_timing.tcl flow/compare_views_timing.py flow/check_views.py \
    flow/common.tcl

# Each view has a tag: its corner for the functional views, shift_CORNER
# for the shift views.
VIEWS_TAGS := slow fast shift_slow shift_fast
views_mode = $(if $(filter shift_%,$(1)),shift,func)
views_corner = $(patsubst shift_%,%,$(1))

# $(1) tag, $(2) view, $(3) name of the view's table and log
define views_timing_view
	$(call run_layout,flow/check_views_timing.tcl,views_timing_$(3),$(BACKEND_ENV) \
	    VIEWS_MODE=$(call views_mode,$(1)) VIEWS_CORNER=$(call views_corner,$(1)) \
	    VIEWS_SIDE=view VIEWS_LIB=$(2) VIEWS_TABLE=$(VIEWS_TIMING_DIR)/$(3).txt \
	    VIEWS_WRAPPER=$(VIEWS_TIMING_DIR)/views_top_$(1).v)
endef

# $(1) tag
define views_timing_rules
$(VIEWS_TIMING_DIR)/flat_$(1).txt: $(BUILD)/final.odb $(BUILD)/final_$(call views_corner,$(1)).spef \
        $(VIEWS_TIMING_SCRIPTS) $(SDC_ALL)
	@mkdir -p $(VIEWS_TIMING_DIR)
	$$(call run_layout,flow/check_views_timing.tcl,views_timing_flat_$(1),$$(BACKEND_ENV) \
	    VIEWS_MODE=$(call views_mode,$(1)) VIEWS_CORNER=$(call views_corner,$(1)) \
	    VIEWS_SIDE=flat VIEWS_TABLE=$$@ VIEWS_WRAPPER=$(VIEWS_TIMING_DIR)/views_top_$(1).v)

$(VIEWS_TIMING_DIR)/view_$(1).txt: $(VIEWS_TIMING_DIR)/flat_$(1).txt $(VIEWS_DIR)/$(DESIGN)_$(1).lib
	$$(call views_timing_view,$(1),$(VIEWS_DIR)/$(DESIGN)_$(1).lib,view_$(1))
endef
$(foreach tag,$(VIEWS_TAGS),$(eval $(call views_timing_rules,$(tag))))

check_views_timing: $(foreach tag,$(VIEWS_TAGS),$(VIEWS_TIMING_DIR)/view_$(tag).txt) $(VIEWS_TIMING_SCRIPTS)
	@status=0; for tag in $(VIEWS_TAGS); do \
	    python3 flow/compare_views_timing.py $$tag $(VIEWS_TIMING_DIR)/flat_$$tag.txt \
	        $(VIEWS_TIMING_DIR)/view_$$tag.txt $(VIEWS_DIR)/$(DESIGN)_$$tag.lib || status=1; \
	done; exit $$status

# The writer's own views, before the derates go in, must fail the
# comparison as optimistic, each of them; a shift view written with scan_en
# held at 1, as the sign-off constraints hold it, must fail it for want of
# scan_en's arcs; and a slow view whose clk tree arc is 10 ps short must fail
# it on the insertion.
check_views_timing_faults: $(foreach tag,$(VIEWS_TAGS),$(VIEWS_TIMING_DIR)/view_$(tag).txt \
        $(VIEWS_DIR)/raw/$(DESIGN)_$(tag).lib) $(VIEWS) tests/faults/views_fault.py \
        tests/faults/views_shift_held.tcl
	@for tag in $(VIEWS_TAGS); do \
	    mode=$$(echo $$tag | sed -n 's/^shift_.*/shift/p'); mode=$${mode:-func}; corner=$${tag#shift_}; \
	    $(call run_layout,flow/check_views_timing.tcl,views_timing_raw_$$tag,$(BACKEND_ENV) \
	        VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SIDE=view \
	        VIEWS_LIB=$(VIEWS_DIR)/raw/$(DESIGN)_$$tag.lib VIEWS_TABLE=$(VIEWS_TIMING_DIR)/raw_$$tag.txt \
	        VIEWS_WRAPPER=$(VIEWS_TIMING_DIR)/views_top_$$tag.v); \
	    log=$(VIEWS_TIMING_DIR)/raw_$$tag.compare.log; \
	    if python3 flow/compare_views_timing.py $$tag $(VIEWS_TIMING_DIR)/flat_$$tag.txt \
	            $(VIEWS_TIMING_DIR)/raw_$$tag.txt $(VIEWS_DIR)/raw/$(DESIGN)_$$tag.lib > $$log 2>&1; then \
	        echo "views_raw_$$tag: the view without derates passed the comparison"; exit 1; \
	    fi; \
	    grep -q "ps optimistic" $$log || { echo "views_raw_$$tag: failed without 'ps optimistic', see $$log"; exit 1; }; \
	    echo "views_raw_$$tag: fails as it should: $$(grep -m1 'ps optimistic' $$log)"; \
	done
	@out=$(BUILD)/checks/faults/views_shift_held; rm -rf $$out; mkdir -p $$out; \
	$(call layout_check,tests/faults/views_shift_held.tcl,$$out/write.log,$(BACKEND_ENV) FAULT_LIB_OUT=$$out/held.lib) \
	    || { echo "views_shift_held: the view could not be written, see $$out/write.log"; exit 1; }; \
	$(call layout_check,flow/check_views_timing.tcl,$$out/view.log,$(BACKEND_ENV) VIEWS_MODE=shift \
	    VIEWS_CORNER=slow VIEWS_SIDE=view VIEWS_LIB=$$out/held.lib VIEWS_TABLE=$$out/held.txt \
	    VIEWS_WRAPPER=$(VIEWS_TIMING_DIR)/views_top_shift_slow.v) \
	    || { echo "views_shift_held: the view could not be timed, see $$out/view.log"; exit 1; }; \
	if python3 flow/compare_views_timing.py shift_slow $(VIEWS_TIMING_DIR)/flat_shift_slow.txt \
	        $$out/held.txt $$out/held.lib > $$out/compare.log 2>&1; then \
	    echo "views_shift_held: a shift view with scan_en held passed the comparison"; exit 1; \
	fi; \
	grep -q "at scan_en: flat" $$out/compare.log || { echo "views_shift_held: failed without 'at scan_en: flat', see $$out/compare.log"; exit 1; }; \
	echo "views_shift_held: fails as it should: $$(grep -m1 'at scan_en: flat' $$out/compare.log)"
	@out=$(BUILD)/checks/faults/views_tree_short; rm -rf $$out; \
	python3 tests/faults/views_fault.py tree_short $(VIEWS_FUNC) $$out || exit 1; \
	if python3 flow/compare_views_timing.py slow $(VIEWS_TIMING_DIR)/flat_slow.txt \
	        $(VIEWS_TIMING_DIR)/view_slow.txt $$out/slow.lib > $$out/compare.log 2>&1; then \
	    echo "views_tree_short: a view with a short clock tree passed the comparison"; exit 1; \
	fi; \
	grep -q "insertion of clk" $$out/compare.log || { echo "views_tree_short: failed without 'insertion of clk', see $$out/compare.log"; exit 1; }; \
	echo "views_tree_short: fails as it should: $$(grep -m1 'insertion of clk' $$out/compare.log)"; \
	rm -rf $$out

# The views against the final layout: size, pins, nothing in the notch, and
# the fast view faster than the slow one on every clock arc.
check_views: $(VIEWS) $(BUILD)/final.def flow/check_views.py
	python3 flow/check_views.py $(DESIGN) $(BUILD)/final.def $(VIEWS_FUNC) > $(BUILD)/logs/check_views.log 2>&1; \
	    status=$$?; cat $(BUILD)/logs/check_views.log; exit $$status
	python3 flow/check_views.py $(DESIGN) $(BUILD)/final.def $(VIEWS_SHIFT) > $(BUILD)/logs/check_views_shift.log 2>&1; \
	    status=$$?; cat $(BUILD)/logs/check_views_shift.log; exit $$status

# Each spoiled copy of the views must fail the check with its message:
# fault:message, with + for a space.
VIEWS_FAULTS := fast_is_slow:not+faster+in+the+fast+view notch_shape:lie+in+the+notch \
    pin_dropped:LEF+pins+and+layout+ports+differ

check_views_faults: $(VIEWS) $(BUILD)/final.def flow/check_views.py tests/faults/views_fault.py
	@for entry in $(VIEWS_FAULTS); do \
	    fault=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr + ' '); \
	    out=$(BUILD)/checks/faults/views_$$fault; rm -rf $$out; \
	    python3 tests/faults/views_fault.py $$fault $(VIEWS_FUNC) $$out || exit 1; \
	    if python3 flow/check_views.py $(DESIGN) $(BUILD)/final.def $$out/block.lef $$out/slow.lib $$out/fast.lib \
	            > $$out/check.log 2>&1; then \
	        echo "views_$$fault: check_views passed on spoiled views"; exit 1; \
	    fi; \
	    grep -q "$$expect" $$out/check.log || { echo "views_$$fault: failed without '$$expect', see $$out/check.log"; exit 1; }; \
	    echo "views_$$fault: fails as it should: $$(grep -m1 "$$expect" $$out/check.log | cut -c1-160)"; \
	    rm -rf $$out; \
	done

# GDS from the final DEF with the kit's layer map and cell layouts; the
# macros have no layout and stay black boxes.
GDS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	$(PIN) klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd gds=$(BUILD)/final.gds \
	    -rd lyt=$(GDS_LYT) -rd lefs="$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" -rd black_boxes="$(MACROS)" \
	    > $(BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(BUILD)/logs/6_gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/logs/6_gds.log
endef

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(stream_gds)

gds: $(BUILD)/final.gds

# ECO on the routed design, with the parasitics of the final views unless
# ECO_SPEF_SLOW and ECO_SPEF_FAST name others; new final views and GDS.
eco: $(BUILD)/final.odb
	$(call run_layout,flow/eco.tcl,5_3_eco,$(BACKEND_ENV) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST))
	$(call run_layout,flow/finish.tcl,6_final_eco,$(BACKEND_ENV) FINISH_FROM=5_3_eco)
	$(stream_gds)

ECO_SPEF_SLOW ?= $(BUILD)/final_slow.spef
ECO_SPEF_FAST ?= $(BUILD)/final_fast.spef

# Pictures of the placed design, with its clock trees, and of the routed
# one, for the documents. Each must stay under 300 KB.
define draw_picture
	env $(LAYOUT_ENV) PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(BUILD)/logs/picture_$(notdir $(basename $(2))).log 2>&1 \
	    || { tail -5 $(BUILD)/logs/picture_$(notdir $(basename $(2))).log; exit 1; }
	@size=$$(stat -c %s $(2)); test $$size -lt 307200 || { echo "$(2) takes $$size bytes"; exit 1; }
endef

doc/layout_placed.png: $(BUILD)/4_1_cts.def flow/picture.tcl
	$(call draw_picture,$<,$@)

doc/layout.png: $(BUILD)/final.def flow/picture.tcl
	$(call draw_picture,$<,$@)

picture: doc/layout_placed.png doc/layout.png

# A test chip top round the block, built from its abstract and functional
# views (flow/chip_top.tcl says how), then timed at each corner by the views
# and by the block's own netlist and parasitics, flip-flop by flip-flop of
# the top (flow/chip_top_timing.tcl, flow/compare_chip_top.py).
CHIP_DIR := $(BUILD)/chip_top
CHIP_SCRIPTS := flow/chip_top.tcl flow/chip_top_common.tcl flow/common.tcl flow/settings/cts.tcl \
    flow/settings/route.tcl

$(CHIP_DIR)/chip_top.spef: $(VIEWS) $(CHIP_SCRIPTS)
	@mkdir -p $(CHIP_DIR)
	$(call run_layout,flow/chip_top.tcl,chip_top,$(BACKEND_ENV) CHIP_DIR=$(CHIP_DIR) CHIP_VIEWS=$(VIEWS_DIR))
	@grep "^FIGURE\|^chip_top" $(BUILD)/logs/chip_top.log

$(CHIP_DIR)/chip_top.v $(CHIP_DIR)/chip_top.def: $(CHIP_DIR)/chip_top.spef ;

chip_top: $(CHIP_DIR)/chip_top.spef

# $(1) side, $(2) tag, $(3) view's Liberty (view side), $(4) table name
define chip_timing
	$(call run_layout,flow/chip_top_timing.tcl,chip_top_$(4),$(BACKEND_ENV) CHIP_DIR=$(CHIP_DIR) \
	    CHIP_SIDE=$(1) CHIP_MODE=$(call views_mode,$(2)) CHIP_CORNER=$(call views_corner,$(2)) \
	    CHIP_VIEW_LIB=$(3) CHIP_TABLE=$(CHIP_DIR)/$(4).txt)
endef

# $(1) tag
define chip_timing_rules
$(CHIP_DIR)/flat_$(1).txt: $(CHIP_DIR)/chip_top.spef $(BUILD)/final.v $(BUILD)/final_$(call views_corner,$(1)).spef \
        flow/chip_top_timing.tcl flow/chip_top_common.tcl
	$$(call chip_timing,flat,$(1),,flat_$(1))

$(CHIP_DIR)/view_$(1).txt: $(CHIP_DIR)/chip_top.spef $(VIEWS_DIR)/$(DESIGN)_$(1).lib flow/chip_top_timing.tcl \
        flow/chip_top_common.tcl
	$$(call chip_timing,view,$(1),$(VIEWS_DIR)/$(DESIGN)_$(1).lib,view_$(1))
endef
$(foreach tag,$(VIEWS_TAGS),$(eval $(call chip_timing_rules,$(tag))))

check_chip_top: $(foreach side,flat view,$(foreach tag,$(VIEWS_TAGS),$(CHIP_DIR)/$(side)_$(tag).txt)) \
        flow/compare_chip_top.py
	@grep -h "^FIGURE" $(BUILD)/logs/chip_top.log $(foreach side,flat view,$(foreach tag,$(VIEWS_TAGS), \
	    $(BUILD)/logs/chip_top_$(side)_$(tag).log))
	@status=0; for tag in $(VIEWS_TAGS); do \
	    python3 flow/compare_chip_top.py $$tag $(CHIP_DIR)/flat_$$tag.txt $(CHIP_DIR)/view_$$tag.txt \
	        || status=1; \
	done; exit $$status

# The top must fail the comparison when timed by a spoiled view: by the
# writer's own views, without the derates in their clock-to-output arcs, at
# each corner, and at the fast corner by a fast view that is the slow one,
# as when a view is written with both corners loaded.
check_chip_top_faults: $(foreach corner,slow fast,$(CHIP_DIR)/flat_$(corner).txt \
        $(VIEWS_DIR)/raw/$(DESIGN)_$(corner).lib) $(VIEWS_FUNC) flow/compare_chip_top.py tests/faults/views_fault.py
	@out=$(BUILD)/checks/faults/chip_top; rm -rf $$out; mkdir -p $$out; \
	python3 tests/faults/views_fault.py fast_is_slow $(VIEWS_FUNC) $$out/fast_is_slow > /dev/null || exit 1; \
	for entry in raw_slow:slow:$(VIEWS_DIR)/raw/$(DESIGN)_slow.lib raw_fast:fast:$(VIEWS_DIR)/raw/$(DESIGN)_fast.lib \
	        fast_is_slow:fast:$$out/fast_is_slow/fast.lib; do \
	    name=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; lib=$${rest#*:}; \
	    $(call layout_check,flow/chip_top_timing.tcl,$$out/$$name.log,$(BACKEND_ENV) CHIP_DIR=$(CHIP_DIR) \
	        CHIP_SIDE=view CHIP_MODE=func CHIP_CORNER=$$corner CHIP_VIEW_LIB=$$lib CHIP_TABLE=$$out/$$name.txt) \
	        || { echo "chip_top_$$name: the top could not be timed, see $$out/$$name.log"; exit 1; }; \
	    if python3 flow/compare_chip_top.py $$corner $(CHIP_DIR)/flat_$$corner.txt $$out/$$name.txt \
	            > $$out/$$name.compare.log 2>&1; then \
	        echo "chip_top_$$name: the spoiled view passed the comparison"; exit 1; \
	    fi; \
	    grep -q "ps optimistic" $$out/$$name.compare.log \
	        || { echo "chip_top_$$name: failed without 'ps optimistic', see $$out/$$name.compare.log"; exit 1; }; \
	    echo "chip_top_$$name: fails as it should: $$(grep -m1 'ps optimistic' $$out/$$name.compare.log)"; \
	done
