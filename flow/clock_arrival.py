#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


# Skew is judged between the midways of early and late arrival, so the OCV
# derates, which time both ends apart, do not count as skew.
def midway(late, early):
    return (float(late) + float(early)) / 2


# The timer lists a divided clock's registers under its master as well, so a
# register under several clocks belongs to the one with the fewest, and a
# path counts only where each end lies in its own clock's domain. A path end
# that is no register (a lockup latch) keeps the path's clock.
def read_report(path):
    header = None
    listed = defaultdict(list)
    ports = {}
    lines = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "mode" and len(fields) == 4:
                header = f"{fields[1]} {fields[3]}"
            elif fields[0] == "register" and len(fields) == 6:
                clock, port, pin, late, early = fields[1:6]
                ports[clock] = port
                listed[clock].append((float(late), float(early), pin))
            elif fields[0] == "path" and len(fields) == 10:
                lines.append(fields[1:10])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    if header is None or not listed:
        raise ValueError(f"{path}: no arrival data")

    owner = {}
    for clock in sorted(listed, key=lambda name: -len(listed[name])):
        for late, early, pin in listed[clock]:
            owner[pin] = clock
    registers = defaultdict(list)
    for clock, pins in listed.items():
        for late, early, pin in pins:
            if owner[pin] == clock:
                registers[clock].append((late, early, pin))

    paths = defaultdict(list)
    for launch, capture, delay, launch_pin, launch_late, launch_early, capture_pin, capture_late, capture_early in lines:
        # a lockup latch is no edge-triggered register, and keeps the path's clock
        if owner.get(launch_pin, launch) != launch or owner.get(capture_pin, capture) != capture:
            continue
        paths[(launch, capture)].append((midway(launch_late, launch_early),
                                         midway(capture_late, capture_early), launch_pin, capture_pin))
    return header, registers, ports, paths


# The partition instance a register lies in, or None for the design's own
# level. Without a pattern every register counts as one partition's.
def region_of(pin, args):
    if args.partitions is None:
        return "partition"
    match = re.match(args.partitions, pin)
    return match.group(1) if match else None


# Limit for two registers: the partition's skew when both lie in one
# partition, the hierarchy's otherwise.
def skew_limit(first, second, args):
    region = region_of(first, args)
    if region is not None and region == region_of(second, args):
        return args.skew
    return args.hierarchy_skew


def check(path, args):
    header, registers, ports, paths = read_report(path)
    failures = []
    print(f"\n{header}")
    print(f"{'domain':<14}{'region':<10}{'registers':>10}{'late max':>10}{'cap':>6}{'mid min':>9}{'mid max':>9}"
          f"{'spread':>8}{'limit':>7}")
    for clock, pins in sorted(registers.items()):
        cap = args.core_insertion if ports[clock] == args.core_port else args.divided_insertion
        late = [pin[0] for pin in pins]
        if max(late) > cap:
            worst = max(pins)
            failures.append(("insertion", f"{header}: {clock} insertion {worst[0]:.1f} ps at {worst[2]} is over {cap:.0f}"))
        groups = {}
        for pin in pins:
            groups.setdefault(region_of(pin[2], args), []).append(pin)
        rows = [(region, members, args.skew) for region, members in sorted(groups.items(), key=lambda item: str(item[0]))
                if region is not None]
        if args.partitions is not None:
            rows.append(("all", pins, args.hierarchy_skew))
        for region, members, limit in rows:
            mid = [midway(pin[0], pin[1]) for pin in members]
            spread = max(mid) - min(mid)
            lowest = members[mid.index(min(mid))][2]
            highest = members[mid.index(max(mid))][2]
            print(f"{clock:<14}{region:<10}{len(members):>10}{max(pin[0] for pin in members):>10.1f}{cap:>6.0f}"
                  f"{min(mid):>9.1f}{max(mid):>9.1f}{spread:>8.1f}{limit:>7.0f}")
            if spread > limit:
                name = clock if region in ("partition", "all") else f"{clock} in {region}"
                failures.append(("skew", f"{header}: {name} spread {spread:.1f} ps ({lowest} {min(mid):.1f} to "
                                         f"{highest} {max(mid):.1f}) is over {limit:.0f}"))

    print(f"{'launch':<14}{'capture':<14}{'paths':>7}{'launch ps':>16}{'capture ps':>16}{'skew':>8}{'misses':>8}")
    for (launch, capture), ends in sorted(paths.items()):
        worst = max(ends, key=lambda end: abs(end[1] - end[0]))
        skew = worst[1] - worst[0]
        misses = {(end[2], end[3]): end for end in ends if abs(end[1] - end[0]) > skew_limit(end[2], end[3], args)}
        misses = list(misses.values())
        launch_range = f"{min(e[0] for e in ends):.1f}-{max(e[0] for e in ends):.1f}"
        capture_range = f"{min(e[1] for e in ends):.1f}-{max(e[1] for e in ends):.1f}"
        print(f"{launch:<14}{capture:<14}{len(ends):>7}{launch_range:>16}{capture_range:>16}{skew:>8.1f}{len(misses):>8}")
        for end in sorted(misses, key=lambda end: -abs(end[1] - end[0]))[:args.listed]:
            failures.append(("skew", f"{header}: {launch} -> {capture} skew {end[1] - end[0]:.1f} ps ({end[2]} to {end[3]}) "
                                     f"is over {skew_limit(end[2], end[3], args):.0f}"))
        if len(misses) > args.listed:
            failures.append(("skew", f"{header}: {launch} -> {capture} {len(misses) - args.listed} more paths over "
                                     f"their limit"))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--core-port", default="clk_core")
    parser.add_argument("--core-insertion", type=float, default=645.0)
    parser.add_argument("--divided-insertion", type=float, default=765.0)
    parser.add_argument("--skew", type=float, default=60.0, help="skew limit inside a partition")
    parser.add_argument("--hierarchy-skew", type=float, default=120.0, help="skew limit across the hierarchy")
    parser.add_argument("--partitions", help="regular expression whose first group names a register's partition "
                        "instance; registers it does not match lie in the design's own level")
    parser.add_argument("--listed", type=int, default=20, help="misses listed for each pair of clocks")
    parser.add_argument("--pending", help="the pending list; a miss listed there under KEY-insertion or KEY-skew "
                        "is reported, not failed")
    parser.add_argument("--key", default="clock-arrival")
    args = parser.parse_args()

    failures = []
    unread = []
    for path in args.reports:
        try:
            failures += check(path, args)
        except (OSError, ValueError) as error:
            unread.append(str(error))
    listed = set()
    if args.pending:
        with open(args.pending) as handle:
            listed = {line.split()[0] for line in handle if line.split() and not line.startswith("#")}
    print()
    failed = len(unread)
    for category, failure in failures:
        key = f"{args.key}-{category}"
        if key in listed and not unread:
            print(f"PENDING {failure} (listed as {key})")
        else:
            print(f"FAIL {failure}")
            failed += 1
    for problem in unread:
        print(f"FAIL {problem}")
    if failures and not failed:
        print("clock arrival: OPEN, every miss listed")
        return 0
    print("clock arrival: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
