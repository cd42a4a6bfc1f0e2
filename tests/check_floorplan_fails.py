#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan_fails.py  Floorplan check against deliberately broken DEFs
# ----------------------------------------------------------------------------
"""Each case breaks one rule in a copy of the placed DEF. The check must pass
that rule on the DEF as placed and report it missed on the broken copy."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def flip_bank(text):
    match = re.search(r"^(\s*- \S+ RM_IHPSG13_1P_512x64\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;", text, re.M)
    return text[:match.start()] + match.group(1) + "FS ;" + text[match.end():]


def move_symbol_pin(text):
    match = re.search(r"(- sym_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", text, re.S)
    return text[:match.start()] + match.group(1) + "0 " + match.group(3) + match.group(4) + text[match.end():]


def cell_into_notch(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    x, y = int(die.group(1)) - 100000, int(die.group(2)) - 100000
    match = re.search(r"^(\s*- \S+ sg13g2_\w+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", text, re.M)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(2)}" + text[match.end():]


def cut_chain(text):
    match = re.search(r"\( (\S+) SCD \)", text)
    return text[:match.start()] + text[match.end():]


def drop_cells(text):
    lines = text.split("\n")
    kept, count = [], 0
    for line in lines:
        if re.match(r"^\s*- \S+ sg13g2_(?!fill|decap)\w+ \+ PLACED", line):
            count += 1
            if count % 10 == 0:
                continue
        kept.append(line)
    return "\n".join(kept)


CASES = [
    ("bank flipped", flip_bank, "bank orientation"),
    ("symbol pin on the west edge", move_symbol_pin, "pins notch"),
    ("cell in the notch", cell_into_notch, "notch empty"),
    ("scan link removed", cut_chain, "chains connected"),
    ("every tenth cell removed", drop_cells, "utilization"),
]


def run(def_path, chains):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_path),
                             "--chains", chains, "--settings", str(ROOT / "flow/settings.tcl")],
                            capture_output=True, text=True)
    lines = {line[6:28].strip(): line[:4] for line in result.stdout.splitlines() if line[:4] in ("PASS", "MISS")}
    return result.returncode, lines, result.stdout


def main():
    def_path, chains = Path(sys.argv[1]), sys.argv[2]
    text = def_path.read_text()
    code, placed, output = run(def_path, chains)
    if code == 2:
        print(output)
        print("check_floorplan_fails: the check could not run on the placed DEF")
        return 1
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, mutate, rule in CASES:
            broken = Path(folder) / "broken.def"
            broken.write_text(mutate(text))
            code, lines, output = run(broken, chains)
            caught = placed.get(rule) == "PASS" and lines.get(rule) == "MISS" and code == 1
            print(f"{'caught' if caught else 'MISSED'}  {name:<30} rule '{rule}': placed {placed.get(rule)}, "
                  f"broken {lines.get(rule)}, exit {code}")
            failures += not caught
    print(f"check_floorplan_fails: {len(CASES) - failures} of {len(CASES)} broken inputs caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
