#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check_fails.py  Spare check against deliberately broken DEFs
# ----------------------------------------------------------------------------
"""The spare check must pass on the DEF as built, fail on a copy with one
cluster deleted, on a copy with one spare gate input untied and on a copy
where a used spare gate has an input floating, and pass on a copy where a
spare gate is used with all its inputs on signals."""

import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# The middle cluster of the list goes, with its cells and their pins on nets
def delete_cluster(text, output):
    counts = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_\w+) ", text, re.M):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    cluster = sorted(counts, key=int)[len(counts) // 2]
    kept, removed, components = [], 0, False
    for line in text.split("\n"):
        components = line.startswith("COMPONENTS") or (components and not line.startswith("END COMPONENTS"))
        if components and re.match(rf"^\s*- spare_{cluster}_\w+ ", line):
            removed += 1
            continue
        kept.append(line)
    text = "\n".join(kept)
    text = re.sub(rf"\( spare_{cluster}_\w+ \w+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", text, flags=re.M)
    return text, f"cluster {cluster} deleted ({removed} cells)"


def untie_input(text, output):
    match = re.search(r"\( (spare_\d+_nand2_0) A \)", text)
    return text[:match.start()] + text[match.end():], f"{match.group(1)}/A untied"


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
USED_NET = "spare_check_used_y"


def net_span(text, name):
    match = re.search(rf"^ *- {re.escape(name)} ", text, re.M)
    return match.start(), text.index(";\n", match.start())


def signal_nets(text, count):
    """Nets driven by an X or Y pin of a logic cell, with two or more A or B
    loads, none of them a spare or an escaped name."""
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    found = []
    for match in re.finditer(r"^ *- (\w+) ((?:\( \S+ \S+ \)\s*)+)", text[start:end], re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if any("\\" in owner or owner.startswith("spare_") or owner == "PIN" for owner, _ in pins):
            continue
        loads = [(owner, pin) for owner, pin in pins if pin in ("A", "B")]
        if sum(1 for _, pin in pins if pin in ("X", "Y")) == 1 and len(loads) >= 2:
            found.append((match.group(1), loads))
            if len(found) == count:
                return found
    raise SystemExit("spare_check_fails: too few signal nets to take a load from")


def remove_pin(text, net, owner, pin):
    start, end = net_span(text, net)
    entry = text[start:end].replace(f"( {owner} {pin} )", "", 1)
    return text[:start] + entry + text[end:]


def add_pin(text, net, owner, pin):
    start, end = net_span(text, net)
    head = text.index(" (", start)
    return text[:head] + f" ( {owner} {pin} )" + text[head:]


def used_spare(text, floating):
    """Spare NAND2 0 drives a new net that takes one load of a signal net.
    Input A leaves the tie and floats, or takes a signal like input B."""
    # The cluster with the nearest neighbour, so that the distance rules
    # still hold once it no longer counts as whole
    sites = [(int(cluster), float(x), float(y)) for cluster, x, y, _ in
             (line.split() for line in SITES_TEXT.splitlines() if line.strip() and not line.startswith("#"))]
    cluster = min(sites, key=lambda site: (min(math.hypot(site[1] - x, site[2] - y)
                                               for other, x, y in sites if other != site[0]), site[0]))[0]
    gate = f"spare_{cluster}_nand2_0"
    (load_net, loads), (net_a, _), (net_b, _) = signal_nets(text, 3)
    owner, pin = loads[-1]
    text = remove_pin(text, load_net, owner, pin)
    for spare_pin in ("A", "B"):
        text = text.replace(f"( {gate} {spare_pin} )", "", 1)
    if not floating:
        text = add_pin(text, net_a, gate, "A")
    text = add_pin(text, net_b, gate, "B")
    end = text.index("\nEND NETS")
    text = text[:end] + f"\n    - {USED_NET} ( {gate} Y ) ( {owner} {pin} ) + USE SIGNAL ;" + text[end:]
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
    label = f"{gate} drives {owner}/{pin}" + (", A floating" if floating else f", A on {net_a}") + f", B on {net_b}"
    return text, label, gate


def used_input_floating(text, output):
    text, label, gate = used_spare(text, floating=True)
    return text, label


def used_on_signals(text, output):
    text, label, gate = used_spare(text, floating=False)
    return text, label


# A failing case names the rule that must miss, a passing case the lines
# that its report must hold
CASES = [
    (delete_cluster, "clusters whole", None),
    (untie_input, "inputs tied", None),
    (used_input_floating, "used gate inputs", None),
    (used_on_signals, None, [r"INFO  used spares +\d+ of \d+ spare gates",
                             r"INFO  used spare_\d+_nand2_0 +nand2 .* Y=" + USED_NET,
                             r"INFO  distance clusters +\d+ whole clusters, \d+ of them with used cells"]),
]
SITES_TEXT = ""


def run(def_path, sites, chains, tree):
    command = [sys.executable, str(ROOT / "scripts/check_spares.py"), "--def", str(def_path), "--sites", sites,
               "--chains", chains, "--settings", str(ROOT / "flow/settings.tcl")] + (["--tree"] if tree else [])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {line[6:28].strip(): line[:4] for line in result.stdout.splitlines() if line[:4] in ("PASS", "MISS")}
    return result.returncode, lines, result.stdout


def main():
    global SITES_TEXT
    def_path, sites, chains = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    SITES_TEXT = Path(sites).read_text()
    tree = "--tree" in sys.argv[4:]
    text = def_path.read_text()
    code, built, output = run(def_path, sites, chains, tree)
    if code != 0:
        print(output)
        print("spare_check_fails: the check does not pass on the DEF as built")
        return 1
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for mutate, rule, wanted in CASES:
            broken_text, label = mutate(text, output)
            if broken_text == text:
                print(f"spare_check_fails: {label} left the DEF unchanged")
                failures += 1
                continue
            broken = Path(folder) / "broken.def"
            broken.write_text(broken_text)
            code, lines, broken_output = run(broken, sites, chains, tree)
            missed = sorted(name for name, verdict in lines.items() if verdict == "MISS")
            if wanted is not None:
                absent = [line for line in wanted if not re.search(line, broken_output, re.M)]
                if code == 0 and not absent:
                    print(f"spare_check_fails: {label}: passes as used")
                    print("\n".join(line for line in broken_output.splitlines() if "used" in line))
                else:
                    print(broken_output)
                    print(f"spare_check_fails: {label}: does NOT pass as used (exit {code}"
                          + (f", no line {absent[0]}" if absent else "") + ")")
                    failures += 1
            elif code == 1 and lines.get(rule) == "MISS":
                print(f"spare_check_fails: {label}: caught, {', '.join(missed)} missed")
            else:
                print(broken_output)
                print(f"spare_check_fails: {label}: NOT caught (exit {code}, {rule} {lines.get(rule)})")
                failures += 1
    print(f"spare_check_fails: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
