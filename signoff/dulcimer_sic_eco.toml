# Sign-off of a metal-only ECO variant against its base:
#   signoff run signoff/dulcimer_sic_eco.toml -D variant=r16e1 -D base=r16 -D eco_nets=N \
#     -D gain_figure=FIGURE -D base_slack_ns=...
# Every limit and check of the block's own configuration stands. Its files follow $variant, so
# they name the ECO variant's synthesized netlist, final database and GDS.
#   eco_nets       the nets that the change list touches (6_eco.rpt): three for each buffer,
#                  the buffered net, the buffer's output net and the spare group's tie net
#   gain_figure    the slack that the change aims at: setup_slack_func_SS_ns (the default) for a
#                  setup fix, hold_slack_ns for delay on hold endpoints
#   base_slack_ns  that figure in the base's own sign-off run (report.json)
include = "signoff/dulcimer_sic.toml"
name = "dulcimer_sic_eco-$variant"

[vars]
base = "r16"
eco_nets = "unset"
gain_figure = "setup_slack_func_SS_ns"
base_slack_ns = "unset"

# The ECO routes on M2 to M5 (ECO_TOP_LAYER), so the cells, the pins, the outline and every mask
# from V5 up must be the base's. M1 is not frozen: it has no signal wire in this block, but each
# new V1 lands on a cell pin with an M1 pad, which the check counts as a change on M1.
[frozen]
start = "build/flow/results/asap7/dulcimer_sic/$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO: new connections on spare cells, routed on M2 to M5 only"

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

# Slack gain at the named endpoints
# Sign-off gives slack only as the worst of each mode and corner, not by endpoint. The change aims
# at the base's worst endpoints of its kind, and after the ECO the worst slack can be no better
# than theirs, so the gain in the worst slack is a lower bound on each named endpoint's gain, and
# at most the distance to the next endpoint that the change leaves alone. base_slack_ns is the
# base's own figure, given with -D; left "unset", the formula names no figure and the goal fails.
# Each named endpoint's own slack before and after, on the flow's extraction, is in the stage's
# report (6_eco.rpt).
[[goal]]
figure = "slack_gain_ns"
value = "$gain_figure - $base_slack_ns"
min = 0.001
