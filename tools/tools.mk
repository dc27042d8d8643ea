THREADS ?= 8

# synthesis: $(call synthesize,log)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# layout: $(call layout,script,log)
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
