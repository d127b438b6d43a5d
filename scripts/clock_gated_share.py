#!/usr/bin/env python3
"""Share of the core clock's edges that reach each SRAM clock pin, from the power check's activity."""

import argparse
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO_CLOCK = re.compile(r"^(.+)\.u_macro\.(clk|wclk|rclk)$")


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            # The file ends with the Tcl that applies the entries.
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line)
            if not match:
                raise SystemExit(f"clock_gated_share: FAIL, line {number} of {path} is not an activity entry")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise SystemExit(f"clock_gated_share: FAIL, {path} holds no activity entry")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run with the power check")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--pins", type=int, default=15, help="SRAM clock pins the design has")
    parser.add_argument("--ungated", action="store_true", help="expect every pin to take every edge")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    if args.clock not in rates or rates[args.clock] <= 0:
        print(f"clock_gated_share: FAIL, no activity on the clock port {args.clock}")
        return 1
    clock = rates[args.clock]
    pins = sorted(name for name in rates if MACRO_CLOCK.match(name))
    failed = len(pins) != args.pins
    total = 0.0
    for name in pins:
        share = rates[name] / clock
        total += share
        gated = share < 0.999
        if gated == args.ungated:
            failed = True
        print(f"clock_gated_share: {name} {100 * share:.1f}% of the clock's edges")
    verdict = "FAIL" if failed else "PASS"
    mean = 100 * total / len(pins) if pins else 0.0
    print(f"clock_gated_share: {verdict}, {len(pins)} SRAM clock pins (expected {args.pins}), "
          f"{mean:.1f}% of the edges on average, {'ungated' if args.ungated else 'gated'} expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
