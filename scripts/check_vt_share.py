#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt_share.py
# SLVT share of the cells in a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0

VT_SUFFIX = re.compile(r"_ASAP7_\w+?_(SL|L|R)$")

# Fill, tap and decap cells carry no logic and take no threshold swap. In a
# routed netlist the fill cells alone outnumber the rest, so they are left
# out of the share.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify",
    "generate", "endgenerate", "always", "initial", "function", "endfunction", "task", "endtask",
}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(")
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)")


class ReadError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(paths):
    """Instance masters of every module, one count per master."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            body = match.group(0)
            name = MODULE.match(body).group(1)
            # The header ends at the first semicolon, after the port list.
            statements = body[body.index(";") + 1:].split(";")
            masters = Counter()
            for statement in statements:
                found = INSTANCE.match(statement.strip())
                if found and found.group(1) not in KEYWORDS:
                    masters[found.group(1)] += 1
            # A black-box stub of a module yields to its full netlist.
            if name not in modules or sum(masters.values()) > sum(modules[name].values()):
                modules[name] = masters
    return modules


def flatten(modules, top):
    """Leaf cell counts below top, each submodule counted once per instance."""
    totals = Counter()
    cache = {}

    def count(name, path):
        if name in cache:
            return cache[name]
        if name in path:
            raise ReadError(f"module {name} instantiates itself")
        result = Counter()
        for master, number in modules[name].items():
            if modules.get(master):
                for leaf, leaf_number in count(master, path | {name}).items():
                    result[leaf] += leaf_number * number
            else:
                result[master] += number
        cache[name] = result
        return result

    totals.update(count(top, frozenset()))
    return totals


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a Verilog netlist.")
    parser.add_argument("netlists", nargs="+", help="netlists, the top module first or given by --top")
    parser.add_argument("--top", help="top module (default: the module that no other one instantiates)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlists)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 2
    if not modules:
        print(f"FAIL  no module in {' '.join(args.netlists)}")
        return 2
    if args.top:
        top = args.top
        if top not in modules:
            print(f"FAIL  module {top} is not in the netlists")
            return 2
    else:
        used = {master for masters in modules.values() for master in masters}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            print(f"FAIL  {len(tops)} top modules ({' '.join(tops)}), name one with --top")
            return 2
        top = tops[0]

    try:
        cells = flatten(modules, top)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 2
    by_vt = Counter()
    others = Counter()
    for master, number in cells.items():
        match = VT_SUFFIX.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            by_vt[match.group(1)] += number
        else:
            others[master] += number
    total = sum(by_vt.values())
    if total == 0:
        print(f"FAIL  {top} holds no standard cell with a threshold suffix")
        return 2

    share = 100.0 * by_vt["SL"] / total
    print(f"{top}: {total} standard cells, SLVT {by_vt['SL']}, LVT {by_vt['L']}, RVT {by_vt['R']}")
    if others:
        print(f"{top}: {sum(others.values())} other instances, macros and physical cells, not counted "
              f"({', '.join(f'{number} {master}' for master, number in sorted(others.items()))})")
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.2f} % of cells (limit {args.limit:g} %)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
