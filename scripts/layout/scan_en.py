"""Shift cycles for which scan_en must be settled before a capture edge and
held after it, from the slow and fast sessions of scan_en.tcl."""

import argparse
import math
import sys


def read_session(path):
    values = {}
    with open(path) as table:
        for line in table:
            name, value = line.split("\t")
            values[name] = float(value)
    for name in ("endpoints", "latest_ns", "earliest_ns", "setup_slack_ns", "hold_slack_ns", "period_ns"):
        if name not in values:
            raise SystemExit(f"SCAN_EN FAIL: {path} has no {name}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--settle", type=int, required=True)
    parser.add_argument("--hold", type=int, required=True)
    args = parser.parse_args()

    slow = read_session(args.slow)
    fast = read_session(args.fast)
    period = slow["period_ns"]

    # scan_en changing at input delay 0 meets setup with the slack left, so
    # it must have changed period - slack before the capture edge
    lead = period - slow["setup_slack_ns"]
    settle = max(1, math.ceil(lead / period))

    # and a hold slack below 0 is the time after the edge before it may change
    lag = -fast["hold_slack_ns"]
    hold = max(0, math.ceil(lag / period))

    print(f"scan_en endpoints {int(slow['endpoints'])}, arrival {slow['earliest_ns']:.3f} to "
          f"{slow['latest_ns']:.3f} ns at slow and {fast['earliest_ns']:.3f} to {fast['latest_ns']:.3f} ns at fast")
    print(f"setup slack {slow['setup_slack_ns']:.3f} ns at slow, hold slack {fast['hold_slack_ns']:.3f} ns at fast, "
          f"shift period {period:g} ns")
    print(f"settled {lead:.3f} ns before the capture edge: {settle} shift cycle(s), stated {args.settle}")
    print(f"held {max(lag, 0.0):.3f} ns after the capture edge: {hold} shift cycle(s), stated {args.hold}")
    if settle <= args.settle and hold <= args.hold:
        print("SCAN_EN PASS")
        return 0
    print("SCAN_EN FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
