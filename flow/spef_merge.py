#!/usr/bin/env python3
"""Parasitics of a routed database after an ECO that changed some nets.

usage: spef_merge.py EXTRACTED.spef ESTIMATED.spef NETS.txt OUT.spef

OUT.spef is EXTRACTED.spef with the *D_NET sections of the nets named in
NETS.txt replaced by their sections from ESTIMATED.spef (written by
estimate_parasitics -spef_file), with the estimate's capacitance and
resistance converted to the extraction's units. Each line of NETS.txt is a
net name as the database gives it, then 'old' for a net that had wire when
it was extracted or 'new'. Names match with their escapes removed, since the
extraction escapes the hierarchy dots (u_queue\\.app_head_cell\\[3\\]) where
the database and the estimate don't (u_queue.app_head_cell\\[3\\]). A listed
net missing from the estimate, an old net missing from the extraction, or a
name in the extraction's map without a section stops the script: a net whose
parasitics were to be replaced can't keep its old ones by a name mismatch.
"""
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("*C_UNIT", "*R_UNIT"):
                found[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
    if set(found) != {"*C_UNIT", "*R_UNIT"}:
        sys.exit(f"spef_merge: no *C_UNIT or *R_UNIT line in {path}")
    return found


def plain(name):
    return name.replace("\\", "")


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def estimated_sections(path, wanted, c_factor, r_factor):
    """The converted *D_NET sections of the wanted nets, by name."""
    sections = {}
    current = None
    part = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = plain(fields[1])
                if name in wanted:
                    current = [f"*D_NET {name} {scaled(fields[2], c_factor)}\n"]
                    sections[name] = current
                else:
                    current = None
                part = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped.startswith("*"):
                part = stripped.split()[0]
                current.append(line)
                if part == "*END":
                    current = None
                continue
            fields = stripped.split()
            if part == "*CAP" and len(fields) in (3, 4):
                fields[-1] = scaled(fields[-1], c_factor)
                current.append(" ".join(fields) + "\n")
            elif part == "*RES" and len(fields) == 4:
                fields[-1] = scaled(fields[-1], r_factor)
                current.append(" ".join(fields) + "\n")
            elif not fields:
                current.append(line)
            elif part == "*CONN":
                current.append(line)
            else:
                sys.exit(f"spef_merge: line not read in {path}: {stripped}")
    return sections


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, estimated, listing, out = sys.argv[1:5]
    wanted = set()
    old_nets = set()
    for line in open(listing):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[1] not in ("old", "new"):
            sys.exit(f"spef_merge: line not read in {listing}: {line.strip()}")
        wanted.add(plain(fields[0]))
        if fields[1] == "old":
            old_nets.add(plain(fields[0]))
    ext_units = units(extracted)
    est_units = units(estimated)
    c_factor = est_units["*C_UNIT"] / ext_units["*C_UNIT"]
    r_factor = est_units["*R_UNIT"] / ext_units["*R_UNIT"]
    sections = estimated_sections(estimated, wanted, c_factor, r_factor)
    missing = sorted(wanted - set(sections))
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets not in {estimated}, first {missing[0]}")

    mapped = {}
    dropped = 0
    with open(extracted) as fin, open(out, "w") as fout:
        state = "head"
        skip = False
        for line in fin:
            if state == "head":
                fout.write(line)
                if line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        mapped[fields[0]] = plain(fields[1])
                    fout.write(line)
                    continue
                state = "body"
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skip = key in mapped or plain(key) in wanted
                if skip:
                    dropped += 1
            if not skip:
                fout.write(line)
            elif line.startswith("*END"):
                skip = False
        fout.write("\n")
        for name in sorted(sections):
            fout.writelines(sections[name])
            fout.write("\n")
    unmapped = sorted(old_nets - set(mapped.values()))
    if unmapped:
        sys.exit(f"spef_merge: {len(unmapped)} listed old nets not in the name map of {extracted}, first {unmapped[0]}")
    if dropped != len(mapped):
        sys.exit(f"spef_merge: {len(mapped)} listed nets in the name map of {extracted}, {dropped} sections dropped")
    print(f"spef_merge: {len(sections)} nets from the estimate, {dropped} of them replace extracted sections, "
          f"{len(sections) - dropped} are new to the extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
