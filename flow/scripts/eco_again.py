#!/usr/bin/env python3
"""Decides whether the post-route stage runs a further round on its own output, and which round it keeps.

Reads the status lines that the stage's extract phase writes beside its extraction (eco_route.tcl):

    slew N capacitance N hold PS

    eco_again.py STATUS          exit 0: a further round is due (a slew or capacitance violation, or hold slack
                                 under 0 ps over both corners); exit 1: none is due
    eco_again.py --worse FIRST SECOND
                                 exit 0: the second round's result is worse than the first's, which is kept;
                                 exit 1: the second round's result is kept
Exit 2, in either form: a file is missing or its line can't be read, which stops the stage.

A result is worse when it fails more items, counting each slew and capacitance violation and negative hold slack as
one, or fails as many with less hold slack where that slack is negative.
"""
import re
import sys

LINE = re.compile(r"^slew (\d+) capacitance (\d+) hold (-?\d+(?:\.\d+)?)$")


class StatusError(Exception):
    pass


def read_status(path):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise StatusError(str(error))
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise StatusError(f"{path} does not hold one status line: {lines!r}")
    return int(match[1]), int(match[2]), float(match[3])


def badness(status):
    slew, capacitance, hold = status
    return slew + capacitance + (1 if hold < 0 else 0), -min(hold, 0.0)


def describe(status):
    slew, capacitance, hold = status
    return f"{slew} slew and {capacitance} capacitance violations, hold {hold:+.2f} ps"


def main(argv):
    try:
        if len(argv) == 2:
            status = read_status(argv[1])
            slew, capacitance, hold = status
            again = slew > 0 or capacitance > 0 or hold < 0
            print(f"eco_again: {describe(status)}: " + ("a further round is due" if again else "no further round"))
            return 0 if again else 1
        if len(argv) == 4 and argv[1] == "--worse":
            first, second = read_status(argv[2]), read_status(argv[3])
            worse = badness(second) > badness(first)
            print(f"eco_again: first round {describe(first)}, second round {describe(second)}: "
                  + ("the first round is kept" if worse else "the second round is kept"))
            return 0 if worse else 1
    except StatusError as error:
        print(f"eco_again: {error}", file=sys.stderr)
        return 2
    print("usage: eco_again.py STATUS | eco_again.py --worse FIRST SECOND", file=sys.stderr)
    return 2


if __name__ == "__main__":
    # Any fault stops the stage: exit 1 would skip the further round or keep the second
    try:
        sys.exit(main(sys.argv))
    except Exception as error:
        print(f"eco_again: {error!r}", file=sys.stderr)
        sys.exit(2)
