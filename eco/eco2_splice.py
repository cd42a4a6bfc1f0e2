# ----------------------------------------------------------------------------
# eco2_splice.py  Routed DEF of the ECO from the scratch session
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def split_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    head_end = text.index("\n", start + 1)
    body = text[head_end + 1:end]
    entries = ["    - " + entry for entry in re.split(r"(?:^|\n)    - ", body) if entry.strip()]
    return text[:head_end + 1], entries, text[end:]


def entry_name(entry):
    return entry.split()[1].replace("\\", "")


def connections(entry):
    """The net's pins, the part of its entry ahead of its properties."""
    return " ".join(entry.split("+", 1)[0].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session")
    parser.add_argument("--held", required=True, help="nets held in the routing session")
    parser.add_argument("--nets", required=True, help="changed nets")
    parser.add_argument("-o", dest="output", required=True)
    parser.add_argument("--rerouted", required=True, help="nets whose wiring differs from the start")
    args = parser.parse_args()

    held = {line.strip().replace("\\", "") for line in open(args.held) if line.strip()}
    changed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    start_text = open(args.start).read()
    scratch_text = open(args.scratch).read()
    _, start_entries, _ = split_nets(start_text)
    head, scratch_entries, tail = split_nets(scratch_text)
    start_by_name = {entry_name(entry): entry for entry in start_entries}

    spliced = []
    restored = 0
    rerouted = []
    for entry in scratch_entries:
        name = entry_name(entry)
        if name in held:
            original = start_by_name.get(name)
            if original is None or connections(original) != connections(entry):
                print(f"ECO 2 splice: held net {name} changed its pins")
                sys.exit(1)
            spliced.append(original)
            restored += 1
            continue
        if name in changed and "+ ROUTED" not in entry:
            print(f"ECO 2 splice: changed net {name} has no wiring")
            sys.exit(1)
        if start_by_name.get(name, "").rstrip() != entry.rstrip():
            rerouted.append(name)
        spliced.append(entry)
    if restored != len(held):
        print(f"ECO 2 splice: {len(held) - restored} held nets are missing from the routed DEF")
        sys.exit(1)
    count = re.search(r"\nNETS (\d+) ;", head)
    if int(count.group(1)) != len(spliced):
        print(f"ECO 2 splice: NETS gives {count.group(1)} nets and the section holds {len(spliced)}")
        sys.exit(1)

    with open(args.output, "w") as out:
        out.write(head)
        out.write("\n".join(entry.rstrip("\n") for entry in spliced))
        out.write(tail)
    with open(args.rerouted, "w") as out:
        out.write("".join(name + "\n" for name in sorted(rerouted)))
    neighbours = [name for name in rerouted if name not in changed]
    print(f"ECO 2 splice: {restored} held nets restored, {len(rerouted)} nets with new wiring, "
          f"{len(neighbours)} of them neighbours of the change")


if __name__ == "__main__":
    main()
