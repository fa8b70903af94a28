#!/usr/bin/env python3
"""Router DRC gate: the detailed router's violation report of a level must be empty."""
import argparse
import re
import sys


def count_violations(path):
    count = 0
    kinds = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*violation type:\s*(\S+)", line)
            if match:
                count += 1
                kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    return count, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the detailed router's violation report")
    parser.add_argument("--pending", help="the pending list; a row LEVEL-router-drc reports a miss instead of failing")
    arguments = parser.parse_args()

    count, kinds = count_violations(arguments.report)
    listed = set()
    if arguments.pending:
        with open(arguments.pending) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    print("%s router_drc_violations %d" % (arguments.level, count))
    for kind in sorted(kinds):
        print("%s router_drc %s %d" % (arguments.level, kind, kinds[kind]))
    key = "%s-router-drc" % arguments.level
    if count and key in listed:
        print("PENDING %s: %d violations" % (key, count))
    elif count:
        print("FAIL %s: %d violations" % (key, count))
        return 1
    print("%s route check passed" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
