# Sign-off of a metal-only ECO variant against its base:
#   signoff run signoff/dulcimer_sic_eco.toml -D variant=r21e1 -D base=r21 -D eco_nets=N
# An ECO that aims at a sign-off slack is signed off with dulcimer_sic_eco_slack.toml, which adds
# the slack gain to this. Every limit and check of the block's own configuration stands. Its files
# follow $variant, so they name the ECO variant's synthesized netlist, final database and GDS.
#   eco_nets       the nets that the change list touches (6_eco.rpt): three for each buffer
#                  (the buffered net, the buffer's output net and the spare group's tie net), and
#                  the old and the new net of each pin that a connect line moves
include = "signoff/dulcimer_sic.toml"
name = "dulcimer_sic_eco-$variant"

[vars]
base = "r16"
eco_nets = "unset"

# The ECO routes on M2 to M5 (ECO_TOP_LAYER), so the cells, the pins, the outline and every mask
# from V5 up must be the base's. M1 is not frozen: it has no signal wire in this block, but each
# new V1 lands on a cell pin with an M1 pad, which the check counts as a change on M1.
[frozen]
start = "build/flow/results/asap7/dulcimer_sic/$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO: new connections, on spare cells or between existing pins, routed on M2 to M5 only"

# Nothing placed, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Exactly the nets of the change list are routed again (6_eco.rpt lists them). Left "unset",
# eco_nets names no figure and the goal fails.
[[goal]]
figure = "nets_rerouted_less_listed"
value = "nets_rerouted - $eco_nets"
min = 0
max = 0
