# Second timing repair on the routed block
# The first round judges the nets that it changes without parasitics that fit them. In test V2,
# three scan inputs of payload registers, whose other loads the slew repair had put behind new
# buffers, read as met there and missed hold by up to 12.4 ps at FF once extracted. The likely
# cause is that their drivers' nets kept the extracted parasitics of the wires to the loads that had
# moved. A second round works from the first round's extraction, where those nets are right.

set eco_input route/5_3_eco
set eco_output route/5_4_eco
source flow/stages/eco.tcl
