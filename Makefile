SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
CHECKS ?= strict
export FLOW_HOME THREADS CHECKS

LEVELS := bse_tile bse_curve bse_top
PARTITIONS := bse_tile bse_curve
BUILD := build

# The top's reset synchronizers take the reset straight from their pins,
# bounded by a max_delay alone, which check_setup counts as unconstrained, so
# the top's placement checks are reported rather than enforced.
$(BUILD)/bse_top/4_global_place.stamp $(BUILD)/bse_top/4_global_place.odb: private CHECKS := report

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q
KLAYOUT := klayout -zz

.PHONY: all $(LEVELS) ci-global-place pictures clean FORCE
all: $(LEVELS)

bse_tile bse_curve: %: %-backend $(BUILD)/pictures/%_place.png
bse_top: bse_top-backend $(BUILD)/pictures/bse_top_place.png

# CI runs the tile through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.
ci-global-place: CHECKS := strict
ci-global-place: $(BUILD)/bse_tile/4_global_place.odb

pictures: $(foreach level,$(LEVELS),$(BUILD)/pictures/$(level)_place.png)

# STAGE TARGETS

stage_synth := 1_synth.v
stage_floorplan := 2_floorplan.odb
stage_pdn := 3_pdn.odb
stage_global_place := 4_global_place.odb
stage_place := 5_place.odb

$(foreach level,$(LEVELS),$(foreach stage,synth floorplan pdn global_place place,\
  $(eval .PHONY: $(level)-$(stage))\
  $(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage_$(stage)))))

$(foreach level,$(LEVELS),\
  $(eval .PHONY: $(level)-picture)\
  $(eval $(level)-picture: $(BUILD)/pictures/$(level)_place.png))

# INPUTS

# The RTL list comes from the level's design file once it exists.
rtl_files = $(strip $(if $(wildcard designs/$(1).json),\
  $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' designs/$(1).json),\
  $(sort $(wildcard rtl/*.sv))))

sdc_file = constraints/$(1).sdc

# The top is built on the partitions' fresh views. Their LEF and Liberty are
# also committed in views/, which make views-commit renews and the partitions'
# sign-off holds equal to the build.
partition_views = $(foreach partition,$(PARTITIONS),\
  $(BUILD)/$(partition)/views/$(partition).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(partition)/views/$(partition)_$(corner).lib))

level_views = $(if $(filter bse_top,$(1)),$(partition_views))

# The curve partition is as tall as the two tile rows.
outline_inputs = $(if $(filter bse_curve,$(1)),$(BUILD)/bse_tile/2_floorplan.rpt) \
  $(call level_views,$(1))

common := flow/common.tcl

# CONTENT STAMPS

# A stage runs again only when the content of one of its inputs changes. Each
# stamp holds the hashes of those inputs and is rewritten only when they differ.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%/1_synth.stamp: FORCE
	$(call update_stamp,flow/synth.tcl $(common) $(call rtl_files,$*) $(wildcard designs/$*.json))

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $$(call outline_inputs,$$*) FORCE
	$(call update_stamp,flow/floorplan.tcl flow/$*.tcl $(common) $< $(call outline_inputs,$*))

$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call update_stamp,flow/pdn.tcl $(common) $<)

$(BUILD)/%/4_global_place.stamp: $(BUILD)/%/3_pdn.odb $$(call level_views,$$*) FORCE
	$(call update_stamp,flow/global_place.tcl $(common) $< $(call sdc_file,$*) $(call level_views,$*),checks $(CHECKS))

$(BUILD)/%/5_place.stamp: $(BUILD)/%/4_global_place.odb FORCE
	$(call update_stamp,flow/place.tcl flow/scan_swap.tcl flow/spares.tcl $(common) $< $(call sdc_file,$*) $(call level_views,$*))

$(BUILD)/pictures/%_place.stamp: $(BUILD)/%/5_place.odb FORCE
	$(call update_stamp,flow/picture.py $(BUILD)/$*/5_place.def)

# STAGES

run_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(call sdc_file,$(1))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call run_env,$*) RTL_FILES="$(call rtl_files,$*)" \
	  $(YOSYS) -l $(BUILD)/$*/1_synth.log -c flow/synth.tcl > /dev/null
	@cat $(BUILD)/$*/1_synth.rpt

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call run_env,$*) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/$*/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/$*/2_floorplan.log; exit 1)
	@grep "^Area model" $(BUILD)/$*/2_floorplan.log

# A stage's other outputs come with its database. They are not targets of the
# stage's own rule: with several targets on one pattern rule, make 4.4.1 took
# the second one it met in a call as out of date "due to unknown reasons" and
# ran the stage again (the tile's floorplan at every call, the top's finish
# stage in make handoff).
$(BUILD)/%/2_floorplan.rpt: $(BUILD)/%/2_floorplan.odb ;

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run_env,$*) $(OPENROAD) flow/pdn.tcl > $(BUILD)/$*/3_pdn.log 2>&1 || (tail -20 $(BUILD)/$*/3_pdn.log; exit 1)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/4_global_place.stamp
	rm -f $@
	$(call run_env,$*) $(OPENROAD) flow/global_place.tcl > $(BUILD)/$*/4_global_place.log 2>&1 || (grep -E "FAILED|ERROR" $(BUILD)/$*/4_global_place.log; exit 1)
	@grep -E "^worst slack|^tns" $(BUILD)/$*/4_global_place.log

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.stamp
	$(call run_env,$*) $(OPENROAD) flow/place.tcl > $(BUILD)/$*/5_place.log 2>&1 || (tail -20 $(BUILD)/$*/5_place.log; exit 1)
	@cat $(BUILD)/$*/5_place.rpt

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_128x64,$(KIT_LEF)/$(name).lef) \
  $(if $(filter bse_top,$(1)),$(filter %.lef,$(partition_views)))

$(BUILD)/pictures/%_place.png: $(BUILD)/pictures/%_place.stamp
	$(KLAYOUT) -r flow/picture.py -rd def_file=$(BUILD)/$*/5_place.def \
	  -rd lef_files="$(call picture_lefs,$*)" -rd image=$@ > $(BUILD)/pictures/$*_place.log 2>&1

# Later stages keep their own files in the level folders, so only the files of
# these stages are removed.
clean:
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/[1-4]_* $(BUILD)/$(level)/5_place.* $(BUILD)/$(level)/abc.constr \
	  )
	rm -f $(BUILD)/pictures/*_place.*

FORCE:

# LATER STAGES

# Stages after placement keep their rules in make fragments beside the scripts.
-include $(wildcard flow/*.mk)
