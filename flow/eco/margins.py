#!/usr/bin/env python3
"""Compare the ECO timing session's endpoint slacks with sign-off's, or the analysis's prediction with the routed ECO.

The session (flow/eco/analysis.tcl, endpoints.tsv) times the functional and the shift paths together with the
flow's constraints. Sign-off times each mode alone; its slack rows are read from timing/MODE/CORNER/sta.tsv of a
sign-off run folder, setup at the slow corner and hold at the fast corner, and the worse of the two modes is taken
for each endpoint. A positive difference (session minus sign-off) means the session reads more slack than sign-off
does, by which much an ECO margin must exceed the goal. With --routed in place of --signoff, the analysis's
predicted.tsv is compared with the apply step's routed.tsv, which shows what the estimated wires of merged nets
missed.

Exit status: 0 when the comparison is made, 1 when an input is missing, unreadable, or too few endpoints match.
"""
import argparse
import math
import sys
from pathlib import Path

CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def read_signoff(folder):
    worst = {"max": {}, "min": {}}
    for mode in MODES:
        for side, corner in CORNERS.items():
            path = Path(folder) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise SystemExit(f"margins: no sign-off timing table {path}")
            rows = 0
            for line in path.read_text().splitlines():
                field = line.split("\t")
                if field[0] != "slack" or field[1] != side:
                    continue
                if len(field) < 6:
                    raise SystemExit(f"margins: unreadable slack row in {path}: {line!r}")
                slack = float(field[4])
                end = field[5]
                worst[side][end] = min(slack, worst[side].get(end, math.inf))
                rows += 1
            if rows == 0:
                raise SystemExit(f"margins: no {side} slack rows in {path}")
    return worst


def read_session(path):
    setup, hold = {}, {}
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[1].split("\t")[:3] != ["endpoint", "setup", "hold"]:
        raise SystemExit(f"margins: {path} is not an endpoint table of the ECO session")
    for line in lines[2:]:
        field = line.split("\t")
        if len(field) != 3:
            raise SystemExit(f"margins: unreadable row in {path}: {line!r}")
        end, late, early = field
        if late != "-":
            setup[end] = float(late)
        hold[end] = float(early)
    return setup, hold


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(label, session, signoff, near, reference):
    common = sorted(set(session) & set(signoff))
    if len(common) < 0.9 * len(signoff):
        raise SystemExit(f"margins: {label}: only {len(common)} of {len(signoff)} {reference} endpoints are in the session")
    diff = [session[end] - signoff[end] for end in common]
    close = [session[end] - signoff[end] for end in common if signoff[end] < near]
    optimistic = max(diff)
    end = common[diff.index(optimistic)]
    print(f"{label}: {len(common)} endpoints matched of {len(signoff)} in {reference}")
    print(f"  session minus {reference}: min {min(diff):+.4f}, median {percentile(diff, 0.5):+.4f}, "
          f"99th percentile {percentile(diff, 0.99):+.4f}, max {optimistic:+.4f} ns (at {end})")
    if close:
        print(f"  endpoints under {near} ns in {reference}: {len(close)}, session minus {reference} max {max(close):+.4f} ns")
    print(f"  worst: session {min(session[e] for e in common):.4f} ns, {reference} {min(signoff.values()):.4f} ns")
    return optimistic, (max(close) if close else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--session", required=True, help="endpoints.tsv of the ECO analysis")
    against = parser.add_mutually_exclusive_group(required=True)
    against.add_argument("--signoff", help="sign-off run folder of the same layout")
    against.add_argument("--routed", help="routed.tsv of the ECO's apply step")
    parser.add_argument("--near-setup", type=float, default=1.0, help="setup slack under which endpoints count as near")
    parser.add_argument("--near-hold", type=float, default=0.2, help="hold slack under which endpoints count as near")
    args = parser.parse_args()
    if not Path(args.session).is_file():
        raise SystemExit(f"margins: no session table {args.session}")
    setup, hold = read_session(args.session)
    if args.signoff:
        reference = read_signoff(args.signoff)
        label = "sign-off"
    else:
        if not Path(args.routed).is_file():
            raise SystemExit(f"margins: no routed table {args.routed}")
        late, early = read_session(args.routed)
        reference = {"max": late, "min": early}
        label = "routed"
    compare("setup, slow corner", setup, reference["max"], args.near_setup, label)
    compare("hold, fast corner", hold, reference["min"], args.near_hold, label)
    return 0


if __name__ == "__main__":
    sys.exit(main())
