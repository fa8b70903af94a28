#!/usr/bin/env python3
import argparse
import re
import sys

# The top's SDC counts the MAC budgets from the partition's clk_mac tree as
# its timing views give it. A view written since then must give the same
# figure, or the top is constrained to a partition that no longer exists.


def sdc_figures(path):
    with open(path) as handle:
        match = re.search(r"^set mac_tree \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise ValueError(f"{path}: no 'set mac_tree' line")
    words = match.group(1).split()
    return {corner: float(value) for corner, value in zip(words[::2], words[1::2])}


def view_figure(path, clock):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == clock:
                return float(fields[3])
    raise ValueError(f"{path}: no line for {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--views", required=True, help="folder of the partition's views")
    parser.add_argument("--clock", default="clk_mac")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    failed = 0
    try:
        figures = sdc_figures(args.sdc)
        for corner in ("slow", "typical", "fast"):
            if corner not in figures:
                raise ValueError(f"{args.sdc}: mac_tree has no {corner} figure")
            measured = view_figure(f"{args.views}/tfa_port_{corner}.latency", args.clock)
            verdict = "ok" if abs(measured - figures[corner]) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{corner}: {args.clock} tree {measured:.1f} ps in the view, {figures[corner]:.1f} ps in the SDC {verdict}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print("partition views against the top's SDC: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
