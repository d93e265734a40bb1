# Tool command lines

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement and views
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
