#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a session that reads it estimates those
nets from their placement instead. The ECO stage uses it for the nets that it changes before it
reads the routed parasitics.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

Names are compared without their escape characters. Every listed net must be found in the SPEF;
a name that is missing stops the copy, since its old parasitics could not then be told apart
from a net that the ECO made."""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    with open(listing) as file:
        wanted = {plain(line.strip()) for line in file if line.strip()}
    names = {}
    dropped = set()
    with open(source) as spef, open(target, "w") as out:
        section = None
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = plain(parts[1])
                else:
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} nets not in {source}, first {sorted(missing)[0]}")
    print(f"spef_drop_nets: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    main()
