# STAGE TARGETS

ASAP7 := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := slow typical fast

stage_scan := 5_1_scan.odb
stage_cts := 6_1_cts.odb
stage_global_route := 6_2_groute.odb
stage_detailed_route := 6_3_route.odb
stage_finish := 6_final.odb
stage_gds := 6_final.gds

view_files = $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef)

$(foreach level,$(LEVELS),$(foreach stage,scan cts global_route detailed_route finish gds,\
  $(eval .PHONY: $(level)-$(stage))\
  $(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage_$(stage)))))

$(foreach level,$(PARTITIONS),\
  $(eval .PHONY: $(level)-views $(level)-backend)\
  $(eval $(level)-views: $(call view_files,$(level)))\
  $(eval $(level)-backend: $(BUILD)/$(level)/6_final.gds $(call view_files,$(level)) $(BUILD)/pictures/$(level)_route.png))

.PHONY: bse_top-views bse_top-backend
bse_top-views: $(call view_files,bse_top)
bse_top-backend: $(BUILD)/bse_top/6_final.gds $(BUILD)/pictures/bse_top_route.png

# The top's chains run through the partitions, its clock reaches them by feeds
# along its channels, its nets between the west strip and the spine are cut
# round the curve partition (crossings_top.tcl), and its long channel wires
# get a slew repair after routing, so it has stitching, clock, global route
# and finishing scripts of its own. Its finish stage takes five sessions: the
# post-route repair, a second to route again the nets in the ECO route's
# markers, and the three steps of the setup ECO on extracted wires
# (eco_setup_top.tcl), the last of which writes the outputs.
scan_script = $(if $(filter bse_top,$(1)),flow/scan_stitch_top.tcl,flow/scan_stitch.tcl)
cts_script = $(if $(filter bse_top,$(1)),flow/cts_top.tcl,flow/cts.tcl)
finish_script = $(if $(filter bse_top,$(1)),flow/finish_top.tcl,flow/finish.tcl)
finish_inputs = $(call finish_script,$(1)) $(if $(filter bse_top,$(1)),flow/finish_top_final.tcl flow/eco_setup_top.tcl flow/crossings_top.tcl)
setup_eco_steps := place unbuffer final
groute_script = $(if $(filter bse_top,$(1)),flow/route_top.tcl flow/crossings_top.tcl,flow/route.tcl)
cts_inputs = $(call cts_script,$(1)) $(if $(filter bse_top,$(1)),flow/crossings_top.tcl)

# INPUTS

$(BUILD)/%/5_1_scan.stamp: $(BUILD)/%/5_place.odb FORCE
	$(call update_stamp,$(call scan_script,$*) $(common) $<)

$(BUILD)/%/6_1_cts.stamp: $(BUILD)/%/5_1_scan.odb $$(call level_views,$$*) FORCE
	$(call update_stamp,$(call cts_inputs,$*) $(common) $< $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/%/6_2_groute.stamp: $(BUILD)/%/6_1_cts.odb FORCE
	$(call update_stamp,$(call groute_script,$*) $(common) $< $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/%/6_3_route.stamp: $(BUILD)/%/6_2_groute.odb FORCE
	$(call update_stamp,flow/route.tcl $(common) $< $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/%/6_final.stamp: $(BUILD)/%/6_3_route.odb FORCE
	$(call update_stamp,$(call finish_inputs,$*) $(common) $< $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.odb $$(call block_gds,$$*) FORCE
	$(call update_stamp,flow/gds.py $(BUILD)/$*/6_final.def $(call block_gds,$*) $(call block_lefs,$*))

$(BUILD)/%/views.stamp: $(BUILD)/%/6_final.odb $$(call level_views,$$*) FORCE
	$(call update_stamp,flow/views.tcl $(common) $< $(BUILD)/$*/6_final.stamp $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/pictures/%_route.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,flow/picture.py $(BUILD)/$*/6_final.def)

# STAGES

$(BUILD)/%/5_1_scan.odb: $(BUILD)/%/5_1_scan.stamp
	$(call run_env,$*) $(OPENROAD) $(call scan_script,$*) > $(BUILD)/$*/5_1_scan.log 2>&1 || (tail -20 $(BUILD)/$*/5_1_scan.log; exit 1)
	@cat $(BUILD)/$*/5_1_scan.chains

$(BUILD)/%/6_1_cts.odb: $(BUILD)/%/6_1_cts.stamp
	$(call run_env,$*) $(OPENROAD) $(call cts_script,$*) > $(BUILD)/$*/6_1_cts.log 2>&1 || (tail -20 $(BUILD)/$*/6_1_cts.log; exit 1)
	@cat $(BUILD)/$*/6_1_cts.rpt

$(BUILD)/%/6_2_groute.odb: $(BUILD)/%/6_2_groute.stamp
	$(call run_env,$*) ROUTE_STAGE=global $(OPENROAD) $(firstword $(call groute_script,$*)) > $(BUILD)/$*/6_2_groute.log 2>&1 || (tail -20 $(BUILD)/$*/6_2_groute.log; exit 1)
	@cat $(BUILD)/$*/6_2_groute.rpt

$(BUILD)/%/6_3_route.odb: $(BUILD)/%/6_3_route.stamp
	$(call run_env,$*) ROUTE_STAGE=detailed $(OPENROAD) flow/route.tcl > $(BUILD)/$*/6_3_route.log 2>&1 || (tail -20 $(BUILD)/$*/6_3_route.log; exit 1)
	@cat $(BUILD)/$*/6_3_route.rpt

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call run_env,$*) $(OPENROAD) $(call finish_script,$*) > $(BUILD)/$*/6_final.log 2>&1 || (tail -20 $(BUILD)/$*/6_final.log; exit 1)
	$(if $(filter bse_top,$*),$(call run_env,$*) $(OPENROAD) flow/finish_top_final.tcl > $(BUILD)/$*/6_final_markers.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/6_final_markers.log; exit 1))
	$(if $(filter bse_top,$*),for step in $(setup_eco_steps); do \
	  $(call run_env,$*) ECO_STEP=$$step $(OPENROAD) flow/eco_setup_top.tcl > $(BUILD)/$*/6_eco_$$step.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/6_eco_$$step.log; exit 1; }; \
	done)
	@cat $(BUILD)/$*/6_final.rpt

# The finish stage also writes the DEF and the netlist (see the floorplan's
# report in the Makefile for why they are not targets of its rule).
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# The fakeram macros have no drawing in the kit, so their cells stay empty.
stream_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_128x64,$(ASAP7)/lef/$(name).lef)
stream_gds = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top takes each partition's drawing from the partition's own GDS.
block_gds = $(if $(filter bse_top,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.gds))
block_lefs = $(if $(filter bse_top,$(1)),$(filter %.lef,$(partition_views)))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp
	$(KLAYOUT) -r flow/gds.py -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def_file=$(BUILD)/$*/6_final.def -rd lef_files="$(stream_lefs) $(call block_lefs,$*)" \
	  -rd gds_files="$(stream_gds)" -rd block_gds_files="$(call block_gds,$*)" -rd top=$* -rd allow_empty='fake.*' \
	  -rd out_file=$@ > $(BUILD)/$*/6_final_gds.log 2>&1 || (tail -20 $(BUILD)/$*/6_final_gds.log; exit 1)
	@tail -1 $(BUILD)/$*/6_final_gds.log

# Each corner's views come from a session of its own. The top's are written
# on the partitions' views.
define views_rule
$(call view_files,$(1)) &: $(BUILD)/$(1)/views.stamp
	@mkdir -p $(BUILD)/$(1)/views
	for corner in $(VIEW_CORNERS); do \
	  $(call run_env,$(1)) CORNER=$$$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/$(1)/views/$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views/$$$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/$(1)/views/*.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

$(BUILD)/pictures/%_route.png: $(BUILD)/pictures/%_route.stamp
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD)/$*/6_final.def \
	  -rd lef_files="$(stream_lefs) $(call block_lefs,$*)" -rd image=$@ > $(BUILD)/pictures/$*_route.log 2>&1

# A shift through every chain of the final netlist, with the kit's cell models
define scan_sim_rule
$(1)-scan-sim: $(BUILD)/$(1)/6_final.v
	python3 scripts/scan_shift_sim.py $(1) --netlist $$<
endef
$(foreach level,$(PARTITIONS),$(eval $(call scan_sim_rule,$(level))))
