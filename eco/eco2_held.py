# ----------------------------------------------------------------------------
# eco2_held.py  Nets of the start with held-layer wiring
# ----------------------------------------------------------------------------
import argparse
import re

HELD_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
HELD_VIA    = re.compile(r"^(Via4|TopVia1|TopVia2|via4_|via5_|via6_)")


def statements(entry):
    if "+ ROUTED" not in entry:
        return []
    routed = entry.split("+ ROUTED", 1)[1]
    routed = routed.rsplit(";", 1)[0]
    return [part.strip() for part in re.split(r"\bNEW\b", routed) if part.strip()]


def on_held_layer(statement):
    """True for a routing statement on a held layer or ending in a via to one."""
    tokens = statement.split()
    if tokens[0] in HELD_LAYERS:
        return True
    return any(HELD_VIA.match(token) for token in tokens[1:])


def list_held(def_file, output):
    """Every net of the start DEF with wiring on a held layer."""
    text = open(def_file).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    names = []
    for entry in re.split(r"\n    - ", section)[1:]:
        if any(on_held_layer(statement) for statement in statements(entry)):
            names.append(entry.split()[0].replace("\\", ""))
    with open(output, "w") as out:
        out.write("".join(name + "\n" for name in sorted(names)))
    print(f"ECO 2 held: {len(names)} nets of the start have wiring on a held layer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="start DEF")
    parser.add_argument("output", help="nets with wiring on a held layer")
    args = parser.parse_args()
    list_held(args.def_file, args.output)


if __name__ == "__main__":
    main()
