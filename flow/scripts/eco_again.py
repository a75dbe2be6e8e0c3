#!/usr/bin/env python3
"""Decides whether the post-route stage runs a further round on its own output.

Reads the status line that the stage's extract phase writes beside its extraction (eco_route.tcl):

    slew N capacitance N hold PS

Exit 0: a further round is due (a slew or capacitance violation, or hold slack under 0 ps over both corners).
Exit 1: none is due. Exit 2: the file is missing or its line can't be read, which stops the stage.
"""
import re
import sys

LINE = re.compile(r"^slew (\d+) capacitance (\d+) hold (-?\d+(?:\.\d+)?)$")


def main(argv):
    if len(argv) != 2:
        print("usage: eco_again.py STATUS_FILE", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        print(f"eco_again: {error}", file=sys.stderr)
        return 2
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        print(f"eco_again: {argv[1]} does not hold one status line: {lines!r}", file=sys.stderr)
        return 2
    slew, capacitance, hold = int(match[1]), int(match[2]), float(match[3])
    again = slew > 0 or capacitance > 0 or hold < 0
    print(f"eco_again: {slew} slew and {capacitance} capacitance violations, hold {hold:+.2f} ps: "
          + ("a further round is due" if again else "no further round"))
    return 0 if again else 1


if __name__ == "__main__":
    # Any fault stops the stage: exit 1 would skip the further round
    try:
        sys.exit(main(sys.argv))
    except Exception as error:
        print(f"eco_again: {error!r}", file=sys.stderr)
        sys.exit(2)
