#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

VIEWS = ("flat", "port", "top")
CHECKS = {"max": "setup", "min": "hold"}
KINDS = {"into": "top to partition", "out_of": "partition to top", "across": "partition to partition"}
ERROR = re.compile(r"^(\[ERROR|Error:|ERROR)")

# A region read from a SPEF counts as unread when more of its drivers than
# this share are left without parasitics. The partition alone leaves 0.4%,
# all of them outputs that drive nothing.
UNANNOTATED_SHARE = 0.01


def number(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def path(fields):
    if len(fields) < 3:
        return None
    return {"slack": float(fields[0]), "start": fields[1], "end": fields[2]}


def read_report(file):
    report = {"annotation": {}, "slack": {}, "groups": {}, "unconstrained": set(), "boundary": [],
              "macros": {}, "registers": defaultdict(list), "partitions": [], "complete": False}
    with open(file) as handle:
        for row, line in enumerate(handle, 1):
            try:
                read_line(report, line.split())
            except (ValueError, IndexError) as error:
                raise ValueError(f"{file}, line {row}: {error}") from error
    if "view" not in report:
        raise ValueError(f"{file}: no header")
    if not report["complete"]:
        raise ValueError(f"{file}: the session stopped before the end of its report")
    return report


def read_line(report, fields):
    if not fields:
        return
    kind, rest = fields[0], fields[1:]
    if kind == "view":
        report["view"], report["mode"], report["corner"] = rest[0], rest[2], rest[4]
    elif kind == "partitions":
        report["partitions"] = rest
    elif kind == "annotation":
        region, drivers, missing, partial, spef = rest
        report["annotation"][region] = (int(drivers), int(missing), int(partial), spef)
    elif kind == "slack":
        report["slack"][rest[0]] = (number(rest[1]), float(rest[2]), path(rest[3:]))
    elif kind == "group":
        block, group, delay = rest[:3]
        report["groups"][(block, group, delay)] = path(rest[3:])
    elif kind == "unconstrained":
        report["unconstrained"].add(rest[0])
    elif kind == "boundary":
        delay, slack, start, end, way_out, way_in = rest[1:]
        report["boundary"].append({"delay": delay, "slack": float(slack), "start": start, "end": end,
                                   "out": way_out, "in": way_in})
    elif kind == "macro":
        report["macros"][rest[0]] = (float(rest[1]), float(rest[2]), path(rest[3:]))
    elif kind == "register":
        clock, pin, late, early = rest
        report["registers"][clock].append((pin, float(late), float(early)))
    elif kind == "end":
        report["complete"] = True


def region_of(name, partitions):
    head = name.split("/", 1)[0]
    return head if head in partitions and head != name else "top"


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("\n".join(lines))


def check_annotation(report, problems):
    name = f"{report['view']} {report['mode']} {report['corner']}"
    rows = []
    for region, (drivers, missing, partial, spef) in sorted(report["annotation"].items()):
        rows.append([region, drivers, missing, partial, spef])
        if spef != "none" and drivers and missing > UNANNOTATED_SHARE * drivers:
            problems.append(f"{name}: {region} has {missing} of {drivers} drivers without parasitics, "
                            f"so {spef} was not read into it")
    for partition in report["partitions"]:
        if report["annotation"].get(partition, (0, 0, 0, "none"))[3] == "none":
            problems.append(f"{name}: no SPEF was read for {partition}")
    return rows


def summary(mode, corner, flat, problems, misses):
    name = f"{mode} {corner}"
    print(f"\nFLAT TIMING {name}")
    top_spef = flat["annotation"].get("top", (0, 0, 0, "none"))[3]
    if top_spef == "none":
        print("Top parasitics: none. The top's wires are timed without parasitics, so every figure is an estimate.")
    else:
        print(f"Top parasitics: {top_spef}")
    print(f"Partitions: {' '.join(flat['partitions'])}")
    if not flat["partitions"]:
        problems.append(f"{name}: the flat netlist has no tfa_port instance")

    print("\nParasitics")
    table(check_annotation(flat, problems), ["region", "drivers", "without", "in part", "SPEF"])

    print("\nSlack (ps)")
    rows = []
    for delay, check in CHECKS.items():
        worst, tns, worst_path = flat["slack"].get(delay, (None, 0.0, None))
        where = f"{worst_path['start']} -> {worst_path['end']}" if worst_path else "-"
        rows.append([check, show(worst), show(tns), where])
        if worst is not None and worst < 0:
            misses.append(f"{name}: worst {check} slack {worst:.1f} ps, TNS {tns:.1f} ps ({where})")
    table(rows, ["check", "worst", "TNS", "path"])


def boundary(flat):
    print("\nPaths across the partition boundary, worst three of each kind (ps)")
    rows = []
    for kind, title in KINDS.items():
        for delay, check in CHECKS.items():
            paths = {}
            for crossing in flat["boundary"]:
                start = region_of(crossing["start"], flat["partitions"])
                end = region_of(crossing["end"], flat["partitions"])
                if crossing["delay"] != delay or start == end == "top":
                    continue
                seen = "across" if "top" not in (start, end) else "into" if start == "top" else "out_of"
                if seen == kind:
                    paths[(crossing["start"], crossing["end"])] = crossing
            paths = list(paths.values())
            paths.sort(key=lambda crossing: crossing["slack"])
            if not paths:
                rows.append([title, check, "-", "none", "", ""])
            for crossing in paths[:3]:
                pins = " ".join(pin for pin in (crossing["out"], crossing["in"]) if pin != "-")
                rows.append([title, check, show(crossing["slack"]), crossing["start"], crossing["end"], pins])
    table(rows, ["kind", "check", "slack", "start", "end", "partition pin"])


def macros(flat, top):
    print("\nHold into the bank macros (ps)")
    banks = defaultdict(list)
    for name, entry in flat["macros"].items():
        banks[name.split(".", 1)[0]].append((name, entry))
    rows = []
    for bank, entries in sorted(banks.items()):
        held = [(entry[2]["slack"], name, entry) for name, entry in entries if entry[2]]
        late = max(entry[0] for name, entry in entries)
        early = min(entry[1] for name, entry in entries)
        alone = [top["macros"][name][2]["slack"] for name, entry in entries
                 if top and name in top["macros"] and top["macros"][name][2]]
        if held:
            slack, name, entry = min(held)
            rows.append([bank, len(entries), show(slack), show(min(alone) if alone else None), entry[2]["end"],
                         entry[2]["start"], f"{early:.1f}-{late:.1f}"])
        else:
            rows.append([bank, len(entries), "-", "-", "", "", f"{early:.1f}-{late:.1f}"])
    table(rows, ["bank", "macros", "flat", "top alone", "worst pin", "from", "clk early-late"])


# Arrival at a register is taken midway between early and late, so the
# derates do not count as skew, as in the partition's own arrival check. The
# timer lists a divided clock's registers under clk_core as well, so a
# register under several clocks is counted under the one with the fewest.
def arrival(flat, cap):
    print("\nClock arrival at the registers (ps from the clock's source port, midway of early and late)")
    macro_pins = {f"{name}/clk" for name in flat["macros"]}
    owner = {}
    for clock, pins in sorted(flat["registers"].items(), key=lambda item: -len(item[1])):
        for pin, late, early in pins:
            owner[pin] = clock
    rows = []
    for clock, pins in sorted(flat["registers"].items()):
        regions = defaultdict(list)
        for pin, late, early in pins:
            if pin not in macro_pins and owner[pin] == clock:
                regions[region_of(pin, flat["partitions"])].append((late, (late + early) / 2))
        top_mean = None
        if regions.get("top"):
            top_mean = sum(mid for late, mid in regions["top"]) / len(regions["top"])
        for region in ["top"] + sorted(name for name in regions if name != "top"):
            if region not in regions:
                continue
            times = regions[region]
            mids = [mid for late, mid in times]
            mean = sum(mids) / len(mids)
            gap = None if top_mean is None or region == "top" else mean - top_mean
            note = "over the cap" if gap is not None and abs(gap) > cap else ""
            rows.append([clock, region, len(times), show(max(late for late, mid in times)), show(min(mids)),
                         show(mean), show(max(mids)), show(gap), note])
    table(rows, ["clock", "region", "registers", "late max", "mid min", "mid mean", "mid max", "mean - top", ""])


def pin_groups(flat, port):
    for delay, check in (("min", "hold"), ("max", "setup")):
        print(f"\nPartition pin groups: worst {check} slack alone and flat (ps)")
        groups = []
        for block, group, seen in list(port["groups"]) if port else []:
            if seen == delay and group not in groups:
                groups.append(group)
        for block, group, seen in flat["groups"]:
            if seen == delay and group not in groups:
                groups.append(group)
        rows = []
        for group in groups:
            alone = port["groups"].get(("tfa_port", group, delay)) if port else None
            flats = [flat["groups"].get((partition, group, delay)) for partition in flat["partitions"]]
            found = [entry["slack"] for entry in flats if entry]
            worst = min(found) if found else None
            change = worst - alone["slack"] if worst is not None and alone else None
            rows.append([group, show(alone["slack"] if alone else None)] +
                        [show(entry["slack"] if entry else None) for entry in flats] + [show(change)])
        table(rows, ["group", "alone"] + flat["partitions"] + ["flat - alone"])


def unconstrained(mode, corner, flat, port, top, problems):
    known = set(top["unconstrained"]) if top else set()
    alone = port["unconstrained"] if port else set()
    flat_only = []
    for pin in sorted(flat["unconstrained"]):
        region = region_of(pin, flat["partitions"])
        inner = pin.split("/", 1)[1] if region != "top" else pin
        if (region == "top" and pin in known) or (region != "top" and inner in alone):
            continue
        flat_only.append(pin)
    print(f"\nUnconstrained endpoints: {len(flat['unconstrained'])} flat, {len(alone)} in the partition alone, "
          f"{len(known)} in the top alone, {len(flat_only)} only in the flat view")
    for pin in flat_only[:10]:
        print(f"  {pin}")
    if flat_only:
        regions = defaultdict(int)
        for pin in flat_only:
            regions[region_of(pin, flat["partitions"])] += 1
        counts = ", ".join(f"{region} {count}" for region, count in sorted(regions.items()))
        problems.append(f"{mode} {corner}: {len(flat_only)} unconstrained endpoints only in the flat view "
                        f"({counts}), such as {flat_only[0]}")


def session_errors(folder, problems):
    for log in sorted(folder.glob("*.log")):
        with open(log, errors="replace") as handle:
            for line in handle:
                if ERROR.match(line):
                    problems.append(f"{log.name}: {line.strip()}")
                    break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the sessions' reports, VIEW.MODE.CORNER.txt and .log")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--cap", type=float, default=120.0, help="mean arrival between the levels, reported here and judged path by path by the clock arrival check")
    parser.add_argument("--pending", help="the pending list; a slack miss listed there under --key is reported, not failed")
    parser.add_argument("--key", default="flat-timing")
    args = parser.parse_args()

    problems = []
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            reports = {}
            for view in VIEWS:
                file = args.folder / f"{view}.{mode}.{corner}.txt"
                log = args.folder / f"{view}.{mode}.{corner}.log"
                if not log.exists():
                    problems.append(f"missing {log}")
                try:
                    reports[view] = read_report(file)
                except (OSError, ValueError) as error:
                    problems.append(str(error))
            flat = reports.get("flat")
            if not flat:
                continue
            summary(mode, corner, flat, problems, misses)
            boundary(flat)
            macros(flat, reports.get("top"))
            arrival(flat, args.cap)
            pin_groups(flat, reports.get("port"))
            unconstrained(mode, corner, flat, reports.get("port"), reports.get("top"), problems)
            for view in ("port", "top"):
                if view in reports:
                    check_annotation(reports[view], problems)
    if args.folder.is_dir():
        session_errors(args.folder, problems)
    else:
        problems.append(f"missing folder {args.folder}")

    listed = False
    if args.pending:
        with open(args.pending) as handle:
            listed = any(line.split()[:1] == [args.key] for line in handle)
    print()
    for miss in misses:
        print(f"{'PENDING' if listed else 'FAIL'} {miss}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or (misses and not listed):
        print("flat timing: FAIL")
        return 1
    if misses:
        print(f"flat timing: OPEN, listed as {args.key}")
        return 0
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
