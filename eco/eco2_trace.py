#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_trace.py  ECO 2 port traces cut and masked for comparison
# ----------------------------------------------------------------------------
"""Usage:
  eco2_trace.py cut --design JSON --traces DIR --out DIR --release-id HEX --appended NAME ... [--runs NAME ...]
  eco2_trace.py move TRACE LOG COPY --port PORT
  eco2_trace.py unmarked LOG COPY

A run that takes appended cases prints 'APPENDED clk C reg_clk R' in its log,
the rising edges of each clock before the first appended entry. Its trace
keeps the transfers before those edges. In every run the data of each ID read
becomes release 1.4's ID, so that scripts/port_trace.py can compare the
traces with release 1.4's reference.
"""

import argparse
import json
import os
import re
import sys

PORTS = ("sym", "coef", "out", "reg", "reset", "test")
TRACE_LINE = re.compile(r"^(" + "|".join(PORTS) + r") (\d+) (\S.*)$")
MARKER = re.compile(r"^APPENDED clk (\d+) reg_clk (\d+)$")
REQUEST = re.compile(r"^req=1 write=(\S+) addr=(\S+) ")
ACKNOWLEDGE = re.compile(r"^ack=1 rdata=(\S+)$")
ADDR_ID = "000"


class CutError(Exception):
    pass


def run_names(design_path):
    try:
        entries = json.load(open(design_path))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CutError(f"cannot read bench.plusargs of {design_path}: {error}")
    return [",".join(word[1:].split("=", 1)[1] for word in entry.split()) for entry in entries]


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise CutError(f"cannot read {path}: {error}")


def marker(log_path):
    """Rising edges of clk and reg_clk before the appended part, or None."""
    found = [MARKER.match(line) for line in read_lines(log_path)]
    found = [match for match in found if match]
    if len(found) > 1:
        raise CutError(f"{log_path} marks {len(found)} appended parts")
    if not found:
        return None
    return int(found[0].group(1)), int(found[0].group(2))


def port_clock(port, rest):
    """reg_clk for the register port and its reset, clk for the others."""
    if port == "reg" or (port == "reset" and rest.startswith("reg_rst_n=")):
        return "reg_clk"
    return "clk"


def cut_lines(lines, edges, release_id, path):
    kept = []
    dropped = 0
    masked = 0
    id_read = False
    for number, line in enumerate(lines, 1):
        match = TRACE_LINE.match(line)
        if not match:
            raise CutError(f"{path}:{number}: unparsed line '{line[:200]}'")
        port, cycle, rest = match.group(1), int(match.group(2)), match.group(3)
        if edges is not None:
            limit = edges[0] if port_clock(port, rest) == "clk" else edges[1]
            if cycle >= limit:
                dropped += 1
                continue
        if port == "reg":
            request = REQUEST.match(rest)
            acknowledge = ACKNOWLEDGE.match(rest)
            if request:
                id_read = request.group(1) == "0" and request.group(2) == ADDR_ID
            elif acknowledge and id_read:
                line = f"reg {cycle} ack=1 rdata={release_id}"
                masked += 1
                id_read = False
        kept.append(line)
    return kept, dropped, masked


# ----------------------------------------------------------------------------
# Cut and mask
# ----------------------------------------------------------------------------
def command_cut(arguments):
    names = run_names(arguments.design)
    unknown = [name for name in arguments.appended + arguments.runs if name not in names]
    if unknown:
        raise CutError(f"no bench run named {', '.join(unknown)}")
    release_id = f"{int(arguments.release_id, 16):08x}"
    os.makedirs(arguments.out, exist_ok=True)

    problems = []
    for name in arguments.runs or names:
        trace = os.path.join(arguments.traces, f"{name}.trace")
        log = os.path.join(arguments.traces, f"{name}.log")
        try:
            edges = marker(log)
            if name in arguments.appended and edges is None:
                raise CutError(f"{log} does not mark where the appended part starts")
            if name not in arguments.appended and edges is not None:
                raise CutError(f"{log} marks an appended part, which this run does not take")
            kept, dropped, masked = cut_lines(read_lines(trace), edges, release_id, trace)
        except CutError as error:
            problems.append(f"{name}: {error}")
            print(f"{name:<14} NOT CUT")
            continue
        with open(os.path.join(arguments.out, f"{name}.trace"), "w") as handle:
            handle.write("".join(line + "\n" for line in kept))
        where = f"cut at clk {edges[0]}, reg_clk {edges[1]}" if edges else "whole"
        print(f"{name:<14} {where}, {len(kept)} lines kept, {dropped} dropped, {masked} ID reads masked")
    if problems:
        for problem in problems:
            print(f"eco2 trace: {problem}")
        raise CutError(f"{len(problems)} runs not cut")


# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------
def command_move(arguments):
    """Copies a trace with the middle transfer of one port before the cut a cycle later."""
    lines = read_lines(arguments.trace)
    edges = marker(arguments.log)
    places = []
    for index, line in enumerate(lines):
        match = TRACE_LINE.match(line)
        if not match or match.group(1) != arguments.port:
            continue
        limit = None if edges is None else edges[0 if port_clock(match.group(1), match.group(3)) == "clk" else 1]
        if limit is None or int(match.group(2)) + 1 < limit:
            places.append(index)
    if not places:
        raise CutError(f"{arguments.trace} holds no {arguments.port} transfer before the cut to move")
    index = places[len(places) // 2]
    port, cycle, rest = TRACE_LINE.match(lines[index]).groups()
    moved = f"{port} {int(cycle) + 1} {rest}"
    transfer = sum(1 for line in lines[:index] if line.startswith(port + " "))
    print(f"moved {arguments.port} transfer {transfer}: '{lines[index]}' to '{moved}'")
    lines[index] = moved
    with open(arguments.copy, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def command_unmarked(arguments):
    """Copies a log without its marker line."""
    lines = read_lines(arguments.log)
    kept = [line for line in lines if not MARKER.match(line)]
    if len(kept) == len(lines):
        raise CutError(f"{arguments.log} holds no marker line")
    with open(arguments.copy, "w") as handle:
        handle.write("".join(line + "\n" for line in kept))
    print(f"removed the marker line of {arguments.log}")


def main():
    parser = argparse.ArgumentParser(description="ECO 2 port traces cut and masked")
    commands = parser.add_subparsers(dest="action", required=True)

    cut = commands.add_parser("cut")
    cut.add_argument("--design", required=True)
    cut.add_argument("--traces", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--release-id", required=True)
    cut.add_argument("--appended", nargs="+", required=True)
    cut.add_argument("--runs", nargs="*", default=[])

    move = commands.add_parser("move")
    move.add_argument("trace")
    move.add_argument("log")
    move.add_argument("copy")
    move.add_argument("--port", required=True, choices=PORTS)

    unmarked = commands.add_parser("unmarked")
    unmarked.add_argument("log")
    unmarked.add_argument("copy")

    arguments = parser.parse_args()
    try:
        {"cut": command_cut, "move": command_move, "unmarked": command_unmarked}[arguments.action](arguments)
    except CutError as error:
        print(f"eco2 trace: {error}")
        print("PORT TRACE FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
