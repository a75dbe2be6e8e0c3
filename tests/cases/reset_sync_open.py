#!/usr/bin/env python3
"""Bad input for scripts/reset_xcheck.py: a netlist copy whose core reset synchroniser output flop has its D pin open.

    python3 tests/cases/reset_sync_open.py NETLIST.v COPY.v
    python3 scripts/reset_xcheck.py COPY.v      # must fail
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist from Yosys or from write_verilog")
    parser.add_argument("output")
    parser.add_argument("--flop", default="core_reset_synchroniser.reset", help="instance name prefix")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    pattern = re.compile(r"(?<=\s)(\\" + re.escape(arguments.flop) + r"\S*\s+\()(.*?)(\);)", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances named {arguments.flop}*, expected one")
    match = matches[0]

    # The open input floats, so the flop takes X at every edge and the core reset stays unknown
    body, count = re.subn(r"\.D\((?:\\\S+\s*|[^()]*)\)", ".D()", match.group(2))
    if count != 1:
        raise SystemExit(f"{match.group(1).split()[0]} has no D pin")
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"D pin of {match.group(1).split()[0]} left open")


if __name__ == "__main__":
    main()
