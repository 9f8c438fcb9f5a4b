# Power of a sign-off run by group, with the clock tree split by branch activity
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_NAME = re.compile(r"clkbuf_(?:leaf_|regs_)?(?:\d+_)+(?:_f_)?(.+)|(?:.*/)?delaybuf_\d+_(.+)|(sram_clock)_(?:buffer|delay)_\d+")
RUNNING = ["ungated register tree (clk_regs)", "trunk to the gates (clk)", "delay buffers on clk (delaybuf)",
           "below the run-gate copies (run_clk)", "other"]
GATED = ["below clock gates", "ring_clk tree (100 MHz)"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    lines = path.read_text().splitlines()
    activity = {}
    for number, line in enumerate(lines, 1):
        if line == TRAILER[0]:
            if [rest.strip() for rest in lines[number - 1:]] != TRAILER:
                fail(f"{path}:{number}: unexpected text after the activity table")
            return activity
        match = SET_LINE.fullmatch(line)
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse: {line[:120]}")
    fail(f"{path}: no trailer, the file may be cut short")


def place(name, cell, fast):
    if cell.startswith("fakeram_"):
        return "SRAMs"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        return None
    if "clkload" in name:
        return "dummy loads (clkload)"
    if TREE_NAME.fullmatch(name) and cell.startswith("BUF"):
        return "tree"
    if cell.startswith("ICG"):
        return "gate copies (ICG)"
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith(("TAPCELL", "DECAP", "FILLER", "TIE")):
        return "tap, decap, filler and tie cells"

    # A pin above half the clock rate is a clock, so a cell with one is a tree cell that we failed to name.
    if cell.startswith(("DHL", "DLL", "ASYNC")) or name in fast:
        return None
    return "combinational logic"


def tree_class(name, running):
    match = TREE_NAME.fullmatch(name)
    net = match.group(1) or match.group(2) or match.group(3)
    if not running:
        return GATED[1] if net.startswith("ring_clk") else GATED[0]
    if match.group(2) == "clk":
        return RUNNING[2]
    if net == "clk":
        return RUNNING[1]
    if net.endswith("_regs"):
        return RUNNING[0]
    if re.search(r"(^|/)run_clk(_copy\d+)?$", net):
        return RUNNING[3]
    return RUNNING[4]


def main():
    parser = argparse.ArgumentParser(description="Power by group from a sign-off run folder, in mW")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/dulcimer_sic-VARIANT)")
    parser.add_argument("--access-mw", type=float, default=4.0, help="access charge that sign-off adds to each SRAM")
    parser.add_argument("--rare-percent", type=float, default=1.0, help="a register rarely changes below this share of cycles")
    args = parser.parse_args()
    table_path = args.run / "power" / "instances.tsv"
    activity_path = args.run / "activity" / "activity.tcl"
    for path in (table_path, activity_path):
        if not path.is_file():
            fail(f"missing {path}")

    activity = read_activity(activity_path)
    if not activity.get("clk"):
        fail("no activity on the clk port")
    half = activity["clk"] / 2
    fast = {key.rpartition(".")[0] for key, value in activity.items() if value > half}

    def rate(instance, pins):
        rates = [activity.get(f"{instance.replace('/', '.')}.{pin}") for pin in pins]
        rates = [value for value in rates if value is not None]
        if not rates:
            fail(f"no activity on {instance}/{' or '.join(pins)}")
        return max(rates)

    groups = defaultdict(lambda: [0, 0.0])
    branches = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0, 0, 0.0])
    sram = defaultdict(float)
    leakage = 0.0
    with table_path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            fail(f"{table_path}: header is not {' '.join(HEADER)}")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                internal, switching, leak, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                fail(f"{table_path}:{reader.line_num}: cannot parse: {' '.join(row)[:120]}")
            name, cell = row[0], row[1]
            kind = place(name, cell, fast)
            if kind is None:
                fail(f"cannot place {name} ({cell}) in a group")
            groups[kind][0] += 1
            groups[kind][1] += total
            leakage += leak

            if kind == "SRAMs":
                sram["internal"] += internal
                sram["switching"] += switching
                sram["leakage"] += leak
            elif kind == "tree":
                running = rate(name, ["A"]) > half
                for key in (tree_class(name, running), "running" if running else "gated"):
                    branches[key][0] += 1
                    branches[key][1] += total
            elif kind == "registers":
                running = rate(name, ["CLK"]) > half
                rare = running and rate(name, ["Q", "QN"]) < args.rare_percent / 100 * half
                for key in (name.split("/")[0] if "/" in name else "top level", "all"):
                    units[key][0] += 1
                    units[key][1] += running
                    units[key][2] += rare
                    units[key][3] += total if rare else 0.0

    def show(label, entry, indent=0):
        print(f"{' ' * indent}{label:<{48 - indent}} {entry[0]:>8,} {entry[1]:9.2f}")

    def sum_of(kinds):
        return [sum(groups[kind][0] for kind in kinds), sum(groups[kind][1] for kind in kinds)]

    cells = [kind for kind in groups if kind != "SRAMs"]
    count = groups["SRAMs"][0]
    print(f"{'group':<48} {'count':>8} {'mW':>9}")
    show("total in instances.tsv", sum_of(groups))
    show(f"total with {args.access_mw:g} mW access charge per SRAM", [count, sum_of(groups)[1] + count * args.access_mw])
    show("standard cells", sum_of(cells))

    show("SRAMs, without the access charge", groups["SRAMs"])
    for part in ("internal", "switching", "leakage"):
        show(part, [count, sram[part]], 2)

    show("clock network", sum_of(["tree", "dummy loads (clkload)", "gate copies (ICG)"]))
    show("tree buffers", groups["tree"], 2)
    show("running (input above half the clock rate)", branches["running"], 4)
    for kind in RUNNING:
        show(kind, branches[kind], 6)
    show("gated (the rest)", branches["gated"], 4)
    for kind in GATED:
        show(kind, branches[kind], 6)
    show("dummy loads (clkload)", groups["dummy loads (clkload)"], 2)
    show("gate copies (ICG)", groups["gate copies (ICG)"], 2)

    show("registers", groups["registers"])
    rare_label = f"by unit, rare when under {args.rare_percent:g}% of cycles"
    print(f"  {rare_label:<46} {'all':>8} {'running':>9} {'rare':>8} {'rare mW':>9}")
    for unit in sorted(units, key=lambda key: -units[key][3]):
        print(f"    {unit:<44} {units[unit][0]:>8,} {units[unit][1]:>9,} {units[unit][2]:>8,} {units[unit][3]:9.2f}")
    show("combinational logic", groups["combinational logic"])
    show("tap, decap, filler and tie cells", groups["tap, decap, filler and tie cells"])

    show("leakage", [sum_of(groups)[0], leakage])
    show("of the SRAMs", [count, sram["leakage"]], 2)


main()
