"""Replay a testbench trace through the reference model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rau_model import ModelError, RauModel, Request, Response  # noqa: E402


def check(lines, eco=False):
    model = RauModel(eco=eco)
    accepted = departed = 0
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "TRACE":
            continue
        kind, cycle = fields[1], int(fields[2])
        if kind == "R":
            model.reset()
        elif kind == "A":
            model.accept(Request.decode(int(fields[3], 16)), cycle)
            accepted += 1
        elif kind == "D":
            model.depart(Response.decode(int(fields[3], 16)), cycle)
            departed += 1
    model.check_idle()
    return accepted, departed


def main():
    # Read a run's output (from a file or standard input) printed with +trace
    # Pass --eco for a run of the ECO's design, which executes FETCH_ADD_SAT.
    arguments = sys.argv[1:]
    eco = "--eco" in arguments
    paths = [argument for argument in arguments if argument != "--eco"]
    source = open(paths[0]) if paths else sys.stdin
    try:
        accepted, departed = check(source, eco)
    except ModelError as error:
        print("TRACE FAIL: %s" % error)
        return 1
    print("TRACE PASS: %d requests and %d responses agree with the reference model"
          % (accepted, departed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
