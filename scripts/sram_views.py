#!/usr/bin/env python3
"""SS and FF Liberty views of the SRAM macros, scaled from the kit's typical view.

Usage: python3 scripts/sram_views.py KIT_LIB_DIR OUT_DIR [MASTER...]

The kit gives each fakeram a typical view only. We scale its timing tables by
the spread that the kit's own cells show between TT and SS or FF, and write
the spread to OUT_DIR/spread.txt.
"""
import gzip
import os
import re
import sys

CORNERS = ["TT", "SS", "FF"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
MASTERS = ["fakeram7_64x256", "fakeram_256x128", "fakeram7_64x28"]

# Flops the flow maps to and their scan twins, and the buffers and inverters
# that repair and the clock tree use
FLOPS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3"]
BUFFERS = ["BUFx2", "BUFx4", "BUFx8", "BUFx12f", "INVx1", "INVx2", "INVx4", "INVx8"]

# Table points compared: input slews (ps), and the second to fifth load
# points of each cell's table, which the kit spaces by drive strength, so
# that every cell is compared at a like electrical effort
SLEWS = [10.0, 20.0, 40.0, 80.0]
LOAD_POINTS = [1, 2, 3, 4]

DELAY_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_GROUPS = {"rise_constraint", "fall_constraint"}


def kit_file(kit, group, flavour, corner):
    dates = {"INVBUF": "220122", "SEQ": "220123"}
    name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{dates[group]}.lib"
    path = os.path.join(kit, name)
    return path if os.path.exists(path) else path + ".gz"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(library, cell):
    """The body of one cell group, found by brace counting."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), library)
    if not match:
        raise SystemExit(f"sram_views: no cell {cell} in the kit's Liberty")
    depth = 1
    position = match.end()
    while depth:
        brace = re.compile(r"[{}]").search(library, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return library[match.end():position]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", text)]


def delay_tables(cell, related):
    """Each cell_rise or cell_fall table of the arcs from pin `related`, as
    (slews, loads, rows)."""
    tables = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", cell, re.S):
        body = timing.group(1)
        if not re.search(r'related_pin\s*:\s*"?%s"?\s*;' % related, body):
            continue
        if re.search(r"timing_type\s*:\s*(setup|hold|min_pulse)", body):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            text = table.group(1)
            slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", text).group(1))
            loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", text).group(1))
            values = numbers(re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
            width = len(loads)
            rows = [values[i:i + width] for i in range(0, len(values), width)]
            tables.append((slews, loads, rows))
    return tables


def compared_points(tables):
    points = []
    for slews, loads, rows in tables:
        for slew in SLEWS:
            for load in LOAD_POINTS:
                points.append((slew, loads[load], rows[slews.index(slew)][load]))
    return points


def kit_conditions(kit, corner):
    text = read_text(kit_file(kit, "SEQ", "RVT", corner))
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text).group(1)
    return float(voltage), float(temperature)


def spread(kit):
    """Ratios of SS and FF delay to TT delay, per cell, over the compared points."""
    rows = []
    for flavour in FLAVOURS:
        suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL"}[flavour]
        for group, cells, related in [("SEQ", FLOPS, "CLK"), ("INVBUF", BUFFERS, "A")]:
            libraries = {corner: read_text(kit_file(kit, group, flavour, corner)) for corner in CORNERS}
            for cell in cells:
                name = f"{cell}_ASAP7_75t_{suffix}"
                delays = {corner: compared_points(delay_tables(cell_text(libraries[corner], name), related))
                          for corner in CORNERS}
                typical = delays["TT"]
                ratios = {}
                for corner in ("SS", "FF"):
                    if [point[:2] for point in delays[corner]] != [point[:2] for point in typical]:
                        raise SystemExit(f"sram_views: {name} has other table points at {corner} than at TT")
                    ratios[corner] = [point[2] / base[2] for point, base in zip(delays[corner], typical)]
                rows.append((name, min(ratios["SS"]), max(ratios["SS"]), min(ratios["FF"]), max(ratios["FF"])))
    return rows


def scale_view(text, master, corner, factor, conditions, command):
    """The typical view with its timing tables scaled. Delays and transitions
    take the factor. At SS the setup and hold constraints and the minimum
    period take it too, and at FF they keep their typical values."""
    scale_constraints = factor > 1.0
    voltage, temperature = conditions
    out = [f"/* Generated by {command} */",
           f"/* {master} at {corner}: the kit's typical view with its timing scaled by {factor:.3f} */"]
    condition_name = re.search(r"operating_conditions\s*\(\s*([^)\s]+)\s*\)", text).group(1)
    text = text.replace(condition_name, f"{corner.lower()}_{voltage:g}_{temperature:g}")
    lines = text.split("\n")
    stack = []
    scaling = False
    in_values = False
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            stack.append(opened.group(1))
        if line.startswith("library("):
            line = f"library({master}_{corner}) {{"
        line = re.sub(r"(nom_voltage\s*:\s*)[0-9.]+", rf"\g<1>{voltage:g}", line)
        line = re.sub(r"(nom_temperature\s*:\s*)[0-9.]+", rf"\g<1>{temperature:.3f}", line)
        if stack and stack[-1] == "operating_conditions":
            line = re.sub(r"(voltage\s*:\s*)[0-9.]+", rf"\g<1>{voltage:g}", line)
            line = re.sub(r"(temperature\s*:\s*)[0-9.]+", rf"\g<1>{temperature:.3f}", line)
        if scale_constraints and re.match(r"\s*min_period\s*:", line):
            line = re.sub(r"[0-9.]+", lambda value: f"{float(value.group()) * factor:.4f}", line, count=1)

        current = stack[-1] if stack else ""
        scaling = current in DELAY_GROUPS or (scale_constraints and current in CONSTRAINT_GROUPS)
        if scaling and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + ", ".join(
                f"{float(value) * factor:.4f}" for value in quoted.group(1).split(",")) + '"', line)
            if ")" in line.split("values", 1)[-1]:
                in_values = False

        closes = line.count("}") - (1 if opened else 0)
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
        out.append(line)
    return "\n".join(out)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    kit, out_dir = sys.argv[1], sys.argv[2]
    masters = sys.argv[3:] or MASTERS
    command = "python3 scripts/sram_views.py " + " ".join(sys.argv[1:])
    os.makedirs(out_dir, exist_ok=True)

    rows = spread(kit)
    slow = max(row[2] for row in rows)
    fast = min(row[3] for row in rows)

    report = [f"# Generated by {command}",
              "# Delay at SS and FF over delay at TT, at input slews "
              + ", ".join(f"{s:g}" for s in SLEWS) + " ps and the load points "
              + ", ".join(str(point + 1) for point in LOAD_POINTS) + " of each table",
              f"{'cell':28} {'SS min':>7} {'SS max':>7} {'FF min':>7} {'FF max':>7}"]
    for name, ss_low, ss_high, ff_low, ff_high in rows:
        report.append(f"{name:28} {ss_low:7.3f} {ss_high:7.3f} {ff_low:7.3f} {ff_high:7.3f}")
    report.append(f"SS factor {slow:.3f} (largest SS ratio), FF factor {fast:.3f} (smallest FF ratio)")
    spread_path = os.path.join(out_dir, "spread.txt")
    with open(f"{spread_path}.{os.getpid()}", "w") as handle:
        handle.write("\n".join(report) + "\n")
    os.replace(f"{spread_path}.{os.getpid()}", spread_path)
    print(report[-1])

    for corner, factor in [("SS", slow), ("FF", fast)]:
        conditions = kit_conditions(kit, corner)
        for master in masters:
            text = read_text(os.path.join(kit, f"{master}.lib"))
            path = os.path.join(out_dir, f"{master}_{corner}.lib")
            with open(f"{path}.{os.getpid()}", "w") as handle:
                handle.write(scale_view(text, master, corner, factor, conditions, command))
            os.replace(f"{path}.{os.getpid()}", path)
            print(f"{path}: timing scaled by {factor:.3f}")


if __name__ == "__main__":
    main()
