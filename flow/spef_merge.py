#!/usr/bin/env python3
"""Lay the D_NET sections of some nets from one SPEF file over another.

    spef_merge.py BASE.spef PATCH.spef NETS.txt OUT.spef

OUT is BASE (header, name map, ports and every D_NET section) without the
sections of the nets listed in NETS, followed by those nets' sections from
PATCH.  The ECO (eco.tcl) uses it to time the nets that it changed on their
global-route estimate and every other net on the extraction: read_spef
replaces all of a corner's parasitics, so the two must be one file.

PATCH must name nets and pins in full (no name map), as the resizer's
estimate does.  Its capacitances and resistances are scaled to BASE's units
(the estimate writes FF and KOHM, the extraction PF and OHM).  Every listed
net must be in PATCH once, or the script stops with an error and writes
nothing.
"""
import os
import sys


SCALE = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
         "R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


def units(path, head):
    """The file's capacitance and resistance units, in farad and ohm."""
    found = {}
    for line in head:
        fields = line.split()
        if len(fields) == 3 and fields[0][1:] in SCALE:
            unit = SCALE[fields[0][1:]].get(fields[2].upper())
            if unit is None:
                sys.exit(f"spef_merge: {path}: unknown unit in '{line.strip()}'")
            found[fields[0][1:]] = float(fields[1]) * unit
    for key in SCALE:
        if key not in found:
            sys.exit(f"spef_merge: {path} has no *{key}")
    return found


def rescale(text, cap, res):
    """A D_NET section with its capacitances and resistances scaled."""
    lines = []
    part = None
    for line in text.splitlines(keepends=True):
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * cap:.6g}"
            line = " ".join(fields) + "\n"
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END", "*INDUC"):
            part = fields[0]
            if part == "*INDUC":
                sys.exit("spef_merge: inductance sections are not handled")
        elif fields and part in ("*CAP", "*RES"):
            fields[-1] = f"{float(fields[-1]) * (cap if part == '*CAP' else res):.6g}"
            line = " ".join(fields) + "\n"
        lines.append(line)
    return "".join(lines)


def net_name(key, names):
    return names.get(key, key).replace("\\", "")


def sections(path):
    """Yield ('head', line) for lines before the first D_NET, then
    ('net', key, text) for each D_NET section."""
    section = None
    with open(path) as spef:
        for line in spef:
            if section is None:
                if line.startswith("*D_NET"):
                    section = [line]
                    key = line.split()[1]
                else:
                    yield ("head", line)
            else:
                section.append(line)
                if line.startswith("*END"):
                    yield ("net", key, "".join(section))
                    section = None
    if section is not None:
        sys.exit(f"spef_merge: {path} ends inside a D_NET section")


def main(base, patch, listing, target):
    wanted = {line.strip() for line in open(listing) if line.strip()}
    if not wanted:
        sys.exit("spef_merge: the net list is empty")

    patched = {}
    patch_head = []
    for item in sections(patch):
        if item[0] == "head":
            if item[1].startswith("*NAME_MAP"):
                sys.exit(f"spef_merge: {patch} has a name map")
            patch_head.append(item[1])
            continue
        net = net_name(item[1], {})
        if net in wanted:
            if net in patched:
                sys.exit(f"spef_merge: net {net} appears twice in {patch}")
            patched[net] = item[2]
    missing = sorted(wanted - set(patched))
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets are not in {patch}, first {missing[0]}")

    names = {}
    kept = 0
    dropped = 0
    base_head = []
    partial = target + ".part"
    with open(partial, "w") as out:
        for item in sections(base):
            if item[0] == "head":
                base_head.append(item[1])
                fields = item[1].split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                out.write(item[1])
            elif net_name(item[1], names) in wanted:
                dropped += 1
            else:
                out.write(item[2])
                kept += 1
        from_units = units(patch, patch_head)
        to_units = units(base, base_head)
        cap = from_units["C_UNIT"] / to_units["C_UNIT"]
        res = from_units["R_UNIT"] / to_units["R_UNIT"]
        for net in sorted(patched):
            out.write("\n" + rescale(patched[net], cap, res))
    os.replace(partial, target)
    print(f"spef_merge: {kept} nets kept, {dropped} replaced and "
          f"{len(patched) - dropped} added from {patch}, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
