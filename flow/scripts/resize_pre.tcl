# Fanout cap for the placement's electrical repair

# Routed on M2 and M3, the far loads of a signal net with many loads spread over a wide area can
# slew past the 320 ps slew limit at FF on sign-off's extraction, while the placement and
# global-routing estimates stay under the repair's margin. The repair here splits every signal net
# of more than 40 loads, so each part drives fewer loads over less wire. The cap holds only in this
# session: later stages read the SDC without it, and clock nets are left to the tree.
set_max_fanout 40 [current_design]
puts "resize_pre: signal nets capped at 40 loads for repair_design"
