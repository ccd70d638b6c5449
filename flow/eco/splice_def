#!/usr/bin/env python3
"""Put the touched nets' new wiring from the scratch route into the patched DEF."""

import argparse
import sys


def net_entries(lines):
    """Index of each regular net's entry in a DEF: plain name -> (first, last) line."""
    entries = {}
    inside = False
    first = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if stripped.startswith("NETS "):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if first is None and stripped.startswith("- "):
            first = number
        if first is not None and stripped.endswith(";"):
            name = lines[first].split()[1].replace("\\", "")
            entries[name] = (first, number)
            first = None
    if not inside:
        sys.exit("splice: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.touched) as handle:
        touched = [line.split("\t")[0] for line in handle if line.strip()]

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in touched:
        if name not in patched_entries:
            sys.exit(f"splice: touched net {name} is not in the patched DEF")
        if name not in routed_entries:
            sys.exit(f"splice: touched net {name} was not routed as a regular net")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        pins = entry[0].count("( ")
        if pins > 1 and not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: touched net {name} has {pins} pins and no wiring")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], entry)

    output = []
    number = 0
    while number < len(patched):
        if number in replacement:
            last, entry = replacement[number]
            output.extend(entry)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1

    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacement)} nets rewired into {args.out}")


if __name__ == "__main__":
    main()
