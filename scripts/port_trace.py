#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_trace.py  Port traces of the bench runs and their reference
# ----------------------------------------------------------------------------
"""Usage:
  port_trace.py run --design JSON --root DIR [--extra FILE ...] --out DIR [--jobs N] [--runs NAME ...]
  port_trace.py reference --design JSON --traces DIR --out DIR --block NAME --source TEXT --command TEXT [--runs NAME ...]
  port_trace.py compare --design JSON --traces DIR --reference DIR [--baseline DIR] [--runs NAME ...]
  port_trace.py move TRACE COPY --port PORT

TRACE_SIM holds the simulator command of one run. It is run through the shell
with TRACE_RTL, TRACE_PLUSARGS, TRACE_FILE and TRACE_LOG set.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

PORTS = ("sym", "coef", "out", "reg", "reset", "test")
TRACE_LINE = re.compile(r"^(" + "|".join(PORTS) + r") (\d+) (\S.*)$")
RUN_LIMIT_S = 900


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Runs and traces
# ----------------------------------------------------------------------------
def bench_runs(design_path):
    """Run names and plusargs of every bench entry of the design description."""
    try:
        entries = json.load(open(design_path))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise TraceError(f"cannot read bench.plusargs of {design_path}: {error}")
    runs = {}
    for entry in entries:
        words = entry.split()
        if not words or not all(word.startswith("+") and "=" in word for word in words):
            raise TraceError(f"{design_path}: cannot name the run '{entry}'")
        name = ",".join(word[1:].split("=", 1)[1] for word in words)
        if name in runs:
            raise TraceError(f"{design_path}: two runs named '{name}'")
        runs[name] = entry
    if not runs:
        raise TraceError(f"{design_path} lists no bench run")
    return runs


def chosen_runs(all_runs, names):
    if not names:
        return all_runs
    unknown = [name for name in names if name not in all_runs]
    if unknown:
        raise TraceError(f"no bench run named {', '.join(unknown)}")
    return {name: all_runs[name] for name in names}


def read_trace(path):
    """The lines of each port, in order, from one trace file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    ports = {port: [] for port in PORTS}
    for number, line in enumerate(lines, 1):
        match = TRACE_LINE.match(line)
        if not match:
            raise TraceError(f"{path}:{number}: unparsed line '{line[:200]}'")
        ports[match.group(1)].append(line)
    if not any(ports.values()):
        raise TraceError(f"{path} holds no transfer")
    return ports


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def summary(ports):
    return {port: (len(ports[port]), digest(ports[port])) for port in PORTS}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def file_list(root, extra, out):
    """Writes the simulator's file list of the RTL under root."""
    listing = os.path.join(root, "rtl", "files.f")
    try:
        lines = open(listing).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {listing}: {error}")
    entries = []
    for line in lines:
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith("+incdir+"):
            entries.append("+incdir+" + os.path.join(root, text[len("+incdir+"):]))
        else:
            entries.append(os.path.join(root, text))
    entries += [os.path.join(root, name) for name in extra if os.path.join(root, name) not in entries]
    for entry in entries:
        source = entry[len("+incdir+"):] if entry.startswith("+incdir+") else entry
        if not os.path.exists(source):
            raise TraceError(f"{listing} names {source}, which does not exist")
    path = os.path.join(out, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    return path


def simulate(command, files, name, plusargs, out):
    trace = os.path.join(out, f"{name}.trace")
    log = os.path.join(out, f"{name}.log")
    for stale in (trace, log):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, TRACE_RTL=f"-f {files}", TRACE_PLUSARGS=plusargs,
                       TRACE_FILE=trace, TRACE_LOG=log)
    start = time.time()
    try:
        status = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return name, time.time() - start, f"stopped after {RUN_LIMIT_S} s"
    seconds = time.time() - start
    if status != 0:
        return name, seconds, f"simulator or bench failed (exit {status}), see {log}"
    try:
        last = open(log, errors="replace").read().splitlines()[-1:]
    except OSError:
        last = []
    if last != ["BENCH PASS"]:
        return name, seconds, f"the log does not end with BENCH PASS, see {log}"
    return name, seconds, None


def command_run(arguments):
    command = os.environ.get("TRACE_SIM")
    if not command:
        raise TraceError("TRACE_SIM holds no simulator command")
    runs = chosen_runs(bench_runs(arguments.design), arguments.runs)
    os.makedirs(arguments.out, exist_ok=True)
    files = file_list(arguments.root, arguments.extra, arguments.out)

    start = time.time()
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, command, files, name, plusargs, arguments.out)
                   for name, plusargs in runs.items()]
        results = {}
        for future in concurrent.futures.as_completed(futures):
            name, seconds, problem = future.result()
            results[name] = (seconds, problem)
    total = time.time() - start

    print(f"{'run':<14} {'seconds':>7} " + " ".join(f"{port:>7}" for port in PORTS))
    for name in runs:
        seconds, problem = results[name]
        if problem is None:
            try:
                counts = summary(read_trace(os.path.join(arguments.out, f"{name}.trace")))
            except TraceError as error:
                problem = str(error)
        if problem is not None:
            problems.append(f"{name}: {problem}")
            print(f"{name:<14} {seconds:>7.1f} FAILED")
            continue
        print(f"{name:<14} {seconds:>7.1f} " + " ".join(f"{counts[port][0]:>7}" for port in PORTS))
    print(f"port trace: {len(runs)} runs in {total:.0f} s with at most {arguments.jobs} at once, in {arguments.out}")
    if problems:
        for problem in problems:
            print(f"port trace: {problem}")
        raise TraceError(f"{len(problems)} of {len(runs)} runs failed")


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
def reference_path(folder, name):
    return os.path.join(folder, f"{name}.txt")


def write_reference(path, block, plusargs, source, command, counts):
    with open(path, "w") as handle:
        handle.write(f"# Generated by '{command}' (scripts/port_trace.py) from {source}\n")
        handle.write(f"# Port transfers of {block} in the bench run {plusargs}\n")
        handle.write(f"{'port':<6} {'transfers':>9}  sha256\n")
        for port in PORTS:
            count, text = counts[port]
            handle.write(f"{port:<6} {count:>9}  {text}\n")


def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    counts = {}
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split() != ["port", "transfers", "sha256"]:
        raise TraceError(f"{path}: no 'port transfers sha256' heading")
    for line in body[1:]:
        fields = line.split()
        if len(fields) != 3 or fields[0] not in PORTS or not fields[1].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise TraceError(f"{path}: unparsed line '{line}'")
        counts[fields[0]] = (int(fields[1]), fields[2])
    if sorted(counts) != sorted(PORTS):
        raise TraceError(f"{path} gives ports {sorted(counts)}, expected {sorted(PORTS)}")
    return counts


def command_reference(arguments):
    all_runs = bench_runs(arguments.design)
    runs = chosen_runs(all_runs, arguments.runs)
    counts = {name: summary(read_trace(os.path.join(arguments.traces, f"{name}.trace"))) for name in runs}
    os.makedirs(arguments.out, exist_ok=True)
    for name, plusargs in runs.items():
        write_reference(reference_path(arguments.out, name), arguments.block, plusargs,
                        arguments.source, arguments.command, counts[name])
    stale = sorted(entry for entry in os.listdir(arguments.out)
                   if entry.endswith(".txt") and entry[:-4] not in all_runs)
    for entry in stale:
        os.remove(os.path.join(arguments.out, entry))
        print(f"port trace reference: removed {entry}, which no bench run names")
    print(f"port trace reference: {len(runs)} runs written to {arguments.out}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def first_difference(expected, seen):
    for index, (left, right) in enumerate(zip(expected, seen)):
        if left != right:
            return index, left, right
    index = min(len(expected), len(seen))
    return (index, expected[index] if index < len(expected) else "(none)",
            seen[index] if index < len(seen) else "(none)")


def compare_run(name, traces, reference, baseline):
    expected = read_reference(reference_path(reference, name))
    ports = read_trace(os.path.join(traces, f"{name}.trace"))
    seen = summary(ports)
    differing = [port for port in PORTS if seen[port] != expected[port]]
    if not differing:
        return []

    notes = []
    full = None
    if baseline:
        path = os.path.join(baseline, f"{name}.trace")
        if not os.path.exists(path):
            notes.append(f"no full reference trace {path} to show the first difference")
        else:
            full = read_trace(path)
            if summary(full) != expected:
                notes.append(f"{path} does not match the reference, so no first difference is shown")
                full = None
    for port in differing:
        notes.append(f"{port}: {seen[port][0]} transfers, the reference has {expected[port][0]}")
        if full is not None:
            index, left, right = first_difference(full[port], ports[port])
            notes.append(f"{port}: first difference at transfer {index}")
            notes.append(f"  reference  {left}")
            notes.append(f"  this run   {right}")
    return notes


def command_compare(arguments):
    runs = chosen_runs(bench_runs(arguments.design), arguments.runs)
    if not arguments.runs:
        try:
            listed = sorted(entry[:-4] for entry in os.listdir(arguments.reference) if entry.endswith(".txt"))
        except OSError as error:
            raise TraceError(f"cannot list {arguments.reference}: {error}")
        extra = [name for name in listed if name not in runs]
        if extra:
            raise TraceError(f"{arguments.reference} holds references of runs that the bench no longer has: "
                             f"{', '.join(extra)}")
    failed = 0
    for name in runs:
        verdict = "DIFFERS"
        try:
            notes = compare_run(name, arguments.traces, arguments.reference, arguments.baseline)
        except TraceError as error:
            verdict, notes = "NOT COMPARED", [str(error)]
        if notes:
            failed += 1
            print(f"{name}: {verdict}")
            for note in notes:
                print(f"  {note}")
        else:
            print(f"{name}: equal")
    if failed:
        print(f"PORT TRACE FAIL: {failed} of {len(runs)} runs differ from {arguments.reference} or were not compared")
        sys.exit(1)
    print(f"PORT TRACE PASS: {len(runs)} runs equal to {arguments.reference}")


# ----------------------------------------------------------------------------
# Failing input
# ----------------------------------------------------------------------------
def command_move(arguments):
    """Copies a trace with the middle transfer of one port a cycle later."""
    try:
        lines = open(arguments.trace).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {arguments.trace}: {error}")
    places = [index for index, line in enumerate(lines) if line.startswith(arguments.port + " ")]
    if not places:
        raise TraceError(f"{arguments.trace} holds no {arguments.port} transfer to move")
    index = places[len(places) // 2]
    port, cycle, rest = TRACE_LINE.match(lines[index]).groups()
    moved = f"{port} {int(cycle) + 1} {rest}"
    print(f"moved {arguments.port} transfer {places.index(index)}: '{lines[index]}' to '{moved}'")
    lines[index] = moved
    with open(arguments.copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Port traces of the bench runs")
    commands = parser.add_subparsers(dest="action", required=True)

    run = commands.add_parser("run")
    run.add_argument("--design", required=True)
    run.add_argument("--root", required=True)
    run.add_argument("--extra", nargs="*", default=[])
    run.add_argument("--out", required=True)
    run.add_argument("--jobs", type=int, default=6)
    run.add_argument("--runs", nargs="*", default=[])

    reference = commands.add_parser("reference")
    reference.add_argument("--design", required=True)
    reference.add_argument("--traces", required=True)
    reference.add_argument("--out", required=True)
    reference.add_argument("--block", required=True)
    reference.add_argument("--source", required=True)
    reference.add_argument("--command", required=True)
    reference.add_argument("--runs", nargs="*", default=[])

    compare = commands.add_parser("compare")
    compare.add_argument("--design", required=True)
    compare.add_argument("--traces", required=True)
    compare.add_argument("--reference", required=True)
    compare.add_argument("--baseline")
    compare.add_argument("--runs", nargs="*", default=[])

    move = commands.add_parser("move")
    move.add_argument("trace")
    move.add_argument("copy")
    move.add_argument("--port", required=True, choices=PORTS)

    arguments = parser.parse_args()
    try:
        {"run": command_run, "reference": command_reference, "compare": command_compare,
         "move": command_move}[arguments.action](arguments)
    except TraceError as error:
        print(f"port trace: {error}")
        print("PORT TRACE FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
