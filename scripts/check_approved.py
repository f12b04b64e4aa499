#!/usr/bin/env python3
"""Report the instances of a netlist, DEF or database whose cell is not on the approved list."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "logic", "wand", "wor", "specparam", "defparam", "genvar", "timeunit",
                "timeprecision"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NAMED = re.compile(rf"^\.{IDENTIFIER}\s*\(.*\)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)


class ParseError(Exception):
    pass


def read_approved(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line.split()[0])
    if not names:
        raise ParseError(f"{path}: empty approved list")
    return names


def closes_at_end(part):
    depth = 0
    for position, char in enumerate(part):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0 and char == ")":
            return position == len(part) - 1
    return False


def connections_readable(text):
    """True if the port list is a comma-separated list of balanced connections, all named or all by position."""
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
            if depth < 0:
                return False
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    if depth != 0:
        return False
    parts.append(text[start:])
    parts = [part.strip() for part in parts]
    if all(part.startswith(".") for part in parts):
        return all(NAMED.match(part) and closes_at_end(part) for part in parts)
    return all(part and not part.startswith(".") and " " not in part.replace(" [", "[").strip() for part in parts)


def verilog_cells(path):
    """{instance path: cell} of the leaf instances, flattened from the top module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if "endmodule" not in text:
        raise ParseError(f"{path}: no module")

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise ParseError(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found or not connections_readable(found.group(3)):
                raise ParseError(f"{path}: module {name}: cannot read '{statement[:80]}'")
            instances.append((found.group(2), found.group(1)))
        modules[name] = instances

    leftover = re.sub(rf"\bmodule\s+{IDENTIFIER}.*?\bendmodule\b", " ", text, flags=re.S)
    leftover = re.sub(r"`\w+[^\n]*", " ", leftover)
    if leftover.strip():
        raise ParseError(f"{path}: text outside a module: '{leftover.strip()[:80]}'")

    used = {cell for instances in modules.values() for _, cell in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {tops}")

    cells = {}

    def walk(module, prefix):
        for instance, cell in modules[module]:
            if cell in modules:
                walk(cell, f"{prefix}{instance}/")
            else:
                cells[prefix + instance] = cell

    walk(tops[0], "")
    return cells


def def_cells(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: cannot read component '{' '.join(words)[:80]}'")
        cells[words[1]] = words[2]
    if len(cells) != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS says {section.group(1)}, found {len(cells)}")
    return cells


def database_cells(path):
    """Write the database as DEF with the layout tool of the flow, then read that."""
    executable = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        written = Path(scratch) / "design.def"
        script = Path(scratch) / "write.tcl"
        script.write_text(f"read_db {{{Path(path).resolve()}}}\nwrite_def {{{written}}}\nexit\n")
        result = subprocess.run([executable, "-no_init", "-exit", str(script)], capture_output=True, text=True)
        if result.returncode != 0 or not written.exists():
            raise ParseError(f"{path}: {executable} could not write it as DEF:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return def_cells(written)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", required=True, help="approved.txt from approved_cells.py")
    parser.add_argument("designs", nargs="+", help="netlists (.v), DEF files or databases (.odb)")
    args = parser.parse_args()

    failed = False
    try:
        approved = read_approved(args.approved)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        return 1

    for design in args.designs:
        try:
            suffix = Path(design).suffix
            if suffix in (".v", ".sv"):
                cells = verilog_cells(design)
            elif suffix == ".def":
                cells = def_cells(design)
            elif suffix == ".odb":
                cells = database_cells(design)
            else:
                raise ParseError(f"{design}: unknown kind of file")
        except (OSError, ParseError, UnicodeDecodeError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if not cells:
            print(f"FAIL {design}: no instances")
            failed = True
            continue
        outside = {instance: cell for instance, cell in cells.items() if cell not in approved}
        if outside:
            failed = True
            counts = Counter(outside.values())
            print(f"FAIL {design}: {len(outside)} of {len(cells)} instances outside the approved list")
            for cell, count in sorted(counts.items()):
                examples = sorted(instance for instance, name in outside.items() if name == cell)[:3]
                print(f"  {cell}: {count} ({', '.join(examples)})")
        else:
            print(f"PASS {design}: {len(cells)} instances, all on the approved list")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
