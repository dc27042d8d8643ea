THREADS ?= 8

# synthesis: $(call synthesize,log)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# layout: $(call layout,script,log)
# The stage scripts source tools/hooks/STAGE.tcl where it exists, for what only this layout tool offers.
layout = LAYOUT_HOOKS=tools/hooks laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
