#!/usr/bin/env python3
"""Hold gap between the flow's estimates and sign-off's extraction, by capturing register."""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

STAGES = {"cts": "tree (4_cts, placement estimate)", "grt": "global routing (5_1_grt, global-routing estimate)"}
CORNERS = {"WC": "SS", "BC": "FF"}
MODES = ("func", "shift")
CLASSES = (
    ("ingest", "ingest port registers"),
    ("ready", "res_tready registers"),
    ("scan", "scan-in registers"),
    ("sram", "SRAMs"),
    ("register", "other registers"),
)
GOAL_PS = 6.0

# Names in hold_margins.tcl, whose single set of margins is the route stage's
FLOW_CLASSES = {"ingest": "ingest", "ready": "result", "scan": "scan_in", "sram": "sram", "register": "other"}
MARGIN_STAGE = "grt"
SCAN_CHAINS = 8

SWEEP_PS = (20.0, 30.0, 45.0, 60.0, None)

# Endpoints that may stand in one dump and not in the other, by pattern, with the reason.
# Hold buffers are not endpoints, so the stages and sign-off should time the same pins.
TOLERATED = {}


class GapError(Exception):
    pass


def read_dump(path):
    if not path.is_file():
        raise GapError(f"missing dump {path}")
    rows = {}
    with path.open() as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header[:4] != ["endpoint", "instance", "slack_ps", "class"]:
                    raise GapError(f"{path}: header not understood: {line.strip()}")
                continue
            if len(fields) != len(header):
                raise GapError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                raise GapError(f"{path} line {number}: slack '{row['slack_ps']}' is not a number")
            if row["endpoint"] in rows:
                raise GapError(f"{path} line {number}: endpoint {row['endpoint']} twice")
            rows[row["endpoint"]] = row
    if not rows:
        raise GapError(f"{path} holds no endpoint")
    return rows


def tolerated(name):
    return any(re.fullmatch(pattern, name) for pattern in TOLERATED)


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def scan_in_registers(rows, label):
    """Registers whose SI is driven from a scan_in port, one per chain."""
    found = {row["instance"] for row in rows.values()
             if row["endpoint"].endswith("/SI") and row.get("hop_from") == "port"}
    if len(found) != SCAN_CHAINS:
        raise GapError(f"{label}: {len(found)} registers with their SI driven from a port, not {SCAN_CHAINS}")
    return found


def join(stage_rows, signoff_rows, label):
    only_stage = sorted(set(stage_rows) - set(signoff_rows))
    only_signoff = sorted(set(signoff_rows) - set(stage_rows))
    strays = [name for name in only_stage + only_signoff if not tolerated(name)]
    if strays:
        raise GapError(f"{label}: {len(only_stage)} endpoints only in the stage's dump, {len(only_signoff)} only in "
                       f"sign-off's (first: {', '.join(strays[:5])})")
    # Scan-in registers leave the class that hold_gap.tcl gave them (ingest, as scan_in fans out to them).
    scan_in = scan_in_registers(signoff_rows, label)
    joined = []
    for name, reference in signoff_rows.items():
        if name not in stage_rows:
            continue
        stage = stage_rows[name]
        joined.append({
            "endpoint": name,
            "instance": reference["instance"],
            "class": "scan" if reference["instance"] in scan_in else reference["class"],
            "stage": stage["slack_ps"],
            "signoff": reference["slack_ps"],
            "difference": stage["slack_ps"] - reference["slack_ps"],
            "hop_from": reference.get("hop_from", ""),
            "hop_um": reference.get("hop_um", ""),
            "hop_wire_um": reference.get("hop_wire_um", ""),
        })
    return joined, len(only_stage) + len(only_signoff)


def by_register(joined):
    """Each capturing instance takes the larger difference of its pins; output ports stay apart."""
    worst = {}
    for row in joined:
        key = row["endpoint"] if row["class"] == "output" else row["instance"]
        if key not in worst or row["difference"] > worst[key]["difference"]:
            worst[key] = row
    return list(worst.values())


def long_hop(row, limit):
    return row["endpoint"].endswith("/SI") and row["hop_um"] != "" and float(row["hop_um"]) > limit


# Pins are filtered before the worst is taken, which is the same as each register taking the
# worse of its D and SI among the pins that stay.
def window_worst(members, window, hop_limit):
    kept = [row for row in members if (window is None or row["signoff"] < window) and not long_hop(row, hop_limit)]
    if not kept:
        return None, 0
    return max(kept, key=lambda row: row["difference"]), len({row["endpoint"] for row in kept})


def flow_margins(path):
    """The hold_margins dict's entries "margins" and "routed" in hold_margins.tcl, by class."""
    if not path.is_file():
        raise GapError(f"missing {path}")
    text = path.read_text()
    start = re.search(r"^\s*set\s+hold_margins\s+\[dict\s+create\b", text, re.M)
    if not start:
        raise GapError(f"{path}: no 'set hold_margins [dict create' line")
    found = {}
    for entry in ("margins", "routed"):
        matches = re.findall(rf"^\s*{entry}\s+\{{([^}}]*)\}}", text[start.end():], re.M)
        if len(matches) != 1:
            raise GapError(f"{path}: {len(matches)} entries {entry} in hold_margins, not 1")
        words = matches[0].split()
        if len(words) % 2:
            raise GapError(f"{path}: {entry} not in pairs: {matches[0]}")
        values = dict(zip(words[::2], words[1::2]))
        if set(values) != set(FLOW_CLASSES.values()):
            raise GapError(f"{path}: {entry} holds classes {' '.join(sorted(values))}, not "
                           f"{' '.join(sorted(FLOW_CLASSES.values()))}")
        for name, tcl_name in FLOW_CLASSES.items():
            try:
                found[entry, name] = float(values[tcl_name])
            except ValueError:
                raise GapError(f"{path}: {entry} {tcl_name} '{values[tcl_name]}' is not a number")
    return found


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def summary_row(label, groups):
    values = [row["difference"] for row in groups]
    worst = max(groups, key=lambda row: row["difference"])
    return [label, len(values), f"{statistics.median(values):+.2f}", f"{percentile(values, 0.99):+.2f}",
            f"{worst['difference']:+.2f}", literal(worst["endpoint"])]


def flow_log_figures(logs):
    cts_log = logs / "4_1_cts.log"
    grt_log = logs / "5_1_grt.log"
    for path in (cts_log, grt_log):
        if not path.is_file():
            raise GapError(f"missing flow log {path}")
    found = re.findall(r"^worst slack min (\S+)$", cts_log.read_text(), re.M)
    if not found:
        raise GapError(f"{cts_log}: no 'worst slack min' line")
    cts = float(found[-1])

    # The global-routing stage prints no worst-slack line, so its figure is the last row of its
    # hold repair, which reports the worst hold slack that the repair left.
    text = grt_log.read_text()
    start = text.rfind("Iteration | Resized | Buffers | Cloned Gates")
    if start < 0:
        raise GapError(f"{grt_log}: no hold repair table")
    final = re.search(r"^\s+final \|[^|]*\|[^|]*\|[^|]*\|[^|]*\|\s*(\S+)\s*\|[^|]*\|\s*(\S+)", text[start:], re.M)
    if not final:
        raise GapError(f"{grt_log}: hold repair table has no final row")
    return {"cts": (cts, "worst slack min"), "grt": (float(final.group(1)), f"hold repair, final row at {final.group(2)}")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", type=Path, required=True, help="folder of hold_gap.tcl dumps")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the run")
    parser.add_argument("--logs", type=Path, required=True, help="the run's flow logs")
    parser.add_argument("--out", type=Path, help="reStructuredText tables (default: standard output)")
    parser.add_argument("--window", type=float, default=30.0,
                        help="take a class's margin over endpoints below this sign-off slack, ps (default 30)")
    parser.add_argument("--hop-limit", type=float, default=40.0,
                        help="leave out scan-ins behind a chain hop longer than this, um (default 40)")
    parser.add_argument("--check-margins", type=Path,
                        help="hold_margins.tcl, whose margins are compared with the route stage's, to 0.1 ps")
    args = parser.parse_args()

    out = []
    report = json.loads(args.report.read_text()) if args.report.is_file() else None
    if report is None:
        raise GapError(f"missing sign-off report {args.report}")
    figures = report.get("figures", {})

    # Sign-off's extraction against sign-off's own figures
    signoff = {}
    check_rows = []
    for corner, process in CORNERS.items():
        for mode in MODES:
            rows = read_dump(args.dumps / f"final_{corner}_{mode}.tsv")
            signoff[corner, mode] = rows
            key = f"hold_slack_{mode}_{process}_ns"
            if key not in figures:
                raise GapError(f"sign-off report has no figure {key}")
            figure = figures[key]
            figure = figure.get("value") if isinstance(figure, dict) else figure
            expected = float(figure) * 1000.0
            worst = min(rows.values(), key=lambda row: row["slack_ps"])
            if abs(worst["slack_ps"] - expected) > 0.01:
                raise GapError(f"{process} {mode}: worst hold {worst['slack_ps']:+.3f} ps on sign-off's extraction, "
                               f"sign-off reports {expected:+.3f} ps")
            check_rows.append([process, mode, f"{expected:+.3f}", f"{worst['slack_ps']:+.3f}", literal(worst["endpoint"])])
    out.append("Worst hold on sign-off's extraction against sign-off's report")
    out.append("")
    out.append(table(["corner", "mode", "sign-off (ps)", "hold_gap.tcl (ps)", "endpoint"], check_rows))
    out.append("")

    # Flow's own mode against the flow's logs
    logged = flow_log_figures(args.logs)
    flow_rows = []
    for stage in STAGES:
        worst = None
        for corner in CORNERS:
            rows = read_dump(args.dumps / f"{stage}_{corner}_flow.tsv")
            candidate = min(rows.values(), key=lambda row: row["slack_ps"])
            if worst is None or candidate["slack_ps"] < worst[0]["slack_ps"]:
                worst = (candidate, CORNERS[corner])
        figure, source = logged[stage]
        flow_rows.append([stage, f"{figure:+.3f}", source, f"{worst[0]['slack_ps']:+.3f}", worst[1],
                          literal(worst[0]["endpoint"]), f"{worst[0]['slack_ps'] - figure:+.3f}"])
    out.append("Worst hold in the flow's own mode against the flow's log")
    out.append("")
    out.append(table(["stage", "log (ps)", "log line", "hold_gap.tcl (ps)", "corner", "endpoint", "difference (ps)"],
                     flow_rows))
    out.append("")

    # Differences by stage, corner and mode
    margins = {}
    literal_margins = {}
    sweep = {}
    mismatches = []
    for stage, stage_label in STAGES.items():
        everything = []
        for corner, process in CORNERS.items():
            for mode in MODES:
                label = f"{stage} {process} {mode}"
                joined, missing = join(read_dump(args.dumps / f"{stage}_{corner}_{mode}.tsv"), signoff[corner, mode],
                                       label)
                mismatches.append([stage, process, mode, len(joined), missing])
                for row in joined:
                    row["corner"] = process
                    row["mode"] = mode
                everything.extend(joined)
                groups = by_register(joined)
                rows = []
                for name, class_label in CLASSES:
                    members = [row for row in groups if row["class"] == name]
                    if not members:
                        raise GapError(f"{label}: no endpoint of class {name}")
                    rows.append(summary_row(class_label, members))
                pins = [row for row in joined if row["class"] == "sram"]
                rows.append(summary_row("SRAM input pins", pins))
                outputs = [row for row in groups if row["class"] == "output"]
                if not outputs:
                    raise GapError(f"{label}: no output port")
                rows.append(summary_row("output ports", outputs))
                out.append(f"{stage_label}, {process}, {mode}: stage slack minus sign-off slack (ps)")
                out.append("")
                out.append(table(["class", "count", "median", "99th pct", "worst", "worst endpoint"], rows))
                out.append("")

        margin_rows = []
        window_rows = []
        for name, class_label in CLASSES:
            members = [row for row in everything if row["class"] == name]
            worst = max(members, key=lambda row: row["difference"])
            at = {process: max(row["difference"] for row in members if row["corner"] == process)
                  for process in CORNERS.values()}
            literal_margins[stage, name] = worst["difference"] + GOAL_PS
            margin_rows.append([class_label, f"{at['FF']:+.2f}", f"{at['SS']:+.2f}", f"{worst['difference']:+.2f}",
                                f"{worst['difference'] + GOAL_PS:.2f}",
                                f"{literal(worst['endpoint'])} ({worst['corner']}, {worst['mode']})"])

            chosen, count = window_worst(members, args.window, args.hop_limit)
            if chosen is None:
                raise GapError(f"{stage}: no {name} endpoint below {args.window:g} ps at sign-off")
            margins[stage, name] = chosen["difference"] + GOAL_PS
            long_hops = {row["endpoint"] for row in members if long_hop(row, args.hop_limit)}
            window_rows.append([class_label, f"{margins[stage, name]:.2f}", f"{chosen['difference']:+.2f}",
                                f"{literal(chosen['endpoint'])} ({chosen['corner']}, {chosen['mode']})",
                                f"{chosen['signoff']:+.2f}", count, len(long_hops)])
            for window in SWEEP_PS:
                swept, _ = window_worst(members, window, args.hop_limit)
                sweep[stage, name, window] = swept["difference"] + GOAL_PS if swept else None

        out.append(f"{stage_label}: margin per class by the plan's rule, worst difference over every endpoint, both "
                   f"corners and modes, plus the {GOAL_PS:.0f} ps goal (ps)")
        out.append("")
        out.append(table(["class", "worst at FF", "worst at SS", "worst", "margin", "worst endpoint"], margin_rows))
        out.append("")
        out.append(f"{stage_label}: margin per class as the flow takes it, worst difference over endpoints below "
                   f"{args.window:g} ps at sign-off at their corner, scan-ins behind hops over {args.hop_limit:g} um "
                   f"left out, plus the {GOAL_PS:.0f} ps goal (ps)")
        out.append("")
        out.append(table(["class", "margin", "difference", "endpoint", "sign-off", "endpoints in window",
                          "scan-ins over the hop limit"], window_rows))
        out.append("")

        per_endpoint = {}
        for row in everything:
            if row["class"] == "output":
                continue
            if row["endpoint"] not in per_endpoint or row["difference"] > per_endpoint[row["endpoint"]]["difference"]:
                per_endpoint[row["endpoint"]] = row
        top = sorted(per_endpoint.values(), key=lambda row: row["difference"], reverse=True)[:5]
        top_rows = []
        for row in top:
            hop = ""
            if row["endpoint"].endswith("/SI") and row["hop_from"]:
                hop = f"{row['hop_wire_um'] or row['hop_um']} um from {literal(row['hop_from'])}"
            top_rows.append([literal(row["endpoint"]), row["corner"], row["mode"], f"{row['difference']:+.2f}",
                             f"{row['stage']:+.2f}", f"{row['signoff']:+.2f}", hop])
        out.append(f"{stage_label}: five worst differences (ps)")
        out.append("")
        out.append(table(["endpoint", "corner", "mode", "difference", "stage", "sign-off", "scan hop (routed)"],
                         top_rows))
        out.append("")

    sweep_rows = []
    for stage in STAGES:
        for name, class_label in CLASSES:
            cells = [f"{sweep[stage, name, window]:.2f}" if sweep[stage, name, window] is not None else "none"
                     for window in SWEEP_PS]
            sweep_rows.append([stage, class_label, *cells, f"{literal_margins[stage, name]:.2f}"])
    out.append(f"Margin against the window, scan-ins behind hops over {args.hop_limit:g} um left out except in the "
               f"plan's rule (ps)")
    out.append("")
    out.append(table(["stage", "class", *[f"below {window:g}" if window else "no window" for window in SWEEP_PS],
                      "plan's rule"], sweep_rows))
    out.append("")

    # The flow repairs to the route stage's margins at the tree and at global routing, and to none
    # on the routed block.
    failed = []
    if args.check_margins:
        taken = flow_margins(args.check_margins)
        check_rows = []
        for name, class_label in CLASSES:
            computed = margins[MARGIN_STAGE, name]
            agrees = abs(taken["margins", name] - computed) <= 0.05 + 1e-9
            if not agrees:
                failed.append(f"margins {FLOW_CLASSES[name]} {taken['margins', name]:g} ps against {computed:.2f} ps")
            if taken["routed", name] != 0:
                failed.append(f"routed {FLOW_CLASSES[name]} {taken['routed', name]:g} ps, not 0")
            check_rows.append([class_label, f"{taken['margins', name]:g}", f"{computed:.2f}",
                               "yes" if agrees else "NO", f"{taken['routed', name]:g}"])
        out.append(f"Margins in {args.check_margins.name} against the {MARGIN_STAGE} margins above")
        out.append("")
        out.append(table(["class", "margins (ps)", f"hold_gap.py, {MARGIN_STAGE} (ps)", "equal to 0.1 ps",
                          "routed (ps)"], check_rows))
        out.append("")

    out.append("Endpoints joined, and endpoints in one dump only")
    out.append("")
    out.append(table(["stage", "corner", "mode", "joined", "in one dump only"], mismatches))
    out.append("")

    text = "\n".join(out)
    if args.out:
        args.out.write_text(text)
    else:
        print(text)
    for (stage, name), margin in margins.items():
        print(f"margin {stage} {name} {margin:.2f} ps (plan's rule {literal_margins[stage, name]:.2f} ps)",
              file=sys.stderr)
    if failed:
        raise GapError(f"{args.check_margins} differs from the measured margins: {'; '.join(failed)}")


if __name__ == "__main__":
    try:
        main()
    except GapError as error:
        print(f"hold_gap.py: {error}", file=sys.stderr)
        sys.exit(1)
