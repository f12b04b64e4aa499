#!/usr/bin/env python3
"""Fail unless a sign-off run's report was made on the present DEF, so that its parasitics fit the layout."""

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("def_path", metavar="def", help="routed DEF, named as the run's configuration names it")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as report:
            inputs = json.load(report).get("inputs", {})
        digest = hashlib.sha256()
        with open(arguments.def_path, "rb") as layout:
            for block in iter(lambda: layout.read(1 << 20), b""):
                digest.update(block)
        checksum = digest.hexdigest()
    except (OSError, ValueError) as error:
        print(f"FAIL sign-off inputs: {error}")
        return 1

    if arguments.def_path not in inputs:
        print(f"FAIL sign-off inputs: {arguments.report} does not list {arguments.def_path}")
        return 1
    if inputs[arguments.def_path] != checksum:
        print(f"FAIL sign-off inputs: {arguments.report} was made on another {arguments.def_path}")
        return 1
    print(f"{arguments.report} was made on the present {arguments.def_path} (sha256 {checksum[:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
