#!/usr/bin/env python3
"""Enable duty and clock-pin power of each SRAM clock pin, from the workload run's DUTY lines."""

import argparse
import re
import sys
from pathlib import Path

DUTY = re.compile(r"^DUTY (\S+) enabled (\d+) edges (\d+) cycles (\d+)$")
PINS = 15


def read_duties(log):
    pins = []
    for line in Path(log).read_text().splitlines():
        match = DUTY.match(line.strip())
        if match:
            name, enabled, edges, cycles = match.groups()
            pins.append((name, int(enabled), int(edges), int(cycles)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run with tb/macro_duty.sv bound into dpt")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--edge-energy-pj", type=float, default=1.345,
                        help="energy that a macro view charges its clock pin at each edge")
    parser.add_argument("--ungated", action="store_true",
                        help="every pin sees every core edge (revisions A, B and B1)")
    args = parser.parse_args()

    pins = read_duties(args.log)
    if len(pins) != PINS:
        print(f"FAIL macro duty: {len(pins)} DUTY lines in {args.log}, {PINS} expected")
        return 1

    # Both edges of each pulse that reaches the pin are charged.
    pin_mw = 2 * args.edge_energy_pj / args.period_ns
    failures = []
    total_duty = 0.0
    print(f"{'pin':16} {'enabled':>8} {'edges':>8} {'cycles':>8} {'duty':>7} {'mW':>6}")
    for name, enabled, edges, cycles in pins:
        if cycles == 0:
            failures.append(f"{name} saw no core cycle out of reset")
            continue
        expected = cycles if args.ungated else enabled
        if edges != expected:
            failures.append(f"{name} had {edges} clock edges in {cycles} cycles with {enabled} enabled")
        duty = edges / cycles
        total_duty += duty
        print(f"{name:16} {enabled:8d} {edges:8d} {cycles:8d} {duty:7.4f} {duty * pin_mw:6.3f}")

    for failure in failures:
        print(f"FAIL macro duty: {failure}")
    if failures:
        return 1
    print(f"PASS macro duty: clock pins at {total_duty:.3f} of {PINS} pins' edges, {total_duty * pin_mw:.2f} mW "
          f"against {PINS * pin_mw:.2f} mW ungated ({pin_mw:.3f} mW a pin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
