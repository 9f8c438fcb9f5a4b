#!/usr/bin/env python3
"""Port figures of the Liberty views for the integration notes: worst setup, hold and clock-to-output per port group."""
import re
import sys

GROUPS = [
    ("grid inputs", r"grid_tdata\[\d+\]|grid_tvalid|grid_tlast"),
    ("grid_tready", r"grid_tready"),
    ("res_tready", r"res_tready"),
    ("res outputs", r"res_tdata\[\d+\]|res_tvalid|res_tlast"),
]
LOAD_FF = 3.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def interpolate(index, values, load):
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    raise ValueError(f"load {load} outside the table {index}")


def pin_figures(path):
    text = open(path).read()
    figures = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            position += 1
            depth += {"{": 1, "}": -1}.get(text[position], 0)
        body = text[match.end():position]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\n(?=\s*(?:timing\(\)|\}))", body, re.S):
            group = timing.group(1)
            if 'related_pin : "clk"' not in group:
                continue
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(v)[0] for v in re.findall(r'values\("([^"]+)"\)', group)]
                figures.setdefault(name, {})[kind] = max(values)
            elif kind == "rising_edge":
                delays = []
                for table in re.finditer(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)", group):
                    delays.append(interpolate(numbers(table.group(1)), numbers(table.group(2)), LOAD_FF))
                figures.setdefault(name, {})[kind] = max(delays)
                figures[name]["rising_edge_first"] = min(delays)
    return figures


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: view_figures.py VIEW.lib ...")
    for path in sys.argv[1:]:
        figures = pin_figures(path)
        print(path)
        for label, pattern in GROUPS:
            names = [name for name in figures if re.fullmatch(pattern, name)]
            if not names:
                sys.exit(f"no pins of {label} in {path}")
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                values = [figures[name][kind] for name in names if kind in figures[name]]
                if not values:
                    continue
                earliest = min(values)
                if kind == "rising_edge":
                    earliest = min(figures[name]["rising_edge_first"] for name in names)
                print(f"  {label:12s} {kind:13s} pins {len(values):3d}  latest {max(values):8.1f}  earliest {earliest:8.1f}")


if __name__ == "__main__":
    main()
