#!/usr/bin/env python3
"""Writes the build figures of the integration notes from one run's hand-off views, final DEF and sign-off output.

usage: integration_figures.py RUN [BUILD] [--signoff NAME] [--notes FILE | --print]

BUILD is the build folder of that run, with views/RUN/, signoff/dulcimer_sic-RUN/ and the flow's results beneath it
(build/ by default). --signoff names another sign-off output folder under BUILD/signoff, such as the ECO configuration's
dulcimer_sic_eco-RUN. The spare cells are read from views/RUN/dulcimer_sic.def, or from the flow's 6_final.def where the
views hold no DEF. Every table between ".. generated: NAME" and ".. end generated: NAME" in the notes
(doc/integration.rst by default) is rewritten, and the list of spare cells is written to views/RUN/dulcimer_sic_spares.txt.
Nothing is written unless every table could be made. --print writes the tables and the list to stdout instead.
"""
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_figures  # noqa: E402
import view_figures  # noqa: E402

GENERATOR = "flow/scripts/integration_figures.py"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
EDGE_ORDER = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
PORT_GROUPS = [
    ("``grid_tdata``, ``grid_tvalid``, ``grid_tlast``", "input", r"grid_tdata\[\d+\]|grid_tvalid|grid_tlast", 320),
    ("``grid_tready``", "output", r"grid_tready", 320),
    ("``res_tready``", "input", r"res_tready", 520),
    ("``res_tdata``, ``res_tvalid``, ``res_tlast``", "output", r"res_tdata\[\d+\]|res_tvalid|res_tlast", 520),
]
SRAM_PIN = r"u_ram/u_sram_[ab]\d/u_mem/\w+(\[\d+\])?"
SPARE_MIX = (
    ("inv", "inverter", "INVx1_ASAP7_75t_SL", 2),
    ("nand2", "2-input NAND", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "2-input NOR", "NOR2x1_ASAP7_75t_L", 2),
    ("aoi22", "AND-OR-invert, 2 and 2", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OR-AND-invert, 2 and 2", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "2-input XOR", "XOR2x1_ASAP7_75t_L", 1),
    ("buf", "buffer", "BUFx4_ASAP7_75t_SL", 1),
    ("dff", "D flop, asynchronous set and reset", "DFFASRHQNx1_ASAP7_75t_L", 1),
    ("tie", "tie-high of the group's inputs", "TIEHIx1_ASAP7_75t_L", 1),
)
SPARE_NAME = r"(spare_c(\d+)_r(\d+))_([a-z0-9]+)_(\d+)"
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LISTED = 5


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


class Run:
    def __init__(self, run, build, signoff=None):
        self.run = run
        self.views = os.path.join(build, "views", run)
        self.signoff = os.path.join(build, "signoff", signoff or f"dulcimer_sic-{run}")
        self.results = os.path.join(build, "flow", "results", "asap7", "dulcimer_sic", run)
        self.report = json.loads(read(os.path.join(self.signoff, "report.json")))
        self.figures = self.report.get("figures", {})

    def view(self, suffix):
        return os.path.join(self.views, f"dulcimer_sic{suffix}")

    def figure(self, key):
        if key not in self.figures or self.figures[key] is None:
            fail(f"sign-off report has no figure {key}")
        return self.figures[key]

    def item(self, check, name):
        for entry in self.report.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry.get("text", "")
        fail(f"sign-off report has no item {check}/{name}")

    def notes(self, check):
        return self.report.get("checks", {}).get(check, {}).get("notes", [])


# Views and sign-off judged the same layout

def same_layout(run):
    digest = hashlib.sha256()
    with open(run.view(".gds"), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    judged = [value for key, value in run.report.get("inputs", {}).items() if key.endswith("/6_final.gds")]
    if judged != [digest.hexdigest()]:
        fail(f"the GDS in {run.views} is not the one that sign-off judged in {run.signoff}")


# Outline and pins

def compress(names):
    parts, index = [], 0
    while index < len(names):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", names[index])
        end = index
        if match:
            while end + 1 < len(names):
                following = re.fullmatch(r"(\w+)\[(\d+)\]", names[end + 1])
                if not following or following.group(1) != match.group(1) or \
                        abs(int(following.group(2)) - int(re.fullmatch(r"\w+\[(\d+)\]", names[end]).group(1))) != 1:
                    break
                end += 1
        if end > index:
            last = re.fullmatch(r"\w+(\[\d+\])", names[end]).group(1)
            parts.append(f"``{names[index]}`` to ``{last}``")
        else:
            parts.append(f"``{names[index]}``")
        index = end + 1
    return ", ".join(parts)


def outline_block(run, lef):
    die = (run.figure("die_width_um"), run.figure("die_height_um"))
    core = (run.figure("core_width_um"), run.figure("core_height_um"))
    if abs(die[0] - lef["width"]) > 0.001 or abs(die[1] - lef["height"]) > 0.001:
        fail(f"LEF size {lef['width']} x {lef['height']} differs from sign-off's die {die[0]} x {die[1]}")
    insets = {round((die[0] - core[0]) / 2, 3), round((die[1] - core[1]) / 2, 3)}
    shapes = sorted({(round(pin["width"], 3), round(pin["depth"], 3)) for pin in lef["pins"]})
    clocks = {pin["name"]: pin for pin in lef["pins"] if pin["name"] in ("clk", "ring_clk")}
    if sorted(clocks) != ["clk", "ring_clk"]:
        fail("LEF lacks clk or ring_clk")
    axis = lambda pin: "x" if pin["edge"] in ("north", "south") else "y"
    rows = [
        ("die (LEF)", f"{die[0]:.3f} um by {die[1]:.3f} um, {die[0] * die[1]:,.1f} um2"),
        ("core (sign-off)", f"{core[0]:.3f} um by {core[1]:.3f} um, inset "
         + " and ".join(f"{inset:.3f}" for inset in sorted(insets)) + " um from the die edge"),
        ("pin shapes (LEF)", "; ".join(f"{along:.3f} um along the edge, {depth:.3f} um deep" for along, depth in shapes)),
    ] + [(f"``{name}`` (LEF)", f"{axis(pin)} = {pin['position']:.3f} um on the {pin['edge']} edge")
         for name, pin in sorted(clocks.items())]
    return table((f"figure (run {run.run})", "value"), rows)


def pins_block(run, lef):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - edge", "     - layer", "     - ports, in order", f"     - position (um, run {run.run})", "     - mean pitch"]
    rows = lef_figures.edge_rows(lef)
    for edge in sorted(rows, key=lambda edge: list(EDGE_ORDER).index(edge)):
        pins = rows[edge]
        positions = [pin["position"] for pin in pins]
        axis = "x" if edge in ("north", "south") else "y"
        lines += [f"   * - {edge}",
                  f"     - {', '.join(sorted({pin['layer'] for pin in pins}))}",
                  f"     - {compress([pin['name'] for pin in pins])}, {EDGE_ORDER[edge]}",
                  f"     - {axis} = {positions[0]:.3f} to {positions[-1]:.3f}",
                  f"     - {lef_figures.pitch(positions):.3f} um"]
    return "\n".join(lines)


# Supply

def supply_block(run, lef):
    sources = {}
    for note in run.notes("ir"):
        for net, count in re.findall(r"(\w+) at the (\d+) points", note):
            sources[net] = int(count)
    supply = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V", read(os.path.join(run.signoff, "ir", "VDD.log")))
    if not supply:
        fail("no supply voltage in sign-off's IR log")
    rows = []
    for net, (layer, rects) in sorted(lef["straps"].items(), key=lambda item: item[0] != "VDD"):
        drop = re.match(r"([\d.]+) %.*?([\d.]+) mV at (\S+)", run.item("ir", f"drop/{net}"))
        if not drop or net not in sources:
            fail(f"sign-off's IR item for {net} cannot be read")
        lefts = sorted(rect[0] for rect in rects)
        spans = {(rect[1], rect[3]) for rect in rects}
        widths = {round(rect[2] - rect[0], 3) for rect in rects}
        if len(spans) != 1 or len(widths) != 1:
            fail(f"the {net} straps differ in span or width")
        (bottom, top), = spans
        rows.append((f"``{net}``", layer, len(rects), f"{widths.pop():.3f}", f"{bottom:.3f} to {top:.3f}",
                     f"{lefts[0]:.3f} to {lefts[-1]:.3f}", f"{lef_figures.pitch(lefts):.3f}",
                     f"{float(drop.group(1)):.2f}% ({sources[net]} points)", f"``{drop.group(3)}``"))
    header = (f"net (run {run.run})", "layer (LEF)", "straps", "width (um)", "y (um)", "west edges x (um)", "pitch (um)",
              f"static drop at {float(supply.group(1)):.2f} V (sign-off)", "worst point")
    return table(header, rows)


# Power

def power_block(run):
    total = re.search(r"mode (\w+), corner (\w+)", run.item("power", "total"))
    if not total:
        fail("sign-off's power item names no mode and corner")
    instances = read(os.path.join(run.signoff, "power", "instances.tsv")).splitlines()
    columns = instances[0].split("\t")
    srams = [dict(zip(columns, line.split("\t"))) for line in instances[1:] if "\tfakeram_" in line]
    if not srams:
        fail("no SRAM in sign-off's power by instance")
    each = run.figure("macro_power_mw") / len(srams)
    liberty = sum(float(sram["total_w"]) for sram in srams) * 1e3 / len(srams)
    leakage = sum(float(sram["leakage_w"]) for sram in srams) * 1e3
    rows = [
        ("total", f"{run.figure('power_mw'):.1f}", "estimate, since it holds the SRAMs"),
        (f"SRAMs, {len(srams)}", f"{run.figure('macro_power_mw'):.1f}",
         f"estimate, {each:.2f} mW each: {liberty:.2f} mW from the fakeram's Liberty and {each - liberty:.2f} mW added by sign-off"),
        ("clock network", f"{run.figure('clock_power_mw'):.1f}", "tree buffers, dummy loads and clock gates"),
        ("registers", f"{run.figure('sequential_power_mw'):.1f}", ""),
        ("combinational logic", f"{run.figure('combinational_power_mw'):.1f}", ""),
        ("standard cells", f"{run.figure('standard_cell_power_mw'):.1f}", "the three rows above"),
        ("leakage", f"{run.figure('leakage_power_mw'):.1f}", f"{leakage:.1f} mW of it in the SRAMs (estimate)"),
    ]
    header = (f"group ({total.group(2)}, {total.group(1)}, workload), mW", f"run {run.run}", "note")
    return table(header, rows)


# Clocks

def clocks_block(run, libs):
    trees = {corner: view_figures.clock_tree_paths(text) for corner, text in libs.items()}
    same_modes = all(run.figure(f"clock_arrival_{clock}_func_{corner}_ns") == run.figure(f"clock_arrival_{clock}_shift_{corner}_ns")
                     for clock in view_figures.CLOCKS for corner in CORNERS)
    modes = ("func",) if same_modes else MODES
    constraints = read(os.path.join(run.signoff, "timing", "func", "SS", "effective.sdc"))
    drivers = {}
    for clock in view_figures.CLOCKS:
        driver = re.search(r"set_driving_cell -lib_cell (\w+?)(?:_ASAP7\w*)? .*\[get_ports \{%s\}\]" % clock, constraints)
        if not driver:
            fail(f"sign-off's constraints set no driving cell on {clock}")
        drivers[clock] = driver.group(1)
    rows = []
    for clock in view_figures.CLOCKS:
        rows.append((f"``{clock}``, earliest clock-pin arrival inside (views)", *(f"{trees[c][clock]['min']:.1f}" for c in CORNERS)))
        rows.append((f"``{clock}``, latest clock-pin arrival inside (views)", *(f"{trees[c][clock]['max']:.1f}" for c in CORNERS)))
        for mode in modes:
            label = "" if same_modes else f" in ``{mode}``"
            rows.append((f"``{clock}``, mean register arrival, {drivers[clock]} on the pin (sign-off){label}",
                         *(ps(run.figure(f"clock_arrival_{clock}_{mode}_{c}_ns")) for c in CORNERS)))
        port_skew, limits = [], set()
        for corner in CORNERS:
            text = run.item("clocks", f"port_skew/func/{corner}/{clock}")
            value = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", text)
            if not value:
                fail(f"sign-off's port skew of {clock} at {corner} cannot be read")
            port_skew.append(ps(float(value.group(1))))
            limits.add(ps(float(value.group(2))))
        limit = " or ".join(sorted(limits))
        rows.append((f"``{clock}``, port registers' widest offset from that mean (sign-off, limit {limit})", *port_skew))
    slew = re.match(r"([\d.]+) ps \(at most ([\d.]+)\)", run.item("clocks", "slew/func/TT"))
    if not slew:
        fail("sign-off's clock-pin slew cannot be read")
    rows.append((f"worst clock-pin slew (sign-off, limit {float(slew.group(2)):.1f})", "", f"{float(slew.group(1)):.1f}", ""))
    modes_text = "``func`` and ``shift``" if same_modes else "by mode"
    return table((f"figure (run {run.run}, {modes_text}, ps)", *CORNERS), rows)


# Port arcs of the views

def ports_block(run, libs):
    figures = {corner: view_figures.group_figures(text) for corner, text in libs.items()}
    layout = [
        ("``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, setup", "grid inputs", "setup_rising", 1),
        ("``grid_tdata``, ``grid_tvalid``, ``grid_tlast``, hold", "grid inputs", "hold_rising", 1),
        ("``grid_tready``, clock to output", "grid_tready", "rising_edge", 1),
        ("``res_tready``, setup", "res_tready", "setup_rising", 1),
        ("``res_tready``, hold", "res_tready", "hold_rising", 1),
        ("``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output", "res outputs", "rising_edge", 1),
        ("``res_tdata``, ``res_tvalid``, ``res_tlast``, clock to output", "res outputs", "rising_edge", 2),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "",
             f"   * - figure (run {run.run} views, ps)", "     - pins", *(f"     - {c}" for c in CORNERS)]
    for label, group, kind, which in layout:
        count = figures["SS"][(group, kind)][0]
        pins = ("latest" if which == 1 else "earliest") + (f" of {count}" if count > 1 else " edge")
        lines += [f"   * - {label}", f"     - {pins}"]
        lines += [f"     - {figures[c][(group, kind)][which]:.1f}" for c in CORNERS]
    return "\n".join(lines)


# Port paths and every path in sign-off

def endpoint_slacks(run, corner):
    path = os.path.join(run.signoff, "timing", "func", corner, "sta.tsv")
    rows = []
    for line in read(path).splitlines():
        if line.startswith("slack\t"):
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"unread slack line in {path}: {line[:80]}")
            rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        fail(f"no endpoint slack in {path}")
    return rows


def worst(rows, kind, match):
    values = [slack for role, slack, end, start in rows if role.endswith(kind) and match(role, end, start)]
    return min(values) if values else None


def slack_block(run):
    slacks = {corner: endpoint_slacks(run, corner) for corner in ("SS", "FF")}
    rows = []
    for label, direction, pattern, budget in PORT_GROUPS:
        if direction == "input":
            match = lambda role, end, start, pattern=pattern: not role.startswith("output") and re.fullmatch(pattern, start)
        else:
            match = lambda role, end, start, pattern=pattern: role.startswith("output") and re.fullmatch(pattern, end)
        figures = [worst(slacks[corner], kind, match) for kind in ("setup", "hold") for corner in ("SS", "FF")]
        if None in figures:
            fail(f"sign-off's timing has no path of {label}")
        rows.append((label, budget, *(ps(value) for value in figures)))
    sram = lambda role, end, start: not role.startswith("output") and re.fullmatch(SRAM_PIN, end)
    figures = [worst(slacks[corner], kind, sram) for kind in ("setup", "hold") for corner in ("SS", "FF")]
    if None in figures:
        fail("sign-off's timing has no path into an SRAM")
    rows.append(("SRAM inputs", "", *(ps(value) for value in figures)))
    rows.append(("every path in the block", "",
                 *(ps(run.figure(f"{kind}_slack_func_{corner}_ns")) for kind in ("setup", "hold") for corner in ("SS", "FF"))))
    header = (f"endpoint or port (run {run.run}, ``func``)", "inside budget (ps)", "setup SS", "setup FF", "hold SS", "hold FF")
    return table(header, rows)


# Scan chains of the netlist

def netlist(path):
    text = read(path)
    alias = {right.strip().lstrip("\\"): left.strip() for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
    cells = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell == "module":
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no cells in {path}")
    ports = {name.strip().lstrip("\\") for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M)
             for name in names.split(",")}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI", "CLK"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, alias, ports


def passes(cell):
    """Output pin and inversion of a cell that passes one signal through, or None."""
    if cell.startswith(("BUF", "HB")):
        return "Y", 0
    if cell.startswith("INV"):
        return "Y", 1
    return None


def clock_of(cells, loads):
    clocks = {}
    for clock in view_figures.CLOCKS:
        nets, seen = [clock], set()
        while nets:
            net = nets.pop()
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if pin == "CLK" and cell.startswith("ICG"):
                    nets.append(pins["GCLK"])
                elif pin == "CLK" and "SI" in pins:
                    clocks.setdefault(name, set()).add(clock)
                elif pin == "A" and passes(cell) and name not in seen:
                    # Dummy loads on the tree have no output net.
                    seen.add(name)
                    if passes(cell)[0] in pins:
                        nets.append(pins[passes(cell)[0]])
    return clocks


def next_in_chain(cells, loads, alias, net, port):
    """Scan flop or output port that a net reaches through buffers and inverters, with the inversions on the way."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inversions = queue.pop()
        if alias.get(net, net) == port:
            found.append((None, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin == "SI":
                found.append((name, inversions))
            elif pin == "A" and passes(cell) and name not in seen and passes(cell)[0] in pins:
                seen.add(name)
                output, inverting = passes(cell)
                queue.append((pins[output], inversions + inverting))
    if len(found) != 1:
        fail(f"scan path from {net} reaches {len(found)} scan inputs or ports")
    return found[0]


def scan_block(run, design):
    cells, loads, alias, ports = design
    clocks = clock_of(cells, loads)
    chains = {}
    index = 0
    while f"scan_in[{index}]" in loads:
        port = f"scan_out[{index}]"
        flop, inversions = next_in_chain(cells, loads, alias, f"scan_in[{index}]", port)
        flops, seen = [], set()
        while flop is not None:
            if flop in seen:
                fail(f"scan chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            pins = cells[flop][1]
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            flop, step = next_in_chain(cells, loads, alias, pins[output], port)
            inversions += step
        chain_clocks = sorted(set().union(*(clocks.get(name, {"none"}) for name in flops)))
        chains[index] = (", ".join(f"``{clock}``" for clock in chain_clocks), len(flops), inversions % 2)
        index += 1
    if not chains:
        fail("no scan chain found from scan_in[0]")
    groups = {}
    for index, figures in chains.items():
        groups.setdefault(figures, []).append(index)
    rows = [(", ".join(map(str, indices)), clock, f"{length:,}", "inverted" if inverted else "as shifted in")
            for (clock, length, inverted), indices in sorted(groups.items(), key=lambda item: item[1][0])]
    return table((f"chains (run {run.run})", "clock", "scan flops", "data at ``scan_out``"), rows)


# Constraints of the views against sign-off's

def sdc_lines(path):
    lines = {}
    for line in read(path).replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            key = re.sub(r"-?\d+\.\d+", "#", line)
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
            lines.setdefault(key, []).append(numbers)
    return lines


def constraints_block(run):
    lines = [".. list-table::", "   :header-rows: 1", "",
             f"   * - view SDC (run {run.run})", "     - lines", "     - lines unlike sign-off's at SS", "     - reference registers"]
    for mode in MODES:
        view = sdc_lines(run.view(f"_{mode}.sdc"))
        judged = sdc_lines(os.path.join(run.signoff, "timing", mode, "SS", "effective.sdc"))
        unlike = 0
        for key, entries in view.items():
            remaining = list(judged.get(key, []))
            for mine in entries:
                # Times are in ps in the views and in ns in sign-off's copy.
                same = [theirs for theirs in remaining if len(theirs) == len(mine) and
                        all(abs(a - b) < 1e-6 or abs(a - 1000 * b) < 1e-3 for a, b in zip(mine, theirs))]
                if same:
                    remaining.remove(same[0])
                else:
                    unlike += 1
        references = lambda lines: sorted({re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", key).group(1)
                                           for key in lines if "-reference_pin" in key})
        ours, theirs = references(view), references(judged)
        reference = ", ".join(f"``{name}``" for name in ours)
        if ours != theirs:
            reference += "; sign-off's: " + ", ".join(f"``{name}``" for name in theirs)
        lines += [f"   * - ``{mode}``", f"     - {sum(len(entries) for entries in view.values())}",
                  f"     - {unlike}", f"     - {reference}"]
    return "\n".join(lines)


# Spare cells of the final DEF

def def_spares(path):
    """Design name, units, die, core origin and the spare components of a DEF, read up to the end of COMPONENTS."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design, units, die, rows, declared, ended = None, None, None, [], None, False
    count, statement, spares, unplaced = 0, "", [], []
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if declared is None:
                    if fields[:1] == ["DESIGN"]:
                        design = fields[1]
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(fields[3])
                    elif fields[:1] == ["DIEAREA"]:
                        points = [int(value) for value in re.findall(r"-?\d+", line)]
                        die = (max(points[0::2]) - min(points[0::2]), max(points[1::2]) - min(points[1::2]))
                    elif fields[:1] == ["ROW"]:
                        rows.append((int(fields[3]), int(fields[4])))
                    elif fields[:1] == ["COMPONENTS"]:
                        declared = int(fields[1])
                    continue
            except (IndexError, ValueError):
                fail(f"unread line {number} of {path}: {line.strip()[:80]}")
            if fields[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            count += 1
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"unread component before line {number} of {path}: {statement.strip()[:80]}")
            name = words[1]
            if name.startswith("spare_"):
                match = placed.match(statement.strip())
                if match:
                    spares.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                else:
                    unplaced.append(name)
            statement = ""
    for label, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("ROW", rows or None),
                         ("COMPONENTS section", declared)):
        if value is None:
            fail(f"no {label} in {path}")
    if not ended:
        fail(f"{path} ends inside its COMPONENTS section")
    if count != declared:
        fail(f"{path} declares {declared} components and holds {count}")
    if unplaced:
        fail(f"{len(unplaced)} spare cells are not placed in {path} (first: {unplaced[0]})")
    if not spares:
        fail(f"no spare cells (no component named spare_*) in {path}")
    core = (min(x for x, y in rows), min(y for x, y in rows))
    return {"design": design, "units": units, "die": die, "core": core, "spares": spares}


def cell_lef(masters):
    """Size in um, output pins and threshold voltage of each standard cell, from the platform's LEF of its voltage."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    texts, cells = {}, {}
    for master in sorted(masters):
        tag = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not tag:
            fail(f"no threshold voltage in the name of {master}")
        files = glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag.group(1)}_1x_*.lef"))
        if len(files) != 1:
            fail(f"{len(files)} cell LEFs of {VT_NAMES[tag.group(1)]} in {lef_dir}, not one")
        text = texts.setdefault(files[0], read(files[0]))
        macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % ((re.escape(master),) * 2), text, re.M | re.S)
        size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
        outputs = macro and [pin for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S)
                             if re.search(r"DIRECTION\s+OUTPUT", body)]
        if not size or not outputs:
            fail(f"{master} has no SIZE or no output pin in {files[0]}")
        cells[master] = (float(size.group(1)), float(size.group(2)), outputs, VT_NAMES[tag.group(1)])
    return cells


def spare_problems(problems, where):
    if problems:
        shown = "; ".join(problems[:LISTED]) + (f"; and {len(problems) - LISTED} more" if len(problems) > LISTED else "")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in the spare cells of {where}: {shown}")


def spare_groups(found, cells, source):
    """Spare cells by group, each group checked for its mix and its shape of abutted, left-aligned rows."""
    mix = {kind: (master, count) for kind, function, master, count in SPARE_MIX}
    units = found["units"]
    problems, groups = [], {}
    for name, master, x, y, orient in found["spares"]:
        match = re.fullmatch(SPARE_NAME, name)
        if not match or match.group(4) not in mix:
            problems.append(f"{name} does not follow spare_c<column>_r<row>_<kind>_<n>")
            continue
        prefix, column, row, kind, index = match.groups()
        expected, count = mix[kind]
        if master != expected:
            problems.append(f"{name} is {master}, not {expected}")
        if not 1 <= int(index) <= count:
            problems.append(f"{name} has an index outside 1 to {count}")
        group = groups.setdefault(prefix, {"column": int(column), "row": int(row), "cells": []})
        group["cells"].append({"kind": kind, "index": int(index), "name": name, "master": master,
                               "x": x, "y": y, "orient": orient})
    for prefix, group in sorted(groups.items()):
        for kind, (master, count) in mix.items():
            indices = sorted(cell["index"] for cell in group["cells"] if cell["kind"] == kind)
            if indices != list(range(1, count + 1)):
                problems.append(f"{prefix} holds {kind} {indices or 'none'}, not 1 to {count}")
    spare_problems(problems, source)

    heights = {cells[master][1] for kind, function, master, count in SPARE_MIX}
    if len(heights) != 1:
        fail("the spare masters differ in height")
    height = round(heights.pop() * units)
    size = sum(count for kind, function, master, count in SPARE_MIX)
    for prefix, group in sorted(groups.items()):
        rows = {}
        for cell in group["cells"]:
            rows.setdefault(cell["y"], []).append(cell)
        bottoms = sorted(rows)
        if len(bottoms) == 2:
            group["place"] = "grid"
        elif len(bottoms) == size:
            group["place"] = "channel"
        else:
            problems.append(f"{prefix} spans {len(bottoms)} rows, neither two nor a column of {size}")
            continue
        if any(upper - lower != height for lower, upper in zip(bottoms, bottoms[1:])):
            problems.append(f"{prefix} has a gap between its rows")
        if len({min(cell["x"] for cell in row) for row in rows.values()}) != 1:
            problems.append(f"{prefix} has rows that start at different x")
        for bottom, row in rows.items():
            row.sort(key=lambda cell: cell["x"])
            for left, right in zip(row, row[1:]):
                if right["x"] != left["x"] + round(cells[left["master"]][0] * units):
                    problems.append(f"{prefix} has a gap or an overlap after {left['name']}")
        group["left"] = min(cell["x"] for cell in group["cells"])
        group["bottom"] = bottoms[0]
        group["right"] = max(cell["x"] + round(cells[cell["master"]][0] * units) for cell in group["cells"])
        group["top"] = bottoms[-1] + height
    spare_problems(problems, source)
    return groups


def spare_use(found, design, cells):
    """Net driven by each spare that drives one, from the views' netlist, after checking it holds the DEF's spares."""
    instances, loads, alias, ports = design
    listed = {name: cell for name, (cell, pins) in instances.items() if name.startswith("spare_")}
    placed = {name: master for name, master, x, y, orient in found["spares"]}
    problems = [f"{name} is only in the DEF" for name in sorted(set(placed) - set(listed))]
    problems += [f"{name} is only in the netlist" for name in sorted(set(listed) - set(placed))]
    problems += [f"{name} is {listed[name]} in the netlist and {placed[name]} in the DEF"
                 for name in sorted(set(placed) & set(listed)) if listed[name] != placed[name]]
    spare_problems(problems, "the DEF against the views' netlist")

    pins_on = {}
    for cell, pins in instances.values():
        for net in pins.values():
            if net:
                pins_on[net] = pins_on.get(net, 0) + 1
    used = {}
    for name, cell in listed.items():
        if re.fullmatch(SPARE_NAME, name).group(4) == "tie":
            continue
        for pin in cells[cell][2]:
            net = instances[name][1].get(pin, "")
            if net and (pins_on[net] > 1 or net in alias or re.sub(r"\[\d+\]$", "", net) in ports):
                used[name] = net
    return used


def spares_block(run, lef, design):
    source = run.view(".def")
    if not os.path.isfile(source):
        source = os.path.join(run.results, "6_final.def")
    if not os.path.isfile(source):
        fail(f"no DEF of run {run.run}: neither {run.view('.def')} nor {source}")
    label = "views' DEF" if source == run.view(".def") else "final DEF"
    found = def_spares(source)
    units = found["units"]
    if found["design"] != "dulcimer_sic":
        fail(f"{source} holds design {found['design']}")
    if any(abs(size / units - outline) > 0.001 for size, outline in zip(found["die"], (lef["width"], lef["height"]))):
        fail(f"the die of {source} differs from the LEF of run {run.run}'s views")
    cells = cell_lef({master for kind, function, master, count in SPARE_MIX})
    groups = spare_groups(found, cells, source)
    used = spare_use(found, design, cells)

    mix_rows = [(f"``{kind}``", function, master, cells[master][3], count,
                 f"{cells[master][0]:.3f} by {cells[master][1]:.3f}") for kind, function, master, count in SPARE_MIX]
    size = sum(count for kind, function, master, count in SPARE_MIX)
    mix_rows.append(("group", "", "", "", size, ""))
    mix = table((f"cell (run {run.run})", "function", "master", "Vt", "per group", "size (um, LEF)"), mix_rows)

    def shapes(place):
        members = [group for group in groups.values() if group["place"] == place]
        sizes = sorted({(group["right"] - group["left"], group["top"] - group["bottom"]) for group in members})
        text = " or ".join(f"{width / units:.3f} um by {height / units:.3f} um" for width, height in sizes)
        return f"{len(members)}, each {text}" if members else "0"
    area = sum(cells[master][0] * cells[master][1] for name, master, x, y, orient in found["spares"])
    core = run.figure("core_width_um") * run.figure("core_height_um")
    count_rows = [
        ("groups on the grid, two rows high", shapes("grid")),
        (f"groups in the SRAM channels, one cell wide and {size} rows high", shapes("channel")),
        ("spare cells", f"{len(found['spares']):,}"),
        ("cell area (LEF sizes)", f"{area:,.1f} um2, {100 * area / core:.2f}% of the core (sign-off)"),
        ("spare cells whose output drives a net (views' netlist)",
         f"{len(used)}: " + ", ".join(f"``{name}``" for name in sorted(used)[:LISTED]) if used else "none"),
    ]
    count = table((f"figure (run {run.run}, {label})", "value"), count_rows)

    config = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "config.mk"))
    pitch = re.search(r"^export SPARE_PITCH\s*[:?]?=\s*([\d.]+)\s*$", read(config), re.M)
    if not pitch:
        fail(f"no SPARE_PITCH in {config}")
    half = float(pitch.group(1)) / 2
    # The lattice's first node is the core's lower-left corner (spares.tcl).
    origin = [value / units for value in found["core"]]
    columns = max(group["column"] for group in groups.values()) + 1
    marks = {(group["column"], group["row"]): group["place"][0] for group in groups.values()}
    map_rows = [(f"{row:02d}", f"{origin[1] + half * row:.2f}", *(marks.get((column, row), "") for column in range(columns)))
                for row in range(max(group["row"] for group in groups.values()), -1, -1)]
    lattice = table((f"row (run {run.run})", "y (um)", *(f"{column:02d}" for column in range(columns))), map_rows)
    offset = max(abs((group["left"] + group["right"]) / 2 / units - origin[0] - half * group["column"])
                 + abs((group["bottom"] + group["top"]) / 2 / units - origin[1] - half * group["row"])
                 for group in groups.values())
    listing_name = os.path.basename(run.view("_spares.txt"))
    note = (f"Column CC is at x = {origin[0]:.2f} + {half:g} CC um. A ``g`` marks a group on the grid and a ``c`` one in an SRAM "
            f"channel, and the group named ``spare_cCC_rRR`` has its centre within {offset:.1f} um (Manhattan) of its node. "
            f"``{listing_name}`` beside run {run.run}'s views lists every spare cell with its place.")

    lines = []
    for prefix, group in sorted(groups.items(), key=lambda item: (item[1]["column"], item[1]["row"])):
        for cell in sorted(group["cells"], key=lambda cell: (cell["y"], cell["x"])):
            lines.append((prefix, group["place"], group["column"], group["row"], cell["name"], cell["kind"], cell["master"],
                          cells[cell["master"]][3], f"{cell['x'] / units:.3f}", f"{cell['y'] / units:.3f}", cell["orient"],
                          f"used:{used[cell['name']]}" if cell["name"] in used else "free"))
    header = ("group", "place", "column", "row", "instance", "kind", "master", "vt", "x", "y", "orient", "state")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    line = lambda fields: "  ".join(str(field).ljust(width) for field, width in zip(fields, widths)).rstrip()
    listing = "\n".join([
        f"# Spare cells of dulcimer_sic, run {run.run}, read from {source}",
        f"# by {GENERATOR} with the integration notes; rerun it, do not edit.",
        "# x and y: lower-left corner of the cell in um, in the macro's own coordinates.",
        f"# column and row: the group's node, at x = {origin[0]:.2f} + {half:g} column um, y = {origin[1]:.2f} + {half:g} row um.",
        "# state: free, or used with the net that the cell's output drives.",
        line(header)] + [line(fields) for fields in lines]) + "\n"
    return "\n\n".join([mix, count, lattice, note]), listing


def blocks(run):
    for suffix in (".gds", ".lef", ".v", ".spef", "_ss.lib", "_tt.lib", "_ff.lib", "_func.sdc", "_shift.sdc"):
        if not os.path.isfile(run.view(suffix)) or os.path.getsize(run.view(suffix)) == 0:
            fail(f"view {run.view(suffix)} is missing or empty")
    same_layout(run)
    lef = lef_figures.read_lef(run.view(".lef"))
    libs = {corner: view_figures.read_view(run.view(f"_{corner.lower()}.lib")) for corner in CORNERS}
    design = netlist(run.view(".v"))
    spares, listing = spares_block(run, lef, design)
    made = {
        "outline": outline_block(run, lef),
        "pins": pins_block(run, lef),
        "supply": supply_block(run, lef),
        "power": power_block(run),
        "clocks": clocks_block(run, libs),
        "ports": ports_block(run, libs),
        "slack": slack_block(run),
        "scan": scan_block(run, design),
        "constraints": constraints_block(run),
        "spares": spares,
    }
    return made, {run.view("_spares.txt"): listing}


def rewrite(notes, run, made):
    text = read(notes)
    pattern = re.compile(r"^\.\. generated: (\w+)\b.*?\n.*?^\.\. end generated: \1[ \t]*$", re.M | re.S)
    found = [match.group(1) for match in pattern.finditer(text)]
    if sorted(found) != sorted(made):
        fail(f"{notes} holds the tables {sorted(found)}, the generator makes {sorted(made)}")
    sources = {"spares": "DEF, views and sign-off output"}
    line = lambda name: (f"by {GENERATOR} from run {run.run}'s {sources.get(name, 'views and sign-off output')}; "
                         "rerun it, do not edit")
    return pattern.sub(lambda match: f".. generated: {match.group(1)}, {line(match.group(1))}\n\n{made[match.group(1)]}\n\n"
                       f".. end generated: {match.group(1)}", text)


def main():
    arguments = sys.argv[1:]
    show = "--print" in arguments
    notes = "doc/integration.rst"
    if "--notes" in arguments:
        position = arguments.index("--notes")
        if position + 1 >= len(arguments):
            sys.exit(__doc__.strip().splitlines()[2])
        notes = arguments.pop(position + 1)
        arguments.remove("--notes")
    signoff = None
    if "--signoff" in arguments:
        position = arguments.index("--signoff")
        if position + 1 >= len(arguments):
            sys.exit(__doc__.strip().splitlines()[2])
        signoff = arguments.pop(position + 1)
        arguments.remove("--signoff")
    arguments = [argument for argument in arguments if argument != "--print"]
    if len(arguments) not in (1, 2) or arguments[0].startswith("-"):
        sys.exit(__doc__.strip().splitlines()[2])
    run = Run(arguments[0], arguments[1] if len(arguments) == 2 else "build", signoff)

    made, files = blocks(run)
    if show:
        for name, block in made.items():
            print(f".. {name}\n\n{block}\n")
        for path, content in files.items():
            print(f".. {path}\n\n{content}")
        return
    text = rewrite(notes, run, made)
    for path, content in files.items():
        with open(path, "w") as handle:
            handle.write(content)
    with open(notes, "w") as handle:
        handle.write(text)
    print(f"integration_figures: {len(made)} tables of {notes} rewritten and {', '.join(files)} written from run {run.run}")


if __name__ == "__main__":
    main()
