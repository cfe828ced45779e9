#!/usr/bin/env python3
# VCD time window
import argparse
import os
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fresh_codes(header):
    # New codes for the identifier codes that begin with '#'
    # The VCD reader of OpenSTA takes any token that begins with '#' for a time, so a code such as '#:*', which
    # Verilator gives once a dump holds enough signals, stops it (std::stoll). Each such code gets a code of the
    # same characters after a '~' prefix long enough to be unused.
    codes = set()
    for line in header:
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "$var":
            codes.add(fields[3])
    prefix = "~"
    while any(code.startswith(prefix) for code in codes):
        prefix += "~"
    return {code: prefix + code[1:] for code in codes if code.startswith("#")}


def rename_var(line, renamed):
    fields = line.split()
    if len(fields) >= 5 and fields[0] == "$var" and fields[3] in renamed:
        fields[3] = renamed[fields[3]]
        return " ".join(fields) + "\n"
    return line


def cut(source, target, start_ns, end_ns):
    # Copy the header and find the time unit
    header = []
    for line in source:
        header.append(line)
        if line.lstrip().startswith("$enddefinitions"):
            break
    else:
        raise ValueError("no $enddefinitions")
    renamed = fresh_codes(header)
    target.writelines(rename_var(line, renamed) for line in header)
    found = re.search(r"\$timescale\s+([0-9.]+)\s*([munpf]?s)\s+\$end", "".join(header))
    if not found:
        raise ValueError("no $timescale")
    unit_ns = float(found.group(1)) * UNITS[found.group(2)]
    start = round(start_ns / unit_ns)
    end = round(end_ns / unit_ns)

    # Track values up to the window, then copy the changes inside it
    # Changes at the start time go into the first values, so they count as no transition.
    values = {}
    changes = 0
    time = None
    written = None
    inside = False
    for line in source:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            if time > start and not inside:
                inside = True
                target.write(f"#{start}\n")
                target.writelines(f"{value}\n" for value in values.values())
            if inside:
                target.write(line + "\n")
                written = time
            continue
        key = line.split()[1] if line[0] in "bBrR" else line[1:]
        if key in renamed:
            line = line[: len(line) - len(key)] + renamed[key]
        values[key] = line
        if inside:
            target.write(line + "\n")
            changes += 1
    if time is None or time < end or not inside:
        reached = 0.0 if time is None else time * unit_ns
        raise ValueError(f"the dump ends at {reached:.1f} ns, before the window end {end_ns:.1f} ns")

    # Close the window at its end time
    if written != end:
        target.write(f"#{end}\n")
    return len(values), changes, len(renamed)


def main():
    parser = argparse.ArgumentParser(description="Cut one time window out of a VCD file.")
    parser.add_argument("source")
    parser.add_argument("start_ns", type=float)
    parser.add_argument("end_ns", type=float)
    parser.add_argument("target")
    options = parser.parse_args()
    if options.end_ns <= options.start_ns:
        sys.exit(f"vcd_window: empty window {options.start_ns:.1f} to {options.end_ns:.1f} ns")

    partial = options.target + ".partial"
    try:
        with open(options.source) as source, open(partial, "w") as target:
            signals, changes, renamed = cut(source, target, options.start_ns, options.end_ns)
    except ValueError as problem:
        os.remove(partial)
        sys.exit(f"vcd_window: {options.source}: {problem}")
    os.replace(partial, options.target)
    print(f"vcd_window: {options.target}: {options.start_ns:.1f} to {options.end_ns:.1f} ns, {signals} signals, "
          f"{changes} changes, {renamed} identifier codes renamed")


if __name__ == "__main__":
    main()
