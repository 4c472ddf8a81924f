# Clock trees, routing, fill and the hand-off views, the GDS, the ECO
# stage and the layout pictures, after the placement stages of the Makefile

.PHONY: cts route finish gds eco picture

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
