# Fanout cap for the placement's electrical repair

# On M2 and M3 a net of 89 loads spread over 24 um by 10 um reached 334 ps at its far loads at FF
# once routed and extracted, against Liberty's 320 ps, while the placement and global-routing
# estimates stayed under the repair's margin. The repair here splits every signal net of more than
# 40 loads, so each part spans about half as much wire with half the load. The cap lives only in
# this session: later stages read the SDC without it, and clock nets are left to the tree.
set_max_fanout 40 [current_design]
puts "resize_pre: signal nets capped at 40 loads for repair_design"
