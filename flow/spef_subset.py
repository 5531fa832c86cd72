#!/usr/bin/env python3
"""Copy the header, name map and port list of a SPEF file, and the D_NET
sections of the nets named in a list, to a new SPEF file.

    spef_subset.py IN.spef NETS.txt OUT.spef

Used by the ECO (eco.tcl) to lay the estimated parasitics of the nets that
it changed over the extracted ones.  Every listed net must be found once,
or the script stops with an error and writes nothing.
"""
import sys


def main(source, listing, target):
    wanted = {line.strip() for line in open(listing) if line.strip()}
    if not wanted:
        sys.exit("spef_subset: the net list is empty")
    names = {}
    head = []
    sections = []
    found = set()
    section = None
    keep = False
    with open(source) as spef:
        for line in spef:
            if section is None:
                if line.startswith("*D_NET"):
                    section = [line]
                    key = line.split()[1]
                    net = names.get(key, key).replace("\\", "")
                    keep = net in wanted
                    if keep:
                        if net in found:
                            sys.exit(f"spef_subset: net {net} appears twice in {source}")
                        found.add(net)
                    continue
                head.append(line)
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            else:
                if keep:
                    section.append(line)
                if line.startswith("*END"):
                    if keep:
                        sections.append("".join(section))
                    section = None
    if section is not None:
        sys.exit(f"spef_subset: {source} ends inside a D_NET section")
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"spef_subset: {len(missing)} listed nets are not in {source}, first {missing[0]}")
    with open(target, "w") as out:
        out.write("".join(head))
        out.write("\n".join(sections))
    print(f"spef_subset: {len(found)} nets written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
