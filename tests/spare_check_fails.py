#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check_fails.py  Spare check against deliberately broken DEFs
# ----------------------------------------------------------------------------
"""The spare check must pass on the DEF as built, and fail on a copy with one
cluster deleted and on a copy with one spare gate input untied."""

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


CASES = [
    (delete_cluster, "clusters whole"),
    (untie_input, "inputs tied"),
]


def run(def_path, sites, chains, tree):
    command = [sys.executable, str(ROOT / "scripts/check_spares.py"), "--def", str(def_path), "--sites", sites,
               "--chains", chains, "--settings", str(ROOT / "flow/settings.tcl")] + (["--tree"] if tree else [])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = {line[6:28].strip(): line[:4] for line in result.stdout.splitlines() if line[:4] in ("PASS", "MISS")}
    return result.returncode, lines, result.stdout


def main():
    def_path, sites, chains = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    tree = "--tree" in sys.argv[4:]
    text = def_path.read_text()
    code, built, output = run(def_path, sites, chains, tree)
    if code != 0:
        print(output)
        print("spare_check_fails: the check does not pass on the DEF as built")
        return 1
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for mutate, rule in CASES:
            broken_text, label = mutate(text, output)
            if broken_text == text:
                print(f"spare_check_fails: {label} left the DEF unchanged")
                failures += 1
                continue
            broken = Path(folder) / "broken.def"
            broken.write_text(broken_text)
            code, lines, broken_output = run(broken, sites, chains, tree)
            missed = sorted(name for name, verdict in lines.items() if verdict == "MISS")
            if code == 1 and lines.get(rule) == "MISS":
                print(f"spare_check_fails: {label}: caught, {', '.join(missed)} missed")
            else:
                print(broken_output)
                print(f"spare_check_fails: {label}: NOT caught (exit {code}, {rule} {lines.get(rule)})")
                failures += 1
    print(f"spare_check_fails: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
