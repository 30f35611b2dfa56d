"""Nets whose routing differs between two DEF files, one name a line.

    python3 eco/rerouted_nets.py START.def FINAL.def OUT.txt

Each net's entry in the NETS section is compared as text, connections and
wiring together, so a net that gained or lost a pin is listed too. A net
that only one file has is listed. The list feeds the ECO's picture.
"""
import re
import sys


def nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"rerouted_nets: {path} has no NETS section")
    found = {}
    for entry in text[start.end():end.start()].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        found[name] = entry
    return found


def main():
    before, after, out = sys.argv[1:4]
    start, final = nets(before), nets(after)
    names = sorted(n for n in set(start) | set(final) if start.get(n) != final.get(n))
    with open(out, "w") as handle:
        handle.write("".join(n + "\n" for n in names))
    print(f"rerouted_nets: {len(names)} nets differ")


if __name__ == "__main__":
    main()
