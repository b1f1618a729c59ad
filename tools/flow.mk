# tools of the flow; the Makefile includes this file and names no tool itself

SYNTH_THREADS ?= 8
THREADS ?= 8

# synthesis: tools/synth.tcl reads its inputs from the SYNTH_* variables that the Makefile passes
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=medium gatesyn tools/synth.tcl

# layout: one session a stage, a script of OpenROAD commands, on the threads that the Makefile gives the level
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
# the layout tool's own commands, which the flow's scripts call through procedures
export LAYOUT_HOOKS = tools/layout.tcl

# parasitics as sign-off extracts them, by OpenROAD's extractor on the stage's DEF
EXTRACT = openroad -threads 4 -no_splash -exit

# pictures: laypnr draws none, and OpenROAD can't read its database, so OpenROAD draws the stage's DEF
VIEW = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
