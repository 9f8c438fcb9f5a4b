# Sign-off of a metal-only ECO that aims at a sign-off slack:
#   signoff run signoff/dulcimer_sic_eco_slack.toml -D variant=r16e2 -D base=r16 -D eco_nets=3 \
#     -D gain_figure=hold_slack_ns -D base_slack_ns=0.004497
#   gain_figure    the slack that the change aims at: setup_slack_func_SS_ns (the default) for a
#                  setup fix, hold_slack_ns for delay on hold endpoints
#   base_slack_ns  that figure in the base's own sign-off run (report.json)
include = "signoff/dulcimer_sic_eco.toml"

[vars]
gain_figure = "setup_slack_func_SS_ns"
base_slack_ns = "unset"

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
