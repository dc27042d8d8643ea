BLOCK := echo_eq
LANES ?= 3
RTL ?= $(sort $(wildcard rtl/*.sv))

# outlines
# The reduced outline is the base flow on fewer rows, from the base's synthesized netlist, in a build folder of
# its own. Its row count comes from the floorplan section of the specification. The compact outline is release
# 3.0, a floorplan of its own for release 2.0's netlist, release 4.0, the memory test in the same floorplan, and
# release 4.1, the symbol buffer's slot choice mended on release 4.0's layout.
VARIANT ?= $(if $(filter 1.% 2.0,$(RELEASE)),base,compact)
VARIANT := $(VARIANT)
BASE_BUILD := build/$(BLOCK)
ifeq ($(VARIANT),base)
BUILD := $(BASE_BUILD)
SIGNOFF_OUT := build/signoff/$(BLOCK)
export UTILIZATION_TARGET := 52
export TARGET_ASPECT := 1.5
# A row count inherited from a variant's make would build the base on the wrong outline.
override CORE_ROWS :=
unexport CORE_ROWS
else ifeq ($(VARIANT),reduced)
BUILD := build/$(BLOCK)_reduced
SIGNOFF_OUT := build/signoff_reduced
export CORE_ROWS := 412
# 2,495.04 by 1,580.04 um
export UTILIZATION_TARGET := 55
export TARGET_ASPECT := 1.579
else ifeq ($(VARIANT),compact)
BUILD := build/$(BLOCK)_compact
SIGNOFF_OUT := build/signoff_compact
# 2,284.80 by 1,523.34 um, held within one point with the spare cells
export UTILIZATION_TARGET = $(if $(filter 4.0 4.1,$(RELEASE)),63,62)
export UTILIZATION_TOLERANCE := 1
export UTILIZATION_SPARES := 1
export TARGET_ASPECT := 1.5
override CORE_ROWS :=
unexport CORE_ROWS
else
$(error VARIANT is base, reduced or compact)
endif

# releases
# Release 1.1 is the step-size schedule, a functional ECO on each outline's routed release 1.0 layout,
# release 1.2 adds spare cells to each outline's release 1.1 layout, and release 1.3 is a metal-only change on the
# spares of release 1.2. Each of these builds beside the one before it and starts from its final database, so the
# earlier releases stay as they were built. Release 2.0 is a new layout of release 1.3's RTL from synthesis on, with
# inferred clock gates, the clock tree of the specification's section Release 2.0 and the spares placed before
# routing. Release 3.0 lays release 2.0's netlist out in the compact outline. Release 4.0 adds the memory test to
# release 1.3's RTL and lays it out anew in the compact outline. Release 4.1 is a functional ECO on release 4.0's
# final layout, which mends the symbol buffer's slot choice.
RELEASE ?= $(if $(filter compact,$(VARIANT)),4.1,2.0)
START := $(BUILD)
ECO := $(if $(filter 4.1,$(RELEASE)),free_slot,$(if $(filter 4.0,$(RELEASE)),mbist,$(if \
    $(filter 1.3 2.0 3.0,$(RELEASE)),clipped,schedule)))
ECO_SRC := build/eco/$(ECO)
ECO_SYNTH := build/eco/$(ECO)_synth
ifeq ($(RELEASE),1.1)
BUILD := $(START)_$(ECO)
BASE_BUILD := $(BASE_BUILD)_$(ECO)
SIGNOFF_OUT := $(SIGNOFF_OUT)_$(ECO)
VIEW_NAME := $(BLOCK)-$(VARIANT)-1.1
else ifeq ($(RELEASE),1.2)
START := $(START)_$(ECO)
BUILD := $(BUILD)_spares
BASE_BUILD := $(BASE_BUILD)_spares
SIGNOFF_OUT := $(SIGNOFF_OUT)_spares
VIEW_NAME := $(BLOCK)-$(VARIANT)-1.2
else ifeq ($(RELEASE),1.3)
START := $(START)_spares
BUILD := $(BUILD)_metal
BASE_BUILD := $(BASE_BUILD)_metal
SIGNOFF_OUT := $(SIGNOFF_OUT)_metal
VIEW_NAME := $(BLOCK)-$(VARIANT)-1.3
else ifeq ($(RELEASE),2.0)
BUILD := $(BUILD)_release2
BASE_BUILD := $(BASE_BUILD)_release2
SIGNOFF_OUT := $(SIGNOFF_OUT)_release2
VIEW_NAME := $(BLOCK)-$(VARIANT)-2.0
else ifeq ($(RELEASE),3.0)
BASE_BUILD := $(BASE_BUILD)_release2
VIEW_NAME := $(BLOCK)-$(VARIANT)-3.0
else ifeq ($(RELEASE),4.0)
BUILD := $(BUILD)_release4
SIGNOFF_OUT := $(SIGNOFF_OUT)_release4
VIEW_NAME := $(BLOCK)-$(VARIANT)-4.0
else ifeq ($(RELEASE),4.1)
START := $(BUILD)_release4
BUILD := $(BUILD)_release4_1
SIGNOFF_OUT := $(SIGNOFF_OUT)_release4_1
VIEW_NAME := $(BLOCK)-$(VARIANT)-4.1
else ifeq ($(RELEASE),1.0)
VIEW_NAME := $(BLOCK)-$(VARIANT)
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 4.0 or 4.1)
endif
ifneq ($(filter compact,$(VARIANT)),$(if $(filter 3.0 4.0 4.1,$(RELEASE)),compact))
$(error the compact outline is release 3.0, 4.0 or 4.1, and these releases have only the compact outline)
endif

include tools/tools.mk
-include tools/checks.mk
-include tools/survivors.mk
-include tools/directed.mk

export BLOCK BUILD LANES THREADS
export TOP := $(BLOCK)
FLOW := flow/lib.tcl flow/$(BLOCK)/setup.tcl constraints/$(BLOCK).func.sdc
# Release 4.0's patch adds the memory test's modules to the copy.
MEMORY_TEST_RTL := rtl/memory_test.sv rtl/memory_test_port.sv rtl/memory_test_stage.sv
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(RTL) $(if $(filter 4.0 4.1,$(RELEASE)),$(MEMORY_TEST_RTL))))
ifneq ($(RELEASE),1.0)
export RTL_FILES := $(ECO_RTL)
export SYNTH_DIR := $(ECO_SYNTH)
TESTBENCH := $(ECO_SRC)/tb/echo_eq_tb.sv
DESIGN_JSON := $(ECO_SRC)/design.json
SURVIVOR_SOURCE := $(ECO_SRC)
UTILIZATION_STAGE := final
CONFIG_NAME_1.1 := schedule
CONFIG_NAME_1.2 := spares
CONFIG_NAME_1.3 := metal
CONFIG := signoff/$(BLOCK).$(CONFIG_NAME_$(RELEASE)).toml
else
export RTL_FILES := $(RTL)
export SYNTH_DIR := build/$(BLOCK)/synth
CONFIG := signoff/$(BLOCK).toml
endif
OUTLINE_CONFIG := signoff/$(BLOCK).$(VARIANT).toml

# Release 2.0 synthesizes release 1.3's RTL anew with inferred clock gates, and its flow settings add to the
# block's. Release 3.0 takes that netlist, and its settings add to release 2.0's. Release 4.0 synthesizes its own
# patched RTL in the same way, and its settings add to release 3.0's. Release 4.1 takes release 4.0's settings.
ifneq ($(filter 2.0 3.0 4.0 4.1,$(RELEASE)),)
export SYNTH_DIR := build/eco/release$(if $(filter 4.0,$(RELEASE)),4,$(if $(filter 4.1,$(RELEASE)),4_1,2))_synth
export CLOCK_GATING := 1
export RELEASE_SETTINGS := flow/$(BLOCK)/release$(subst .,_,$(patsubst %.0,%,$(RELEASE))).tcl
FLOW += $(RELEASE_SETTINGS) $(if $(filter 3.0 4.0 4.1,$(RELEASE)),flow/$(BLOCK)/release2.tcl) \
    $(if $(filter 4.0 4.1,$(RELEASE)),flow/$(BLOCK)/release3.tcl) \
    $(if $(filter 4.1,$(RELEASE)),flow/$(BLOCK)/release4.tcl)
CONFIG := signoff/$(BLOCK).$(VARIANT).$(RELEASE).toml
# Release 4.1 places nothing anew, so its utilization at placement is that of release 4.0's placed layout.
UTILIZATION_STAGE := $(if $(filter 4.1,$(RELEASE)),../$(notdir $(START))/7_place,7_place)
$(ECO_RTL): $(ECO_SRC)/design.json ;
endif

.PHONY: signoff_1.0 signoff_1.1 signoff_1.2 signoff_1.3 signoff_2.0 drop_in check_fault ci_eco_bench eco_frozen mask_layers
.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place clock_tree global_route route eco final \
    gds picture views update_views check early clock_report pins signoff signoff_outline signoff_run own_checks ci \
    ci_bench ci_setup power_sources reduced signoff_base signoff_reduced handoff_sdc compare_models antenna_strict clock_wire clean
.DELETE_ON_ERROR:

all: gds picture check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place.odb
clock_tree: $(BUILD)/8_clock_tree.odb
global_route: $(BUILD)/9_global_route.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/final.png

# stage inputs
# Each stage depends on a list of sums of its inputs, which is rewritten only when a sum changes. A stage then
# runs again when the content of an input changes, and not for a new time stamp alone.
define inputs
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(SYNTH_DIR)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ROWS := $(if $(CORE_ROWS),CORE_ROWS=$(CORE_ROWS))
$(eval $(call inputs,1_synth,$(RTL_FILES) tools/synth.tcl $(FLOW),LANES=$(LANES)$(if $(CLOCK_GATING), CLOCK_GATING=$(CLOCK_GATING))))
$(eval $(call inputs,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW),$(ROWS)))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW)))
$(eval $(call inputs,4_pdn,$(BUILD)/3_scan_swap.odb flow/pdn.tcl flow/$(BLOCK)/pdn.tcl $(FLOW)))
$(eval $(call inputs,5_global_place,$(BUILD)/4_pdn.odb flow/global_place.tcl \
    $(if $(filter 4.0,$(RELEASE)),flow/$(BLOCK)/test_stages.tcl) $(FLOW)))
$(eval $(call inputs,6_scan_stitch,$(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(FLOW)))
$(eval $(call inputs,7_place,$(BUILD)/6_scan_stitch.odb flow/place.tcl $(if $(filter 2.0 3.0 4.0,$(RELEASE)),flow/spare_cells.tcl \
    flow/$(BLOCK)/spares.tcl) $(FLOW)))
$(eval $(call inputs,8_clock_tree,$(BUILD)/7_place.odb flow/clock_tree.tcl flow/$(BLOCK)/clock_tree.tcl \
    $(wildcard tools/hooks/clock_tree.tcl) $(FLOW)))
$(eval $(call inputs,9_global_route,$(BUILD)/8_clock_tree.odb flow/global_route.tcl $(FLOW)))
ifneq ($(filter 1.0 2.0,$(RELEASE)),)
$(eval $(call inputs,10_route,$(BUILD)/9_global_route.odb flow/route.tcl $(FLOW)))
else ifneq ($(filter 3.0 4.0,$(RELEASE)),)
$(eval $(call inputs,10_route,$(BUILD)/9_global_route.odb flow/route.tcl flow/route_antennas.tcl flow/antenna_margin.tcl \
    $(FLOW)))
else ifeq ($(RELEASE),4.1)
$(eval $(call inputs,eco_edits,$(START)/final.v $(BUILD)/1_synth.v scripts/eco_cones.py $(FLOW)))
$(eval $(call inputs,10_route,$(START)/final.odb $(START)/11_eco.spef $(START)/reports/6_scan_chains.rpt $(BUILD)/eco_edits.tcl \
    flow/eco_schedule.tcl $(FLOW)))
else ifeq ($(RELEASE),1.1)
$(eval $(call inputs,eco_edits,$(START)/final.v $(ECO_SYNTH)/1_synth.v scripts/eco_cones.py $(FLOW)))
$(eval $(call inputs,10_route,$(START)/final.odb $(START)/11_eco.spef $(START)/reports/6_scan_chains.rpt $(BUILD)/eco_edits.tcl \
    flow/eco_schedule.tcl $(FLOW)))
else ifeq ($(RELEASE),1.2)
$(eval $(call inputs,10_route,$(START)/final.odb $(START)/reports/6_scan_chains.rpt flow/eco_spares.tcl \
    flow/spare_cells.tcl flow/$(BLOCK)/spares.tcl $(FLOW)))
endif
ifeq ($(RELEASE),1.3)
$(eval $(call inputs,metal_edits,$(START)/final.v $(START)/final.def $(START)/reports/6_scan_chains.rpt \
    $(ECO_SYNTH)/1_synth.v scripts/metal_plan.py scripts/eco_cones.py $(FLOW)))
$(eval $(call inputs,11_eco,$(START)/final.odb $(BUILD)/metal_edits.tcl flow/eco_metal.tcl $(FLOW)))
else ifneq ($(filter 3.0 4.0 4.1,$(RELEASE)),)
$(eval $(call inputs,11_eco,$(BUILD)/10_route.odb flow/eco.tcl flow/eco_antennas.tcl flow/antenna_margin.tcl \
    $(FLOW)))
else
$(eval $(call inputs,11_eco,$(BUILD)/10_route.odb flow/eco.tcl $(FLOW)))
endif
$(eval $(call inputs,final,$(BUILD)/11_eco.odb flow/final.tcl $(FLOW)))

# stages
ifneq ($(filter base,$(VARIANT))$(filter 4.0 4.1,$(RELEASE)),)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call synthesize,$(BUILD)/logs/1_synth.log)
	cp $(SYNTH_DIR)/$(BLOCK).v $@
else
$(BUILD)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory synth VARIANT=base RELEASE=$(if $(filter 3.0,$(RELEASE)),2.0,$(RELEASE))
	@mkdir -p $(BUILD)
	@cmp -s $(BASE_BUILD)/1_synth.v $@ || cp $(BASE_BUILD)/1_synth.v $@
endif

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

$(BUILD)/3_scan_swap.odb: $(BUILD)/3_scan_swap.sum
	$(call layout,flow/scan_swap.tcl,$(BUILD)/logs/3_scan_swap.log)

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sum
	$(call layout,flow/pdn.tcl,$(BUILD)/logs/4_pdn.log)

$(BUILD)/5_global_place.odb: $(BUILD)/5_global_place.sum
	$(call layout,flow/global_place.tcl,$(BUILD)/logs/5_global_place.log)

$(BUILD)/6_scan_stitch.odb: $(BUILD)/6_scan_stitch.sum
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/logs/6_scan_stitch.log)

$(BUILD)/7_place.odb $(BUILD)/7_place.def &: $(BUILD)/7_place.sum
	$(call layout,flow/place.tcl,$(BUILD)/logs/7_place.log)

$(BUILD)/8_clock_tree.odb $(BUILD)/8_clock_tree.def &: $(BUILD)/8_clock_tree.sum
	$(call layout,flow/clock_tree.tcl,$(BUILD)/logs/8_clock_tree.log)

$(BUILD)/9_global_route.odb $(BUILD)/9_global_route.def &: $(BUILD)/9_global_route.sum
	$(call layout,flow/global_route.tcl,$(BUILD)/logs/9_global_route.log)
	@grep -h 'GRT-9038\|GRT-9010\|GRT-9011' $(BUILD)/logs/9_global_route.log | tail -3

ifneq ($(filter 1.0 2.0,$(RELEASE)),)
$(BUILD)/10_route.odb $(BUILD)/10_route.def &: $(BUILD)/10_route.sum
	$(call layout,flow/route.tcl,$(BUILD)/logs/10_route.log)
else ifneq ($(filter 3.0 4.0,$(RELEASE)),)
$(BUILD)/10_route.odb $(BUILD)/10_route.def &: $(BUILD)/10_route.sum
	$(call layout,flow/route_antennas.tcl,$(BUILD)/logs/10_route.log)
else ifeq ($(RELEASE),4.1)
# release 4.0's final layout, built first
$(START)/final.odb $(START)/final.v $(START)/final.gds $(START)/11_eco.spef $(START)/reports/6_scan_chains.rpt &: FORCE
	@$(MAKE) --no-print-directory gds RELEASE=4.0

# The edits come from release 4.0's final netlist and the synthesized release 4.1 RTL, as for release 1.1.
$(BUILD)/eco_edits.tcl: $(BUILD)/eco_edits.sum
	python3 scripts/eco_cones.py $(START)/final.v $(BUILD)/1_synth.v \
	    $(addprefix --lib ,$(call kit_list,slow_libs)) --scan-flops "$(call kit_list,scan_flops)" \
	    --inserted scan_out --tcl $@ --report $(BUILD)/reports/eco_cones.rpt

$(BUILD)/10_route.odb $(BUILD)/10_route.def &: $(BUILD)/10_route.sum
	ECO_START=$(START)/final.odb ECO_SPEF=$(START)/11_eco.spef ECO_EDITS=$(BUILD)/eco_edits.tcl \
	    ECO_CHAINS=$(START)/reports/6_scan_chains.rpt \
	    $(call layout,flow/eco_schedule.tcl,$(BUILD)/logs/10_route.log)
else ifeq ($(RELEASE),1.2)
# the outline's release 1.1 layout, built first
$(START)/final.odb $(START)/final.def $(START)/reports/6_scan_chains.rpt &: FORCE
	@$(MAKE) --no-print-directory final RELEASE=1.1

# The spares join no chain, so the chains and their report are those of release 1.1.
$(BUILD)/10_route.odb $(BUILD)/10_route.def &: $(BUILD)/10_route.sum
	cp $(START)/reports/6_scan_chains.rpt $(BUILD)/reports/6_scan_chains.rpt
	ECO_START=$(START)/final.odb $(call layout,flow/eco_spares.tcl,$(BUILD)/logs/10_route.log)
else ifeq ($(RELEASE),1.3)
# the outline's release 1.2 layout, built first
$(START)/final.odb $(START)/final.def $(START)/final.v $(START)/reports/6_scan_chains.rpt &: FORCE
	@$(MAKE) --no-print-directory final RELEASE=1.2

$(START)/final.gds: FORCE
	@$(MAKE) --no-print-directory gds RELEASE=1.2

# The cell plan comes from the release 1.2 layout's netlist and the synthesized release 1.3 RTL. It gives the
# edits, and the chain report with the new registers in their chains.
$(BUILD)/metal_edits.tcl $(BUILD)/reports/6_scan_chains.rpt &: $(BUILD)/metal_edits.sum
	python3 scripts/metal_plan.py $(START)/final.v $(ECO_SYNTH)/1_synth.v --def $(START)/final.def \
	    --chains $(START)/reports/6_scan_chains.rpt $(addprefix --lib ,$(call kit_list,slow_libs)) \
	    --outline $(VARIANT) --tcl $(BUILD)/metal_edits.tcl --chains-out $(BUILD)/reports/6_scan_chains.rpt \
	    --report $(BUILD)/reports/metal_plan.rpt
else
# the outline's release 1.0 layout, built first
$(START)/final.odb $(START)/final.v $(START)/11_eco.spef $(START)/reports/6_scan_chains.rpt &: FORCE
	@$(MAKE) --no-print-directory final RELEASE=1.0

# The edits come from the synthesized netlists of both releases: registers whose inputs changed, new registers
# and the gates of their cones that the layout does not already hold.
$(BUILD)/eco_edits.tcl: $(BUILD)/eco_edits.sum
	python3 scripts/eco_cones.py $(START)/final.v $(ECO_SYNTH)/1_synth.v \
	    $(addprefix --lib ,$(call kit_list,slow_libs)) --scan-flops "$(call kit_list,scan_flops)" \
	    --inserted scan_out --tcl $@ --report $(BUILD)/reports/eco_cones.rpt

$(BUILD)/10_route.odb $(BUILD)/10_route.def &: $(BUILD)/10_route.sum
	ECO_START=$(START)/final.odb ECO_SPEF=$(START)/11_eco.spef ECO_EDITS=$(BUILD)/eco_edits.tcl \
	    ECO_CHAINS=$(START)/reports/6_scan_chains.rpt \
	    $(call layout,flow/eco_schedule.tcl,$(BUILD)/logs/10_route.log)
endif

ifeq ($(RELEASE),1.3)
$(BUILD)/11_eco.odb $(BUILD)/11_eco.def &: $(BUILD)/11_eco.sum
	ECO_START=$(START)/final.odb METAL_EDITS=$(BUILD)/metal_edits.tcl \
	    $(call layout,flow/eco_metal.tcl,$(BUILD)/logs/11_eco.log)
else ifneq ($(filter 3.0 4.0 4.1,$(RELEASE)),)
$(BUILD)/11_eco.odb $(BUILD)/11_eco.def &: $(BUILD)/11_eco.sum
	$(call layout,flow/eco_antennas.tcl,$(BUILD)/logs/11_eco.log)
else
$(BUILD)/11_eco.odb $(BUILD)/11_eco.def &: $(BUILD)/11_eco.sum
	$(call layout,flow/eco.tcl,$(BUILD)/logs/11_eco.log)
endif

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.sum
	$(call layout,flow/final.tcl,$(BUILD)/logs/final.log)

# GDS
# KLayout merges the cell and memory layouts into the routed DEF. Its technology file names the LEF files
# relative to the folder of the DEF, or the vias are lost with only a warning. The memories' own layouts hold
# empty cells of their bit-cell kit, which the merge would report as missing.
kit_list = $(shell echo 'source flow/$(BLOCK)/setup.tcl; puts [concat $(foreach name,$(1),$$$(name))]' | tclsh)

$(BUILD)/final.gds: $(BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call kit_list,klayout_tech) \
	    --output $(BUILD)/klayout.lyt --lef-files $(call kit_list,tech_lef cell_lef macro_lefs) \
	    --reference-dir $(BUILD) --map-files $(call kit_list,klayout_map)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$< \
	    -rd in_files="$(call kit_list,cell_gds macro_gds)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/logs/gds.log; exit 1; }

# views
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/logs/$*.picture.log 2>&1

# README picture, reduced from the final layout's
doc/layout.png: $(BUILD)/final.png
	convert $< -resize 600x -colors 64 PNG8:$@

# placement pictures
# Each outline's final placement with the cells coloured by unit and the macros labelled. The viewer draws
# highlights at about 40% opacity on black, so the picture is brightened before it is reduced to 64 colours.
unit_picture = mkdir -p build/pictures && BUILD=$(1) PICTURE=build/pictures/placement_$(2).png QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash -threads 2 flow/unit_picture.tcl > build/pictures/placement_$(2).log 2>&1 \
    && convert build/pictures/placement_$(2).png -level 0,60% -colors 64 PNG8:$@

doc/placement_base.png: $(BASE_BUILD)/final.def flow/unit_picture.tcl flow/lib.tcl flow/$(BLOCK)/setup.tcl
	$(call unit_picture,$(BASE_BUILD),base)

doc/placement_reduced.png: build/$(BLOCK)_reduced/final.def flow/unit_picture.tcl flow/lib.tcl flow/$(BLOCK)/setup.tcl
	$(call unit_picture,build/$(BLOCK)_reduced,reduced)

doc/placement_compact.png: build/$(BLOCK)_compact/final.def flow/unit_picture.tcl flow/lib.tcl flow/$(BLOCK)/setup.tcl
	$(call unit_picture,build/$(BLOCK)_compact,compact)

# The compact floorplan with the regions of its plan, from the placed layout. The placed cell area of each region
# goes to build/pictures/floorplan_compact.txt.
doc/floorplan_compact.png: build/$(BLOCK)_compact/7_place.def scripts/floorplan_figure.py
	@mkdir -p build/pictures
	python3 scripts/floorplan_figure.py $< build/pictures/floorplan_compact.png | tee build/pictures/floorplan_compact.txt
	cp build/pictures/floorplan_compact.png $@

# Release 4.0's floorplan with the memory test's cells by part, and their placed area by region.
doc/floorplan_memory_test.png: build/$(BLOCK)_compact_release4/7_place.def scripts/floorplan_figure.py
	@mkdir -p build/pictures
	python3 scripts/floorplan_figure.py --test-logic $< build/pictures/floorplan_memory_test.png \
	    | tee build/pictures/floorplan_memory_test.txt
	cp build/pictures/floorplan_memory_test.png $@

doc/placement_memory_test.png: build/$(BLOCK)_compact_release4/final.def flow/unit_picture.tcl flow/lib.tcl \
    flow/$(BLOCK)/setup.tcl
	$(call unit_picture,build/$(BLOCK)_compact_release4,memory_test)

# The release 1.2 base with its spare groups drawn over the units.
doc/spares_base.png: build/$(BLOCK)_spares/final.def flow/unit_picture.tcl flow/lib.tcl flow/$(BLOCK)/setup.tcl
	$(call unit_picture,build/$(BLOCK)_spares,spares_base)

# The release 1.3 base with the spares that the metal change uses.
doc/metal_base.png: build/$(BLOCK)_metal/final.def build/$(BLOCK)_metal/metal_edits.tcl flow/unit_picture.tcl flow/lib.tcl \
    flow/$(BLOCK)/setup.tcl
	export SPARES_USED=build/$(BLOCK)_metal/metal_edits.tcl; $(call unit_picture,build/$(BLOCK)_metal,metal_base)

# hand-off views
# Every view is written from the final database, each timing corner in a session of its own. The LEF, the
# Liberty files and the pin placement file of each outline are committed under views/ with the outline in
# their names by 'make update_views', and each outline's sign-off compares them with those of its last
# 'make views'.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SCRIPTS := flow/views.tcl flow/$(BLOCK)/views.tcl $(FLOW)
COMMITTED_VIEWS := $(BLOCK).lef $(BLOCK).pins.tcl $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib)

views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).spef) \
    $(BLOCK).v $(BLOCK).gds $(BLOCK).func.sdc $(BLOCK).shift.sdc)

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).pins.tcl &: $(BUILD)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	VIEW=abstract $(call layout,flow/views.tcl,$(BUILD)/logs/views_abstract.log)

# The timing models take the functional constraints without drivers, because the model would count the
# driving cell of the clock port into every arc.
$(VIEWS)/$(BLOCK).model.sdc: constraints/$(BLOCK).func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(BLOCK)_%.lib $(VIEWS)/$(BLOCK)_%.spef: $(BUILD)/final.odb $(VIEWS)/$(BLOCK).model.sdc $(VIEW_SCRIPTS)
	VIEW=$* $(call layout,flow/views.tcl,$(BUILD)/logs/views_$*.log)
	@grep -h '^worst slack' $(BUILD)/logs/views_$*.log

$(VIEWS)/$(BLOCK).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(BLOCK).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The hand-off constraints take their port budgets from this layout's clock tree, with every corner's
# parasitics loaded, so they need no sign-off installation.
$(VIEWS)/$(BLOCK).%.sdc: $(BUILD)/final.odb constraints/$(BLOCK).%.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef) $(VIEW_SCRIPTS)
	VIEW=sdc_$* $(call layout,flow/views.tcl,$(BUILD)/logs/views_sdc_$*.log)

# hand-off constraints loaded without the sign-off installation, against this outline's sign-off run
handoff_sdc: $(VIEWS)/$(BLOCK).func.sdc $(VIEWS)/$(BLOCK).shift.sdc
	@status=0; for mode in func shift; do \
	    MODE=$$mode SIGNOFF_OUT=$(SIGNOFF_OUT) sta -no_init -no_splash -threads $(THREADS) -exit \
	        scripts/check_handoff_sdc.tcl > $(BUILD)/logs/check_handoff_sdc.$$mode.log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL' $(BUILD)/logs/check_handoff_sdc.$$mode.log; \
	done; exit $$status

# port timing of the Liberty models against the block's own timing, at every corner
compare_models: $(addprefix $(VIEWS)/,$(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib $(BLOCK)_$(corner).spef) \
    $(BLOCK).func.sdc)
	python3 scripts/compare_models.py --build $(BUILD) --out $(BUILD)/models --threads $(THREADS)

# views/echo_eq-base.lef, views/echo_eq-reduced_slow_1p08V_125C.lib, views/echo_eq-base-1.1.lef and so on
update_views: views
	@mkdir -p views
	@for view in $(COMMITTED_VIEWS); do \
	    cp -v $(VIEWS)/$$view views/$$(echo $$view | sed 's/^$(BLOCK)/$(VIEW_NAME)/'); \
	done

# own checks
check: $(BUILD)/7_place.def
	CHECK_DEF=$(BUILD)/7_place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(BUILD)/logs/check_floorplan.log

# The floorplan check seeded with one bad input: a copy of the placed layout with the tap memory turned to face
# south, which the check must reject for that memory's orientation.
check_fault: $(BUILD)/7_place.def
	@mkdir -p $(BUILD)/checks
	@sed -E '/ u_tap_memory\.u_macro RM_/ s/\) FS ;$$/) N ;/' $< > $(BUILD)/checks/check_fault.def
	@! cmp -s $< $(BUILD)/checks/check_fault.def || { echo "check_fault: FAIL, the tap memory was not turned"; exit 1; }
	@CHECK_DEF=$(BUILD)/checks/check_fault.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_fault.log 2>&1; status=$$?; \
	grep -h '^FAIL' $(BUILD)/logs/check_fault.log | head -3; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: u_tap_memory.u_macro is R0, not MX' $(BUILD)/logs/check_fault.log; then \
	    echo "check_fault: PASS, the floorplan check rejects the turned tap memory"; \
	else echo "check_fault: FAIL, the floorplan check passed a turned tap memory (exit $$status)"; exit 1; fi

CLOCK_LIMIT ?= 2.7
clock_report: $(BUILD)/final.def
	CLOCK_DEF=$< CLOCK_LIMIT=$(CLOCK_LIMIT) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    scripts/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1 \
	    || { tail -8 $(BUILD)/logs/clock_report.log; exit 1; }
	@grep -A8 '^clock ' $(BUILD)/logs/clock_report.log

# routed clock wire by driving cell, for the release comparison
clock_wire: $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports
	python3 scripts/clock_wire.py $< | tee $(BUILD)/reports/clock_wire.txt

# north, east and west pins at their base place from the north-west corner, south pins in their base order, in
# the final layouts and in the committed pin placement files. The compact outline keeps the edge, order, layer and
# size of every pin of the release 2.0 base, whose committed pin placement file stands for it. Releases 4.0 and 4.1
# keep release 3.0's pin placement file as it is.
ifneq ($(filter compact_4.0 compact_4.1,$(VARIANT)_$(RELEASE)),)
pins: $(BUILD)/final.def
	@python3 scripts/check_pins.py --order views/$(BLOCK)-base-2.0.pins.tcl $<
	@cmp views/$(BLOCK)-compact-3.0.pins.tcl views/$(VIEW_NAME).pins.tcl \
	    && echo "pins: views/$(VIEW_NAME).pins.tcl equals views/$(BLOCK)-compact-3.0.pins.tcl"
else ifeq ($(VARIANT),compact)
pins: $(BUILD)/final.def
	@python3 scripts/check_pins.py --order views/$(BLOCK)-base-2.0.pins.tcl $<
	@python3 scripts/check_pins.py --order views/$(BLOCK)-base-2.0.pins.tcl views/$(VIEW_NAME).pins.tcl
else
pins: $(BUILD)/final.def
	@python3 scripts/check_pins.py $(BASE_BUILD)/final.def $<
	@python3 scripts/check_pins.py views/$(subst -$(VARIANT),-base,$(VIEW_NAME)).pins.tcl \
	    views/$(subst -$(VARIANT),-reduced,$(VIEW_NAME)).pins.tcl
endif

# drop-in for the chip
# Release 2.0 keeps the outline and every pin of the outline's release 1.3 exactly: its pin placement file equals the
# committed one of release 1.3 line for line, and its abstract has the same size. Release 4.0 does the same against
# release 3.0, and release 4.1 against release 4.0.
DROP_IN_PINS ?= $(VIEWS)/$(BLOCK).pins.tcl
DROP_IN_FROM := views/$(BLOCK)-$(VARIANT)-$(if $(filter 4.1,$(RELEASE)),4.0,$(if $(filter 4.0,$(RELEASE)),3.0,1.3))
drop_in: $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).pins.tcl
	@previous=$(DROP_IN_FROM); \
	test -f $$previous.pins.tcl -a -f $$previous.lef || { echo "drop_in: FAIL, no $$previous views"; exit 1; }; \
	cmp -s $(DROP_IN_PINS) $$previous.pins.tcl \
	    || { diff $(DROP_IN_PINS) $$previous.pins.tcl | head -n 4; echo "drop_in: FAIL, pins differ from $$previous.pins.tcl"; exit 1; }; \
	size=$$(grep -m 1 '^  SIZE' $(VIEWS)/$(BLOCK).lef); before=$$(grep -m 1 '^  SIZE' $$previous.lef); \
	[ -n "$$size" ] && [ "$$size" = "$$before" ] \
	    || { echo "drop_in: FAIL, outline '$$size' against '$$before'"; exit 1; }; \
	echo "drop_in: PASS, $$(grep -c '^place_pin' $(DROP_IN_PINS)) pins and the outline ($$(echo $$size | sed 's/SIZE //; s/ ;//') um) equal $$previous"

# The kit's antenna deck with diode credit only where the diode joins the net at the layer checked. It takes about
# 20 minutes on one core, so the sign-off target leaves it out. ANTENNA_SCALE=0.99 runs it with every ratio limit
# at 99%, in a folder of its own.
ANTENNA_SCALE ?=
ANTENNA_DIR := build/antenna$(if $(ANTENNA_SCALE),$(subst .,,$(ANTENNA_SCALE)))
antenna_strict: $(BUILD)/final.gds
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py deck $(if $(ANTENNA_SCALE),--scale $(ANTENNA_SCALE)) $(ANTENNA_DIR)
	klayout -b -r $(ANTENNA_DIR)/$(if $(ANTENNA_SCALE),antenna_probe,antenna_strict).drc -rd input=$(abspath $(BUILD)/final.gds) -rd topcell=$(BLOCK) \
	    -rd report=$(abspath $(ANTENNA_DIR)/$(notdir $(BUILD)).lyrdb) -rd threads=1 > $(ANTENNA_DIR)/$(notdir $(BUILD)).log 2>&1
	python3 scripts/antenna_strict.py check --def $(BUILD)/final.def $(ANTENNA_DIR)/$(notdir $(BUILD)).lyrdb

# GDS layers that differ from the release before, for the integration notes
mask_layers: $(BUILD)/final.gds $(START)/final.gds
	@mkdir -p $(BUILD)/reports
	python3 scripts/gds_layers.py $(START)/final.gds $(BUILD)/final.gds --top $(BLOCK) \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --report $(BUILD)/reports/mask_layers.rpt

power_sources:
	python3 scripts/power_sources.py signoff/$(BLOCK).$(VARIANT).power.toml --def $(BUILD)/final.def

# sign-off
# Both outlines of release 2.0 from a clean checkout: synthesis of release 1.3's patched RTL with inferred clock
# gates, the whole flow to the final layout, GDS and views, each with the sign-off command in full and the project's
# own checks. The base comes first, because the reduced outline's pins are compared with its final layout. The run
# goes on past a failed check, and the last line counts the outlines that failed. 'make signoff_1.3' to
# 'make signoff_1.0' judge the earlier releases in the same way: release 1.0 to its final layout, then the release
# 1.1 ECO, the spares and the release 1.3 metal change on it. The floorplan check judges the placed database, which
# an ECO does not rebuild, so releases 1.1 to 1.3 leave it out.
OWN_CHECKS := clock_report equivalence_final scan_shift startup_x latency survivors utilization idle_power \
    handoff_sdc compare_models
ifneq ($(filter 1.0 2.0 3.0 4.0,$(RELEASE)),)
OWN_CHECKS := check $(OWN_CHECKS)
endif
ifneq ($(filter 1.2 1.3 2.0 3.0 4.0 4.1,$(RELEASE)),)
OWN_CHECKS += spares spares_faults
endif
ifeq ($(RELEASE),1.3)
SPARES_USED := $(BUILD)/metal_edits.tcl
endif
ifneq ($(filter 1.3 2.0 3.0 4.0 4.1,$(RELEASE)),)
SURVIVOR_TIED_sequencer := 1
endif
ifeq ($(RELEASE),2.0)
OWN_CHECKS += drop_in clear_edges_fault
endif
ifeq ($(RELEASE),3.0)
OWN_CHECKS += clear_edges_fault
endif
ifneq ($(filter 4.0 4.1,$(RELEASE)),)
OWN_CHECKS += drop_in memory_faults memory_faults_fault memory_port_rule test_power
SCAN_SHIFT_FLAGS := +memory_enables
# The survivors of releases 4.0 and 4.1: the tap store's gate enable takes the tap clear too, and the memories' test port is
# held to one access a cycle like the functional port.
SURVIVOR_RUNS := $(subst tap_gate_stuck_open:,tap_gate_stuck_open_release4:,$(SURVIVOR_RUNS)) \
    tap_memory_test_read_during_write:memory_one_access
SURVIVOR_ASSERTIONS += tests/cases/mutants/memory_test_checks.sv
endif
# Release 4.1's flush computes the held slots apart, so its survivor of the flush is the same fault on that line.
# Its full_scale run also shows an LMS error that reads the remodulated Q of the even sample from 11 bits, which
# no earlier bench does, because their sample pools never reach bit 11 there.
ifeq ($(RELEASE),4.1)
SURVIVOR_RUNS := $(subst occupied_flush_slot0:,occupied_flush_slot0_release4_1:,$(SURVIVOR_RUNS)) \
    error_even_q_remod_11_bits:bench
endif
ifneq ($(filter reduced compact,$(VARIANT)),)
OWN_CHECKS += pins
endif

# Releases 3.0, 4.0 and 4.1 have the compact outline alone.
signoff: signoff_4.1

signoff_4.1 signoff_4.0 signoff_3.0:
	@$(MAKE) --no-print-directory signoff_outline VARIANT=compact RELEASE=$(patsubst signoff_%,%,$@) \
	    && echo "release $(patsubst signoff_%,%,$@), outlines failed: 0 of 1" \
	    || { echo "release $(patsubst signoff_%,%,$@), outlines failed: 1 of 1"; exit 1; }

signoff_2.0 signoff_1.3 signoff_1.2 signoff_1.1 signoff_1.0: release = $(patsubst signoff_%,%,$@)
signoff_2.0 signoff_1.3 signoff_1.2 signoff_1.1 signoff_1.0:
	@failed=0; \
	for variant in base reduced; do \
	    $(MAKE) --no-print-directory signoff_outline VARIANT=$$variant RELEASE=$(release) || failed=$$((failed + 1)); \
	done; \
	echo "release $(release), outlines failed: $$failed of 2"; test $$failed -eq 0

signoff_outline: gds picture views
	@$(MAKE) --no-print-directory -k signoff_run own_checks

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which a variant's first run needs.
signoff_run:
	signoff run $(CONFIG) -D variant=$(VARIANT) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT) \
	    > $(BUILD)/logs/signoff.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/logs/signoff.log; exit $$status

own_checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$step: FAILED"; fi; \
	done; \
	echo "$(VARIANT): $$passed passed, $$failed failed"; test $$failed -eq 0

# one outline
# The frozen items and the pin check compare with the base's final layout, which is therefore built first.
OUTLINE_RELEASE := $(if $(filter 3.0 4.0 4.1,$(RELEASE)),2.0,$(RELEASE))
reduced:
	@$(MAKE) --no-print-directory final VARIANT=base RELEASE=$(OUTLINE_RELEASE)
	@$(MAKE) --no-print-directory gds picture VARIANT=reduced RELEASE=$(OUTLINE_RELEASE)

signoff_base:
	@$(MAKE) --no-print-directory signoff_outline VARIANT=base RELEASE=$(OUTLINE_RELEASE)

signoff_reduced:
	@$(MAKE) --no-print-directory final VARIANT=base RELEASE=$(OUTLINE_RELEASE)
	@$(MAKE) --no-print-directory signoff_outline VARIANT=reduced RELEASE=$(OUTLINE_RELEASE)

# functional ECO
# The release 1.1 change is a set of patches in eco/schedule/, applied to a copy of the release 1.0 RTL, model and
# testbench in build/eco/schedule/. The copy's design.json names the copy's files, so the sign-off command and the
# checks read the patched sources while make still builds release 1.0 from rtl/.
# Release 1.3's patches apply on top of release 1.1's, release 4.0's on top of release 1.3's, and release 4.1's
# on top of release 4.0's.
ECO_PATCHES := $(addprefix eco/schedule/,rtl.patch model.patch testbench.patch)
ifneq ($(filter 1.3 2.0 3.0 4.0 4.1,$(RELEASE)),)
ECO_PATCHES += $(addprefix eco/clipped/,rtl.patch model.patch testbench.patch)
endif
ifneq ($(filter 4.0 4.1,$(RELEASE)),)
ECO_PATCHES += $(addprefix eco/mbist/,rtl.patch model.patch testbench.patch)
endif
ifeq ($(RELEASE),4.1)
ECO_PATCHES += $(addprefix eco/free_slot/,rtl.patch model.patch testbench.patch)
endif
ECO_SOURCES := $(RTL) $(wildcard model/*.py tb/*.sv) design.json scripts/eco_design.py

.PHONY: eco_copy eco_cases
eco_copy: $(ECO_SRC)/design.json

build/eco/$(ECO).sum: $(ECO_SOURCES) $(wildcard $(ECO_PATCHES)) FORCE
	@mkdir -p build/eco
	@{ sha256sum $(ECO_SOURCES) $(wildcard $(ECO_PATCHES)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: build/eco/$(ECO).sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    test -f $$patch || { echo "eco_copy: no $$patch"; exit 1; }; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco_copy: $$patch fails"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json

# synthesis of the patched RTL
$(ECO_SYNTH)/1_synth.sum: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(ECO_SYNTH)
	@{ sha256sum $(ECO_RTL) tools/synth.tcl $(FLOW); echo "LANES=$(LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/1_synth.sum
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH) $(call synthesize,$(ECO_SYNTH)/synth.log)
	cp $(ECO_SYNTH)/$(BLOCK).v $@

# vectors of the runs that only the patched bench has, written by the patched model
eco_cases: eco_copy
	python3 $(ECO_SRC)/model/gen_cases.py --run $(if $(filter 4.1,$(RELEASE)),free_slot_enable free_slot_reset_axi full_scale,$(if \
	    $(filter 4.0,$(RELEASE)),memory_faults,$(if $(filter 1.3,$(RELEASE)),clipped,schedule))) --out tests/cases

# continuous integration
# Release 4.1's bench with coverage and mutants and its memory test with injected faults. Release 4.1 is an ECO on
# release 4.0's layout, so release 4.0's compact flow runs through placement with the equivalence check, early
# sign-off, floorplan check and the same check seeded with a bad input. Then release 3.0's compact flow through
# placement with its floorplan check, and the directed test of release 1.3's clear edges, which releases 2.0 and 3.0
# carry.
CI_STEPS := 4.1:ci_bench 4.1:memory_faults 4.1:memory_faults_fault 4.0:place 4.0:ci_setup 4.0:equivalence \
    4.0:early 4.0:check 4.0:check_fault 3.0:place 3.0:ci_setup 3.0:check 2.0:clear_edges_fault

ci:
	@passed=0; failed=0; \
	for entry in $(CI_STEPS); do \
	    release=$${entry%%:*}; step=$${entry#*:}; \
	    variant=$$(case $$release in 3.0|4.0|4.1) echo compact;; *) echo base;; esac); \
	    if $(MAKE) --no-print-directory $$step VARIANT=$$variant RELEASE=$$release; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$step (release $$release): FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# coverage and mutants are part of it since the RTL freeze
ci_bench: $(if $(filter 1.0,$(RELEASE)),,eco_copy)
	@mkdir -p build
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_$(RELEASE) \
	    > build/signoff_ci_$(RELEASE).log 2>&1; status=$$?; tail -3 build/signoff_ci_$(RELEASE).log; exit $$status

# The cells that the ECO removes are listed as exceptions to the frozen placement in the outline's release 1.1
# configuration, or in release 4.1's, which are committed. Run after the ECO stage changes.
FROZEN_CONFIG := $(if $(filter 4.1,$(RELEASE)),$(CONFIG),signoff/$(BLOCK).$(VARIANT).$(ECO).toml)
eco_frozen: $(BUILD)/10_route.odb
	python3 scripts/eco_frozen.py $(BUILD)/reports/eco_schedule.rpt $(FROZEN_CONFIG)

# the patched bench of the latest release on its own sources
ci_eco_bench:
	@$(MAKE) --no-print-directory eco_copy VARIANT=base RELEASE=1.3
	signoff run signoff/$(BLOCK).metal.toml --only design,bench --out build/signoff_ci_eco > build/signoff_ci_eco.log 2>&1; \
	    status=$$?; tail -3 build/signoff_ci_eco.log; exit $$status

# Constraints and placement are read afresh. A constraint that matches nothing, an endpoint without a
# constraint, an illegal or overlapping macro and a supply pin on no net are all failures.
ci_setup: $(BUILD)/7_place.def
	@status=0; for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_DEF=$(BUILD)/7_place.def openroad -exit -no_init -no_splash scripts/check_setup.tcl \
	        > $(BUILD)/logs/check_setup.$$mode.log 2>&1 || status=1; \
	    grep -h '^FAIL\|WARNING STA\|ERROR' $(BUILD)/logs/check_setup.$$mode.log && status=1; \
	    tail -1 $(BUILD)/logs/check_setup.$$mode.log; \
	done; exit $$status

EARLY_OUT := build/signoff_early$(if $(filter compact,$(VARIANT)),_compact)$(if $(filter 4.0,$(RELEASE)),_release4)
early: $(BUILD)/7_place.def
	@mkdir -p build
	signoff run $(CONFIG) --early $(BUILD)/7_place.def --out $(EARLY_OUT) > $(EARLY_OUT).log 2>&1; \
	    status=$$?; tail -3 $(EARLY_OUT).log; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
