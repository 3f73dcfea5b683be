#!/usr/bin/env python3
# ============================================================================
# spef_drop_nets.py : a SPEF without the named nets
# ============================================================================
# usage: spef_drop_nets.py IN.spef OUT.spef NAMES
# NAMES holds one net name a line, as the database writes it. Names are
# compared without their escape characters, since the database and the
# extractor escape dots and brackets differently. The ECO drops the nets
# whose pins it changed before it reads the extraction, so that those nets
# keep their placement estimate instead of parasitics of wires that no longer
# match them. Exits 1 if a name is not in the SPEF's name map.
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("usage: spef_drop_nets.py IN.spef OUT.spef NAMES", file=sys.stderr)
        return 2
    source, target, names_file = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    indices = set()
    found = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name = plain(fields[1].strip())
                    if name in wanted:
                        indices.add(fields[0])
                        found.add(name)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = net in indices or plain(net) in wanted
                if skipping:
                    dropped += 1
                    if plain(net) in wanted:
                        found.add(plain(net))
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = sorted(wanted - found)
    print(f"spef_drop_nets.py: {dropped} of {len(wanted)} nets dropped from {source}")
    if missing:
        print(f"spef_drop_nets.py: not in the SPEF: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
