# Band census of the routed top: reads 6_route.odb and route_drc.rpt, writes tables to OUT_DIR (openroad -python)
import collections
import os
import re
import sys

import odb

build = os.environ.get("TOP_BUILD", "build/fbc_top")
out_dir = os.environ.get("OUT_DIR", "build/census")
os.makedirs(out_dir, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "6_route.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

band_low = 163.620
band_high = 226.260
cuts = [40, 80, 120, 160, 200, 260, 320, 360, 440, 480]
hot_cut = 160
horizontal = ["M2", "M4", "M6"]
signal_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

report = open(os.path.join(out_dir, "band_census.txt"), "w")


def emit(text=""):
    print(text)
    report.write(text + "\n")


def table(title, header, rows):
    emit(title)
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    emit("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for r in rows:
        emit("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(r, widths))))
    emit()


def um(value):
    return value / dbu


def in_band(y):
    return band_low * dbu <= y <= band_high * dbu


# Instance roles
repair_prefixes = ("place", "wire", "hold", "rebuffer", "clone", "load_slew", "split", "max_length", "input", "output")
clock_prefixes = ("clkbuf", "clkload", "port_branch", "block_clock", "clkinv")


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_flop(inst):
    name = inst.getMaster().getName()
    return name.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV", "CKINV"))


def module_of(name):
    if "." in name:
        return name.split(".")[0]
    return None


def origin_of(inst):
    name = inst.getName()
    if name.startswith(clock_prefixes) or "clock_delay" in name:
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(repair_prefixes):
        return "repair"
    return None


# Wire segments per net
decoder = odb.dbWireDecoder()


def segments(net):
    wire = net.getWire()
    result = []
    if wire is None:
        return result
    decoder.begin(wire)
    layer = None
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and tuple(point) != previous:
                result.append((layer, previous[0], previous[1], point[0], point[1]))
            previous = tuple(point)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
        opcode = decoder.next()
    return result


# Net crossings and lengths
crossings = {x: collections.defaultdict(set) for x in cuts}
crossing_wires = {x: collections.Counter() for x in cuts}
band_middle = 195.0
half_wires = {x: collections.Counter() for x in cuts}
routed_length = {}
band_length = collections.Counter()
net_band_length = collections.Counter()
net_window_length = collections.Counter()
window = (120 * dbu, 200 * dbu)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    total = 0
    for layer, x0, y0, x1, y1 in segments(net):
        total += abs(x1 - x0) + abs(y1 - y0)
        if y0 != y1 or not in_band(y0):
            continue
        band_length[layer] += abs(x1 - x0)
        low, high = min(x0, x1), max(x0, x1)
        net_band_length[net.getName()] += high - low
        net_window_length[net.getName()] += max(0, min(high, window[1]) - max(low, window[0]))
        for x in cuts:
            if low < x * dbu < high:
                crossings[x][net.getName()].add(layer)
                crossing_wires[x][layer] += 1
                half_wires[x][(layer, y0 < band_middle * dbu)] += 1
    routed_length[net.getName()] = total

# Horizontal tracks at each cut, less those a supply shape takes
supply_boxes = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            supply_boxes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

track_rows = []
free_tracks = {}
for x in cuts:
    row = [x]
    for name in horizontal:
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        half = layer.getWidth() // 2
        spacing = layer.getSpacing()
        ys = [y for y in grid.getGridY() if in_band(y)]
        boxes = [b for b in supply_boxes[name] if b[0] - spacing < x * dbu < b[2] + spacing]
        blocked = 0
        for y in ys:
            if any(b[1] - spacing < y + half and y - half < b[3] + spacing for b in boxes):
                blocked += 1
        free_tracks[(x, name)] = len(ys) - blocked
        lower = [y for y in ys if y < band_middle * dbu]
        lower_blocked = sum(1 for y in lower if any(b[1] - spacing < y + half and y - half < b[3] + spacing for b in boxes))
        free_tracks[(x, name, True)] = len(lower) - lower_blocked
        free_tracks[(x, name, False)] = len(ys) - blocked - free_tracks[(x, name, True)]
        row += [len(ys), blocked]
    track_rows.append(row)

rows = []
for x in cuts:
    nets = crossings[x]
    per_layer = [sum(1 for layers in nets.values() if name in layers) for name in signal_layers]
    free = sum(free_tracks[(x, name)] for name in horizontal)
    rows.append([x, len(nets)] + per_layer + [free, "%.0f%%" % (100.0 * len(nets) / free)])
table("Signal nets crossing each cut inside the band (detailed route wires, horizontal pieces)",
      ["x (um)", "nets"] + signal_layers + ["free M2+M4+M6", "nets / free"], rows)

rows = []
for x in cuts:
    row = [x]
    for name in horizontal:
        row += [crossing_wires[x][name], free_tracks[(x, name)],
                "%.0f%%" % (100.0 * crossing_wires[x][name] / free_tracks[(x, name)])]
    rows.append(row)
table("Wire pieces crossing each cut on the horizontal layers against free tracks",
      ["x (um)", "M2 wires", "M2 free", "M2 use", "M4 wires", "M4 free", "M4 use", "M6 wires", "M6 free", "M6 use"], rows)

rows = []
for x in cuts:
    row = [x]
    for lower in (True, False):
        for name in horizontal:
            row.append("%.0f%%" % (100.0 * half_wires[x][(name, lower)] / free_tracks[(x, name, lower)]))
    rows.append(row)
table("Use of free tracks in the band's lower half (y < %.0f um) and upper half" % band_middle,
      ["x (um)", "M2 lower", "M4 lower", "M6 lower", "M2 upper", "M4 upper", "M6 upper"], rows)

table("Horizontal tracks in the band at each cut and those a supply shape takes",
      ["x (um)", "M2", "M2 supply", "M4", "M4 supply", "M6", "M6 supply"], track_rows)

rows = [[name, "%.0f" % um(band_length[name])] for name in signal_layers]
table("Horizontal wire inside the band per layer (um)", ["layer", "wire"], rows)


# Logic behind a net: walk through buffers and logic to flops, slice pins and ports
def endpoints(net, forward, depth=6, limit=60):
    found = set()
    seen = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current.getId() in seen or current.getSigType() in ("POWER", "GROUND"):
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                found.add(("port", bterm.getName().split("[")[0]))
            for iterm in current.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if forward and not iterm.isInputSignal():
                    continue
                if not forward and not iterm.isOutputSignal():
                    continue
                if is_macro(inst):
                    found.add(("slice", inst.getName(), re.sub(r"\[.*", "", pin)))
                elif is_flop(inst):
                    found.add(("flop", module_of(inst.getName()) or "top", pin))
                else:
                    for other in inst.getITerms():
                        other_net = other.getNet()
                        if other_net is None:
                            continue
                        if forward and other.isOutputSignal():
                            following.append(other_net)
                        if not forward and other.isInputSignal():
                            following.append(other_net)
        frontier = following[:limit]
        if not frontier:
            break
    return found


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def slice_group(pin):
    for group in ("link_in", "link_out", "lookup", "ctrl", "scan"):
        if pin.startswith(group):
            return group
    return pin


def classify(net):
    driver = driver_inst(net)
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if net.getSigType() == "CLOCK" or any(it.getSigType() == "CLOCK" for it in loads):
        return "clock"
    if driver is not None and origin_of(driver) == "clock":
        return "clock"
    ahead = endpoints(net, True)
    behind = endpoints(net, False)
    ports = {e[1] for e in ahead | behind if e[0] == "port"}
    if ports & {"scan_en", "test_mode"}:
        return "scan enable, test mode"
    if ports & {"rst_n", "cfg_rst_n"}:
        return "reset"
    slices = [e for e in ahead | behind if e[0] == "slice"]
    scan_loads = [e for e in ahead if (e[0] == "flop" and e[2] == "SI") or (e[0] == "slice" and e[2] == "scan_in")]
    functional_loads = [e for e in ahead if not ((e[0] == "flop" and e[2] in ("SI", "SE")) or (e[0] == "slice" and e[2] in ("scan_in", "scan_en")))]
    if scan_loads and not functional_loads:
        return "scan chain"
    if slices:
        groups = sorted({slice_group(e[2]) for e in slices})
        return "slice " + "/".join(groups)
    modules = collections.Counter(e[1] for e in ahead | behind if e[0] == "flop")
    if modules:
        names = sorted(modules)
        if len(names) > 2:
            return "several modules"
        return " to ".join(names)
    if ports:
        return "ports " + "/".join(sorted(p.split("_")[0] for p in ports))
    return "other"


def slices_of(net):
    ahead = endpoints(net, True)
    behind = endpoints(net, False)
    return sorted({e[1] for e in ahead | behind if e[0] == "slice"})


group_rows = collections.defaultdict(lambda: collections.Counter())
group_slices = collections.defaultdict(collections.Counter)
hot_nets = crossings[hot_cut]
net_group = {}
for x in cuts:
    for name in crossings[x]:
        if name not in net_group:
            net = block.findNet(name)
            net_group[name] = classify(net)
        group_rows[net_group[name]][x] += 1

for name in hot_nets:
    net = block.findNet(name)
    for slice_name in slices_of(net):
        group_slices[net_group[name]][slice_name] += 1

hot_buffered = collections.Counter()
hot_hold = collections.Counter()
for name in hot_nets:
    driver = driver_inst(block.findNet(name))
    origin = origin_of(driver) if driver is not None else None
    if origin == "repair":
        hot_buffered[net_group[name]] += 1
    if origin == "hold":
        hot_hold[net_group[name]] += 1

ordered = sorted(group_rows, key=lambda g: -group_rows[g][hot_cut])
rows = []
for group in ordered:
    count = group_rows[group][hot_cut]
    slices = ", ".join("%s %d" % (s.replace("u_slice", ""), c) for s, c in sorted(group_slices[group].items()))
    rows.append([group, count, "%.1f%%" % (100.0 * count / len(hot_nets)), hot_buffered[group], hot_hold[group], slices or "--"])
rows.append(["total", len(hot_nets), "100%", sum(hot_buffered.values()), sum(hot_hold.values()), ""])
table("Nets crossing x = %d um in the band by the logic at their ends" % hot_cut,
      ["group", "nets", "share", "repair-driven", "hold-driven", "slices reached (slice nets)"], rows)

rows = [[group] + [group_rows[group][x] for x in cuts] for group in ordered]
rows.append(["total"] + [len(crossings[x]) for x in cuts])
table("Nets crossing each cut by group", ["group"] + ["x=%d" % x for x in cuts], rows)

# Horizontal band wire by group
group_band = collections.Counter()
group_window = collections.Counter()
for name in net_band_length:
    if name not in net_group:
        net_group[name] = classify(block.findNet(name))
    group_band[net_group[name]] += net_band_length[name]
    group_window[net_group[name]] += net_window_length[name]
all_band = sum(group_band.values())
all_window = sum(group_window.values())
rows = []
for group in sorted(group_band, key=lambda g: -group_window[g])[:16]:
    rows.append([group, "%.0f" % um(group_band[group]), "%.1f%%" % (100.0 * group_band[group] / all_band),
                 "%.0f" % um(group_window[group]), "%.1f%%" % (100.0 * group_window[group] / all_window)])
rows.append(["all groups", "%.0f" % um(all_band), "100%", "%.0f" % um(all_window), "100%"])
table("Horizontal wire on every layer in the band and in x = 120 to 200 um, by group (um)",
      ["group", "band", "share", "x 120-200", "share"], rows)

# Slice ports
slice_inst = block.findInst("u_slice0")
port_bits = collections.Counter()
port_groups = collections.Counter()
for iterm in slice_inst.getITerms():
    pin = iterm.getMTerm().getName()
    if pin in ("VDD", "VSS"):
        continue
    port_bits[re.sub(r"\[.*", "", pin)] += 1
    port_groups[slice_group(pin)] += 1
rows = [[p, port_bits[p]] for p in sorted(port_bits)]
table("Slice pins per port (every slice)", ["port", "bits"], rows)
rows = [[g, port_groups[g], port_groups[g] * 8] for g in sorted(port_groups)]
table("Slice pins per port group", ["group", "per slice", "eight slices"], rows)

# Module placement
boxes = {}
for inst in block.getInsts():
    module = module_of(inst.getName())
    if module is None or not module.startswith("u_"):
        continue
    box = inst.getBBox()
    cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    entry = boxes.setdefault(module, [0, 1e18, 1e18, -1e18, -1e18, 0.0, 0.0, 0])
    entry[0] += 1
    entry[1] = min(entry[1], box.xMin())
    entry[2] = min(entry[2], box.yMin())
    entry[3] = max(entry[3], box.xMax())
    entry[4] = max(entry[4], box.yMax())
    entry[5] += cx
    entry[6] += cy
    if in_band(cy):
        entry[7] += 1
rows = []
for module in sorted(boxes):
    count, x0, y0, x1, y1, sx, sy, band_count = boxes[module]
    rows.append([module, count, band_count, "%.1f %.1f %.1f %.1f" % (um(x0), um(y0), um(x1), um(y1)),
                 "%.1f %.1f" % (um(sx / count), um(sy / count))])
table("Named cells per module (bounding box and centroid in um)",
      ["module", "cells", "in band", "x0 y0 x1 y1", "centroid"], rows)

# Slice pin spans
rows = []
for number in range(8):
    inst = block.findInst("u_slice%d" % number)
    spans = collections.defaultdict(lambda: [1e18, -1e18, 0])
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        group = slice_group(pin)
        if group not in ("link_in", "link_out", "lookup", "ctrl"):
            continue
        box = iterm.getBBox()
        span = spans[group]
        span[0] = min(span[0], box.xMin())
        span[1] = max(span[1], box.xMax())
        span[2] = box.yMin() if box.yMin() > band_low * dbu - 5 * dbu else box.yMax()
    rows.append(["u_slice%d" % number] + ["%.1f to %.1f" % (um(spans[g][0]), um(spans[g][1])) for g in ("link_in", "link_out", "lookup", "ctrl")])
table("Slice pin spans along the band edge (x in um)", ["slice", "link_in", "link_out", "lookup", "ctrl"], rows)

# Routed length against HPWL for nets crossing the hot cut
ratios = []
for name in hot_nets:
    net = block.findNet(name)
    box = net.getTermBBox()
    hpwl = (box.xMax() - box.xMin()) + (box.yMax() - box.yMin())
    if hpwl <= 0:
        continue
    ratios.append((routed_length[name] / hpwl, um(routed_length[name]), um(hpwl), name, net_group[name]))
ratios.sort(reverse=True)
bins = collections.Counter()
for ratio, *_ in ratios:
    bins[">3" if ratio > 3 else ">2" if ratio > 2 else ">1.5" if ratio > 1.5 else ">1.2" if ratio > 1.2 else "<=1.2"] += 1
rows = [[b, bins[b]] for b in ("<=1.2", ">1.2", ">1.5", ">2", ">3")]
table("Routed length over HPWL, nets crossing x = %d um" % hot_cut, ["ratio", "nets"], rows)
rows = [["%.2f" % r, "%.1f" % length, "%.1f" % hpwl, name, group] for r, length, hpwl, name, group in ratios[:15]]
table("Longest detours at x = %d um" % hot_cut, ["ratio", "routed", "HPWL", "net", "group"], rows)

# Scan chain nets across the band
scan_rows = []
for x in cuts:
    scan = [n for n in crossings[x] if net_group[n] == "scan chain"]
    length = sum(routed_length[n] for n in scan)
    scan_rows.append([x, len(scan), "%.0f" % um(length)])
table("Scan chain nets crossing each cut (their whole routed length in um)", ["x (um)", "nets", "routed"], scan_rows)

# Scan hops: each SI pin back through buffers to its source
hop_bins = collections.Counter()
hop_crossing = 0
hop_crossing_far = 0
hop_length = 0
hop_wire = 0
hop_buffers = 0
hop_count = 0
hop_band = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    iterm = inst.findITerm("SI")
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        continue
    chain_nets = []
    source = None
    while True:
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            source = driver
            break
        chain_nets.append(net)
        hop_buffers += 1
        net = driver.getInst().findITerm("A").getNet()
    sink_box = inst.getBBox()
    if source is not None:
        source_box = source.getInst().getBBox()
    else:
        bterms = list(net.getBTerms())
        if not bterms:
            continue
        source_box = bterms[0].getBBox()
    sx, sy = (source_box.xMin() + source_box.xMax()) / 2, (source_box.yMin() + source_box.yMax()) / 2
    tx, ty = (sink_box.xMin() + sink_box.xMax()) / 2, (sink_box.yMin() + sink_box.yMax()) / 2
    distance = um(abs(sx - tx) + abs(sy - ty))
    hop_count += 1
    hop_length += distance
    hop_wire += um(sum(routed_length.get(n.getName(), 0) for n in chain_nets))
    hop_bins["<10" if distance < 10 else "10-50" if distance < 50 else "50-100" if distance < 100 else "100-200" if distance < 200 else ">=200"] += 1
    if in_band(sy) and in_band(ty):
        hop_band += 1
        if min(sx, tx) < hot_cut * dbu < max(sx, tx):
            hop_crossing += 1
            if abs(sx - tx) > 100 * dbu:
                hop_crossing_far += 1
rows = [[b, hop_bins[b]] for b in ("<10", "10-50", "50-100", "100-200", ">=200")]
table("Scan hops of the top's flops by source to SI distance (um)", ["distance", "hops"], rows)
total_wire = sum(routed_length.values())
table("Scan hops in summary", ["figure", "value"], [
    ["routed signal wire of the top (um)", "%.0f" % um(total_wire)],
    ["hops", hop_count],
    ["Manhattan length (um)", "%.0f" % hop_length],
    ["buffers on scan hops", hop_buffers],
    ["wire of buffered scan nets (um)", "%.0f" % hop_wire],
    ["hops with both ends in the band", hop_band],
    ["of which across x = %d um" % hot_cut, hop_crossing],
    ["of which over 100 um in x", hop_crossing_far]])

# Cells in band bins
bin_width = 20
cell_bins = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("FILL", "DECAP", "TAP")) or is_macro(inst):
        continue
    box = inst.getBBox()
    cy = (box.yMin() + box.yMax()) / 2
    if not in_band(cy):
        continue
    column = int(um((box.xMin() + box.xMax()) / 2) // bin_width)
    cell_bins[column]["cells"] += 1
    origin = origin_of(inst)
    if is_flop(inst):
        cell_bins[column]["flops"] += 1
    elif origin is not None:
        cell_bins[column][origin] += 1
    elif is_buffer(inst):
        cell_bins[column]["other buffers"] += 1
    module = module_of(inst.getName())
    if module is not None:
        cell_bins[column][module] += 1

drc_bins = collections.Counter()
drc_layers = collections.defaultdict(collections.Counter)
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)")
with open(os.path.join(build, "reports", "route_drc.rpt")) as drc:
    for line in drc:
        match = pattern.search(line)
        if not match:
            continue
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        if band_low <= y <= band_high:
            drc_bins[int(x // bin_width)] += 1
            drc_layers[int(x // bin_width)][match.group(5)] += 1

modules = ["u_xbar", "u_lookup", "u_axi0", "u_axi1", "u_tile0", "u_tile1", "u_regs"]
rows = []
for column in sorted(cell_bins):
    counts = cell_bins[column]
    rows.append(["%d-%d" % (column * bin_width, (column + 1) * bin_width), counts["cells"], counts["flops"],
                 counts["repair"], counts["hold"], counts["clock"], counts["other buffers"]]
                + [counts[m] for m in modules] + [drc_bins[column]])
table("Cells in the band per 20 um column, and the route's violations (route_drc.rpt)",
      ["x (um)", "cells", "flops", "repair", "hold", "clock", "buf/inv"] + modules + ["violations"], rows)

report.close()
