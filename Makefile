BLOCK := echo_eq
LANES ?= 4
BUILD := build/$(BLOCK)
RTL ?= $(sort $(wildcard rtl/*.sv))

include tools/tools.mk

export BLOCK BUILD LANES THREADS
export TOP := $(BLOCK)
export RTL_FILES := $(RTL)
export SYNTH_DIR := $(BUILD)/synth

FLOW := flow/lib.tcl flow/$(BLOCK)/setup.tcl constraints/$(BLOCK).func.sdc

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place global_route picture check early clean
.DELETE_ON_ERROR:

all: global_route picture check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place.odb
global_route: $(BUILD)/8_global_route.odb
picture: $(BUILD)/7_place.png

# stage inputs
# Each stage depends on a list of sums of its inputs, which is rewritten only when a sum changes. A stage then
# runs again when the content of an input changes, and not for a new time stamp alone.
define inputs
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(SYNTH_DIR)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,1_synth,$(RTL) tools/synth.tcl $(FLOW),LANES=$(LANES)))
$(eval $(call inputs,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW)))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW)))
$(eval $(call inputs,4_pdn,$(BUILD)/3_scan_swap.odb flow/pdn.tcl flow/$(BLOCK)/pdn.tcl $(FLOW)))
$(eval $(call inputs,5_global_place,$(BUILD)/4_pdn.odb flow/global_place.tcl $(FLOW)))
$(eval $(call inputs,6_scan_stitch,$(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(FLOW)))
$(eval $(call inputs,7_place,$(BUILD)/6_scan_stitch.odb flow/place.tcl $(FLOW)))
$(eval $(call inputs,8_global_route,$(BUILD)/7_place.odb flow/global_route.tcl $(FLOW)))

# stages
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call synthesize,$(BUILD)/logs/1_synth.log)
	cp $(SYNTH_DIR)/$(BLOCK).v $@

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

$(BUILD)/8_global_route.odb: $(BUILD)/8_global_route.sum
	$(call layout,flow/global_route.tcl,$(BUILD)/logs/8_global_route.log)

# views
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(BUILD)/logs/$*.picture.log 2>&1

check: $(BUILD)/7_place.def
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/7_place.def
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/7_place.def

clean:
	rm -rf $(BUILD)

FORCE:
