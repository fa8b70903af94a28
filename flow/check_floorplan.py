#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

# TARGETS BY LEVEL
# Pin sides follow the data flow of each level; the first matching pattern wins.
TARGETS = {
    "tfa_port": {
        "utilization_pct": 64.0,
        "max_layer": "M6",
        "chains": 16,
        "sides": [
            ("bank_*", None),
            ("cfg_reset", None),
            ("in_*", "W"), ("ord_*", "W"), ("adm_*", "W"), ("cfg_*", "W"),
            ("mac_clk_*", None),
            ("mac_*", "E"),
        ],
        "orientations": [],
    },
    "tfa_top": {
        "utilization_pct": 62.0,
        "max_layer": "M7",
        "chains": 8,
        "sides": [
            ("fab_*", "W"),
            ("mac[0-3]_*", "E"), ("rst_mac*", "E"),
            ("cfg_*", "S"), ("clk_core", "S"), ("sync_pulse", "S"),
            ("scan_*", "S"), ("rst_core_n", "S"), ("rst_cfg_n", "S"),
        ],
        # The partition's bank pins run opposite to the plan's order, so the
        # top mirrors partitions 0 and 2 (the plan mirrors 1 and 3) to keep
        # the central band. Each bank macro faces the channel that holds its
        # pins: words 0, 2, 5, 7 and 8 upright, words 1, 3, 4 and 6 flipped.
        "orientations": [
            (r"u_port[02]$", {"FS"}), (r"u_port[13]$", {"N"}),
            (r"u_bank[0-3]\W+g_macro\W+[02578]\W", {"N"}),
            (r"u_bank[0-3]\W+g_macro\W+[1346]\W", {"FN"}),
        ],
    },
}
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 28.0
CHAIN_SPREAD = 0.005
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
# A chain's ends may pass an AND gate that scan_en opens (the stitch script
# makes them, repair may rebuild them under new names, or as a NOR2 of the
# inverted enable and data). The polarity is that of scan_en at the gate's
# input at which the gate passes the other input.
SCAN_GATE_MASTERS = [(re.compile(r"^N?AND2"), 0), (re.compile(r"^N?OR2"), 1)]
FILL_MASTERS = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "wire_layers": set()}
    section = None
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = stripped.split(" ")[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if section == "NETS" and "+ ROUTED" in stripped or "NEW " in stripped[:4]:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", stripped):
                    design["wire_layers"].add(layer)
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x), int(y), orient)
                elif text.startswith("- "):
                    words = text.split()
                    design["components"][words[1]] = (words[2], None, None, None)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and "+ USE POWER" not in text and "+ USE GROUND" not in text:
                    design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2))) if place else None
            elif section == "NETS":
                match = re.match(r"- (\S+)((?: \( [^)]* \))*)", text)
                if match:
                    design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            elif section == "BLOCKAGES":
                if "PLACEMENT" in text:
                    for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        design["blockages"].append(tuple(int(value) for value in rect))
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def unescape(name):
    return name.replace("\\", "")


def side_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(design, sizes, target, problems, figures):
    units = design["units"]
    if not design["rows"]:
        problems.append(("utilization", "no rows in the DEF"))
        return
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[4] for row in design["rows"])
    top = max(row[1] for row in design["rows"])
    row_height = min((row[1] for row in design["rows"] if row[1] > bottom), default=bottom) - bottom
    top += row_height
    core_area = (right - left) * (top - bottom) / units / units
    placed = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if FILL_MASTERS.match(master):
            continue
        if master not in sizes:
            problems.append(("utilization", "no LEF size for master %s (instance %s)" % (master, unescape(name))))
            return
        if x is None:
            problems.append(("utilization", "instance %s is not placed" % unescape(name)))
            continue
        width, height = sizes[master]
        placed += width * height
    utilization = 100.0 * placed / core_area
    figures["core_area_um2"] = round(core_area, 1)
    figures["placed_area_um2"] = round(placed, 1)
    figures["utilization_pct"] = round(utilization, 2)
    if abs(utilization - target) > UTILIZATION_TOLERANCE_PCT:
        problems.append(("utilization", "utilization %.1f%% is not within %.0f points of the target %.0f%%"
                        % (utilization, UTILIZATION_TOLERANCE_PCT, target)))


def check_sides(design, rules, problems, figures):
    die = design["die"]
    misplaced = 0
    for pin, point in design["pins"].items():
        name = unescape(pin)
        wanted = None
        for pattern, side in rules:
            if fnmatch.fnmatchcase(name, pattern):
                wanted = side
                break
        if point is None:
            problems.append(("pin-sides", "pin %s is not placed" % name))
            continue
        if wanted and side_of(point, die) != wanted:
            misplaced += 1
            if misplaced <= 5:
                problems.append(("pin-sides", "pin %s lies on the %s edge, not the %s edge" % (name, side_of(point, die), wanted)))
    figures["pins_off_side"] = misplaced


def check_orientations(design, rules, problems):
    for pattern, allowed in rules:
        matched = [name for name in design["components"] if re.match(pattern, unescape(name))]
        if not matched:
            problems.append(("orientation", "no instance matches %s" % pattern))
        for name in matched:
            orient = design["components"][name][3]
            if orient not in allowed:
                problems.append(("orientation", "%s is placed %s, not %s" % (unescape(name), orient, "/".join(sorted(allowed)))))


def check_channels(design, sizes, classes, problems, figures):
    units = design["units"]
    blocks = []
    for name, (master, x, y, orient) in design["components"].items():
        if classes.get(master) == "BLOCK" and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x / units, y / units, x / units + width, y / units + height, unescape(name)))
    widest = 0.0
    for left in blocks:
        neighbours = [right[0] - left[2] for right in blocks
                      if right is not left and right[0] >= left[2] - 1e-3
                      and min(left[3], right[3]) - max(left[1], right[1]) > 1.0]
        if neighbours:
            gap = min(neighbours)
            widest = max(widest, gap)
            if gap >= CHANNEL_MAX_UM:
                problems.append(("channels", "channel of %.2f um east of %s" % (gap, left[4])))
    figures["widest_channel_um"] = round(widest, 2)
    for (x0, y0, x1, y1) in design["blockages"]:
        for name, (master, x, y, orient) in design["components"].items():
            if classes.get(master) == "CORE" and x is not None and not FILL_MASTERS.match(master):
                width, height = sizes[master]
                if x0 < x + width * units and x < x1 and y0 < y + height * units and y < y1:
                    problems.append(("channels", "cell %s lies in a placement keep-out" % unescape(name)))
                    return


def master_of(design, inst):
    return design["components"].get(inst, ("",))[0]


def scan_enable_gates(design, readers, output_net):
    # scan_en may reach the gates through buffers and through pairs of
    # inverters that repair inserts; a gate opens with scan_en only where the
    # net carries scan_en at its own polarity (an even number of inversions)
    polarity = {}
    frontier = [(net, 0) for net, connections in design["nets"].items() if ("PIN", "scan_en") in connections]
    while frontier:
        net, inverted = frontier.pop()
        if net in polarity:
            if polarity[net] != inverted:
                polarity[net] = None
            continue
        polarity[net] = inverted
        for inst, pin in readers.get(net, []):
            master = master_of(design, inst)
            if pin == "A" and PASS_MASTERS.match(master) and inst in output_net:
                flips = 1 if master.startswith(("INV", "CKINV")) else 0
                frontier.append((output_net[inst], inverted ^ flips))
    gates = set()
    for net, inverted in polarity.items():
        if inverted is None:
            continue
        for inst, pin in readers.get(net, []):
            if pin not in ("A", "B"):
                continue
            for pattern, opens in SCAN_GATE_MASTERS:
                if pattern.match(master_of(design, inst)) and inverted == opens:
                    gates.add(inst)
    return gates


def scan_successors(design, readers, output_net, net, scan_gates=frozenset()):
    found = []
    ends = []
    frontier = [net]
    for depth in range(40):
        following = []
        for current in frontier:
            for inst, pin in readers.get(current, []):
                master = master_of(design, inst)
                if inst == "PIN" and unescape(pin).startswith("scan_out"):
                    ends.append(pin)
                elif pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    found.append(inst)
                elif pin == "A" and PASS_MASTERS.match(master) and inst in output_net:
                    following.append(output_net[inst])
                elif pin in ("A", "B") and inst in scan_gates and inst in output_net:
                    following.append(output_net[inst])
        frontier = following
    return found, ends


def check_chains(design, count, problems, figures):
    readers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            readers.setdefault(net, []).append((inst, pin))
    output_net = {}
    scan_in_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in ("PIN",):
                scan_in_net[unescape(pin)] = net
            elif pin in ("QN", "Q", "Y"):
                output_net[inst] = net
    scan_gates = scan_enable_gates(design, readers, output_net)
    lengths = []
    for index in range(count):
        port = "scan_in[%d]" % index
        net = scan_in_net.get(port)
        if net is None:
            problems.append(("scan-chains", "%s drives no net" % port))
            continue
        length = 0
        last = None
        visited = set()
        while True:
            nxt, ends = scan_successors(design, readers, output_net, net, scan_gates)
            if ends and not nxt:
                break
            if len(nxt) != 1 or nxt[0] in visited:
                problems.append(("scan-chains", "chain %d breaks after %d flops" % (index, length)))
                length = None
                break
            visited.add(nxt[0])
            master = master_of(design, nxt[0])
            if not master.startswith("DLL"):
                length += 1
                last = unescape(nxt[0])
            net = output_net.get(nxt[0])
            if net is None:
                problems.append(("scan-chains", "chain %d stops at %s" % (index, unescape(nxt[0]))))
                length = None
                break
        if length is not None:
            lengths.append(length)
            if last and last.endswith("u_first"):
                problems.append(("scan-chains", "chain %d ends on the synchronizer stage %s" % (index, last)))
    figures["chains"] = len(lengths)
    if lengths:
        figures["chain_min"] = min(lengths)
        figures["chain_max"] = max(lengths)
        if max(lengths) - min(lengths) > max(1, CHAIN_SPREAD * max(lengths)):
            problems.append(("scan-chains", "chains are not balanced: %d to %d flops" % (min(lengths), max(lengths))))
    if len(lengths) != count:
        problems.append(("scan-chains", "%d of %d chains traced" % (len(lengths), count)))


def check_slvt(design, sizes, classes, problems, figures):
    # share of standard cells in the super-low threshold flavour, by count,
    # with the share of cell area beside it
    cells = 0
    slvt_cells = 0
    area = 0.0
    slvt_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if classes.get(master) != "CORE" or FILL_MASTERS.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        cells += 1
        area += width * height
        if master.endswith("_SL"):
            slvt_cells += 1
            slvt_area += width * height
    share = 100.0 * slvt_cells / cells if cells else 0.0
    figures["slvt_share_pct"] = round(share, 2)
    figures["slvt_cells"] = slvt_cells
    figures["slvt_area_share_pct"] = round(100.0 * slvt_area / area if area else 0.0, 2)
    if share >= SLVT_MAX_PCT:
        problems.append(("slvt-share", "SLVT cells are %.1f%% of the cells (%d of %d), not under %.0f%%"
                         % (share, slvt_cells, cells, SLVT_MAX_PCT)))


def check_layers(design, settings, max_layer, problems):
    configured = settings.get("MAX_ROUTING_LAYER")
    if configured != max_layer:
        problems.append(("routing-layers", "MAX_ROUTING_LAYER is %s, not %s" % (configured, max_layer)))
    limit = LAYER_ORDER.index(max_layer)
    above = sorted(layer for layer in design["wire_layers"] if LAYER_ORDER.index(layer) > limit)
    if above:
        problems.append(("routing-layers", "signal wires on %s above %s" % (", ".join(above), max_layer)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="the pending list; misses listed there under LEVEL-CHECK are reported, not failed")
    parser.add_argument("--final", action="store_true",
                        help="a final layout: utilization is a placement target and is reported, not judged")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    problems = []
    figures = {}

    check_utilization(design, sizes, targets["utilization_pct"], problems, figures)
    check_sides(design, targets["sides"], problems, figures)
    check_orientations(design, targets["orientations"], problems)
    check_channels(design, sizes, classes, problems, figures)
    check_layers(design, settings, targets["max_layer"], problems)
    check_slvt(design, sizes, classes, problems, figures)
    check_chains(design, targets["chains"], problems, figures)
    if arguments.final:
        problems = [(category, problem) for category, problem in problems
                    if not (category == "utilization" and problem.startswith("utilization "))]

    listed = set()
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    listed.add(words[0])

    for key in sorted(figures):
        print("%s %s %s" % (arguments.level, key, figures[key]))
    failed = 0
    for category, problem in problems:
        key = "%s-%s" % (arguments.level, category)
        if key in listed:
            print("PENDING %s: %s" % (key, problem))
        else:
            print("FAIL %s: %s" % (key, problem))
            failed += 1
    print("%s floorplan check %s" % (arguments.level, "FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
