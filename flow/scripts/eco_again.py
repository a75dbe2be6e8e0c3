#!/usr/bin/env python3
"""Decides whether the post-route stage runs a further round on its own output, and which round it keeps.

Reads the status line that the stage's extract phase writes beside its extraction (eco_route.tcl):

    slew N capacitance N hold PS setup PS

    eco_again.py STATUS
        exit 0: a further round is due (a slew or capacitance violation, or hold slack under 0 ps over both corners)
        exit 1: none is due
    eco_again.py --worse FIRST SECOND FIRST_ROUTING SECOND_ROUTING
        exit 0: the second round's result is worse than the first's, which is kept
        exit 1: the second round's result is kept
Exit 2, in either form: a file is missing or can't be read, which stops the stage.

The rounds are compared on the detailed router's violations first (its report of each round), then on the sum of
negative hold and setup slack, then on the count of slew and capacitance violations.
"""
import re
import sys

LINE = re.compile(r"^slew (\d+) capacitance (\d+) hold (-?\d+(?:\.\d+)?) setup (-?\d+(?:\.\d+)?)$")


class StatusError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise StatusError(str(error))


def read_status(path):
    lines = [line.strip() for line in read_lines(path) if line.strip()]
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise StatusError(f"{path} does not hold one status line: {lines!r}")
    return int(match[1]), int(match[2]), float(match[3]), float(match[4])


def routing_violations(path):
    """Markers in a detailed router's report: a 'violation type:' line, then indented lines"""
    count = 0
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("violation type:"):
            count += 1
        elif line.strip() and not line[0].isspace():
            raise StatusError(f"{path} line {number} is not part of a violation: {line!r}")
    return count


def describe(status):
    slew, capacitance, hold, setup = status
    return f"{slew} slew and {capacitance} capacitance violations, hold {hold:+.2f} ps, setup {setup:+.2f} ps"


def main(argv):
    try:
        if len(argv) == 2:
            status = read_status(argv[1])
            slew, capacitance, hold, _ = status
            again = slew > 0 or capacitance > 0 or hold < 0
            print(f"eco_again: {describe(status)}: " + ("a further round is due" if again else "no further round"))
            return 0 if again else 1
        if len(argv) == 6 and argv[1] == "--worse":
            rounds = []
            for status_path, routing_path in ((argv[2], argv[4]), (argv[3], argv[5])):
                status = read_status(status_path)
                slew, capacitance, hold, setup = status
                routing = routing_violations(routing_path)
                rounds.append((routing, -min(hold, 0.0) - min(setup, 0.0), slew + capacitance))
                print(f"eco_again: round {len(rounds)}: {routing} routing violations, {describe(status)}")
            worse = rounds[1] > rounds[0]
            print("eco_again: " + ("the first round is kept" if worse else "the second round is kept"))
            return 0 if worse else 1
    except StatusError as error:
        print(f"eco_again: {error}", file=sys.stderr)
        return 2
    print("usage: eco_again.py STATUS | eco_again.py --worse FIRST SECOND FIRST_ROUTING SECOND_ROUTING",
          file=sys.stderr)
    return 2


if __name__ == "__main__":
    # Any fault stops the stage: exit 1 would skip the further round or keep the second
    try:
        sys.exit(main(sys.argv))
    except Exception as error:
        print(f"eco_again: {error!r}", file=sys.stderr)
        sys.exit(2)
