# Second timing repair on the routed block
# The first round judges the nets that it changes by estimate, and its extracted result still
# missed setup by 22.7 ps at SS and hold by 16.2 ps at FF, so a second round works from that extraction.

set eco_input route/5_3_eco
set eco_output route/5_4_eco
source flow/stages/eco.tcl
