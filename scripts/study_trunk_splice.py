#!/usr/bin/env python3
"""Splice the routed trunks back into a route made around them.

Usage: study_trunk_splice.py TRUNK_DEF ROUTED_DEF OUTPUT_DEF

TRUNK_DEF is the trunk route's block with the trunks as ordinary routed nets (their NETS entries carry a
NONDEFAULTRULE); ROUTED_DEF is the route of every other net with the trunks held as special wiring, each trunk
written twice there, its wiring under SPECIALNETS and its connections under NETS. The output is ROUTED_DEF with each
trunk's SPECIALNETS entry removed and its NETS entry replaced by the routed one from TRUNK_DEF. The script fails if a
trunk is missing from either section or if the entry counts do not add up.
"""
import re
import sys


def split_section(lines, name):
    """Return (head, entries, tail), where entries is a list of (net name, entry lines)."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        raise SystemExit(f"study_trunk_splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            if current is not None:
                raise SystemExit(f"study_trunk_splice: entry {current[0]} in {name} is not closed")
            current = (match.group(1), [line])
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            raise SystemExit(f"study_trunk_splice: line outside an entry in {name}: {line[:80]}")
        if current is not None and line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"study_trunk_splice: last entry of {name} is not closed")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise SystemExit(f"study_trunk_splice: {name} declares {declared} entries and holds {len(entries)}")
    return lines[:start], entries, lines[end:]


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    trunk_def, routed_def, output_def = sys.argv[1:4]
    _, trunk_nets, _ = split_section(read(trunk_def), "NETS")
    trunks = {name: entry for name, entry in trunk_nets if any("NONDEFAULTRULE" in line for line in entry)}
    if not trunks:
        raise SystemExit("study_trunk_splice: no trunk net in " + trunk_def)

    routed = read(routed_def)
    head, specials, rest = split_section(routed, "SPECIALNETS")
    kept = [(name, entry) for name, entry in specials if name not in trunks]
    held = {name for name, _ in specials} & set(trunks)
    if held != set(trunks):
        missing = sorted(set(trunks) - held)
        raise SystemExit(f"study_trunk_splice: {len(missing)} trunks not held in {routed_def}, first {missing[:3]}")
    middle, nets, tail = split_section(rest, "NETS")
    listed = {name for name, _ in nets} & set(trunks)
    if listed != set(trunks):
        missing = sorted(set(trunks) - listed)
        raise SystemExit(f"study_trunk_splice: {len(missing)} trunks not under NETS in {routed_def}, "
                         f"first {missing[:3]}")
    nets = [(name, trunks.get(name, entry)) for name, entry in nets]

    out = list(head)
    out.append(f"SPECIALNETS {len(kept)} ;")
    for _, entry in kept:
        out.extend(entry)
    out.extend(middle[:1])  # END SPECIALNETS
    out.extend(middle[1:])
    out.append(f"NETS {len(nets)} ;")
    for _, entry in nets:
        out.extend(entry)
    out.extend(tail)
    with open(output_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"study_trunk_splice: {len(trunks)} trunks given their routed entries, "
          f"{len(kept)} special and {len(nets)} ordinary nets written")


if __name__ == "__main__":
    main()
