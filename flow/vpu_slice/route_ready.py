#!/usr/bin/env python3
"""Whether a global route is fit for detailed routing: no overflow, and setup and hold nearly met."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--metrics", required=True, help="metrics JSON of the global-route stage")
    parser.add_argument("--congestion", required=True, help="congestion report of the global router")
    parser.add_argument("--least-setup", type=float, default=-0.1, help="worst setup slack allowed, ns")
    parser.add_argument("--least-hold", type=float, default=0.0, help="worst hold slack allowed, ns")
    arguments = parser.parse_args()

    faults = []
    # The router writes the congestion report only where some edge overflows.
    if os.path.exists(arguments.congestion) and os.path.getsize(arguments.congestion):
        with open(arguments.congestion) as report:
            edges = sum(1 for line in report if line.startswith("violation type"))
        faults.append(f"overflow on {edges} gcell edges ({arguments.congestion})")

    try:
        with open(arguments.metrics) as metrics_file:
            metrics = json.load(metrics_file)
        setup = float(metrics["globalroute__timing__setup__ws"])
        hold = float(metrics["globalroute__timing__hold__ws"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the global-route figures: {error}")
        return 1
    if setup < arguments.least_setup:
        faults.append(f"setup slack {setup:.3f} ns below {arguments.least_setup} ns")
    if hold < arguments.least_hold:
        faults.append(f"hold slack {hold:.3f} ns below {arguments.least_hold} ns")

    if faults:
        print("FAIL " + "; ".join(faults))
        return 1
    print(f"PASS no overflow, setup slack {setup:.3f} ns, hold slack {hold:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
