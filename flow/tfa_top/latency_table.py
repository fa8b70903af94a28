#!/usr/bin/env python3
import argparse
import sys

# The integration notes' clock latency table, from the view sessions of the
# routed top: one latency file a corner, "group clock registers low high mean".

PORTS = {
    "fabric": "fab_valid, fab_data, fab_sop, fab_eop, fab_ready",
    "sync_pulse": "sync_pulse",
    "mac0": "mac0_*", "mac1": "mac1_*", "mac2": "mac2_*", "mac3": "mac3_*",
    "cfg": "cfg_*",
}


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in PORTS:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            group, clock, count = fields[0], fields[1], int(fields[2])
            rows[group] = (clock, count, *map(float, fields[3:]))
    missing = sorted(set(PORTS) - set(rows))
    if missing:
        raise ValueError(f"{path}: no figures for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--run", required=True, help="run name for the table's caption")
    args = parser.parse_args()
    try:
        slow = read(args.slow)
        fast = read(args.fast)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    print(f".. list-table:: Clock arrival at the port registers, run {args.run}")
    print("   :header-rows: 1")
    print("   :widths: 30 12 15 15 14 14")
    print()
    for cell in ("Ports", "Clock", "Slow, lowest to highest (ps)", "Fast, lowest to highest (ps)",
                 "Mean, slow (ps)", "Mean, fast (ps)"):
        print(f"   {'*' if cell == 'Ports' else ' '} - {cell}")
    for group, ports in PORTS.items():
        clock, _, slow_low, slow_high, slow_mean = slow[group]
        _, _, fast_low, fast_high, fast_mean = fast[group]
        print(f"   * - {ports}")
        print(f"     - {clock}")
        print(f"     - {slow_low:.1f} to {slow_high:.1f}")
        print(f"     - {fast_low:.1f} to {fast_high:.1f}")
        print(f"     - {slow_mean:.1f}")
        print(f"     - {fast_mean:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
