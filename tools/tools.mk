# Tools of the flow and how each stage is invoked. The rest of the build names none of them.

THREADS ?= 4

# Synthesis: gatesyn with tools/synth.tcl, one script for both levels
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call run_synth,LEVEL,SDC,NETLIST,SOURCES)
run_synth = env THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) \
            > build/$(1)/synth.log 2>&1

# Layout stages: laypnr runs the OpenROAD scripts under flow/
PNR := laypnr
# $(call run_stage,LEVEL,STAGE,SDC)
run_stage = env LEVEL=$(1) SDC=$(3) THREADS=$(THREADS) $(PNR) -exit -no_splash -threads $(THREADS) \
            -log build/$(1)/$(2).log flow/$(2).tcl > /dev/null

# Pictures: laypnr draws none, so OpenROAD reads the stage's DEF off screen
VIEWER := openroad
# $(call run_picture,LEVEL,STAGE,IMAGE)
run_picture = env LEVEL=$(1) STAGE=$(2) IMAGE=$(3) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit \
              flow/picture.tcl > build/$(1)/picture.log 2>&1

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(VIEWER) -version; magick -version | head -1
# $(call shrink_picture,FULL,IMAGE)
shrink_picture = magick $(1) -resize 700x -colorspace Gray -colors 8 -strip $(2)
