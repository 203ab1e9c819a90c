#!/usr/bin/env python3
"""Splice the rerouted nets of a metal-only change into the base DEF.

The change's scratch session routes only the nets that the change touches,
with every other net held as special wiring. This takes the base DEF as it
is and replaces the NETS entries of the touched nets (connections and
wiring) by the scratch session's, adding the new nets, so that every other
line stays byte for byte as it was.
"""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def nets_section(text, path):
    found = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not found:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", found.group(2), re.M | re.S):
        name = plain(entry.split(None, 2)[1])
        if name in entries:
            sys.exit(f"{path}: net {name} twice")
        entries[name] = entry
        order.append(name)
    if len(order) != int(found.group(1)):
        sys.exit(f"{path}: NETS says {found.group(1)} and holds {len(order)}")
    return found, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the DEF before the change")
    parser.add_argument("routed", help="the scratch session's DEF")
    parser.add_argument("nets", help="the touched nets, one a line")
    parser.add_argument("out", help="the spliced DEF")
    arguments = parser.parse_args()

    base = open(arguments.base).read()
    routed = open(arguments.routed).read()
    touched = [line.strip() for line in open(arguments.nets) if line.strip()]
    if not touched:
        sys.exit(f"{arguments.nets}: no net listed")

    section, entries, order = nets_section(base, arguments.base)
    _, new_entries, _ = nets_section(routed, arguments.routed)

    # Components and everything else must be the base's
    base_components = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", base, re.M | re.S)
    routed_components = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", routed, re.M | re.S)
    if not base_components or not routed_components or base_components.group(0) != routed_components.group(0):
        sys.exit("the scratch session's COMPONENTS differ from the base's")

    added = 0
    replaced = 0
    for name in touched:
        if name not in new_entries:
            sys.exit(f"{arguments.routed}: touched net {name} is not among its regular nets")
        if " + ROUTED " not in new_entries[name] and new_entries[name].count("(") >= 2:
            sys.exit(f"{arguments.routed}: touched net {name} has no wiring")
        if name in entries:
            replaced += 1
        else:
            order.append(name)
            added += 1
        entries[name] = new_entries[name]
    # The held nets are in SPECIALNETS there; any other regular net must be
    # as it was.
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS\n", routed, re.M | re.S)
    held = {plain(line.split()[1]) for line in special.group(1).splitlines() if line.lstrip().startswith("- ")} if special else set()
    extra = sorted(name for name in set(new_entries) - set(touched) - held if new_entries[name] != entries.get(name))
    if extra:
        sys.exit(f"{arguments.routed}: regular nets that were not touched differ: {', '.join(extra[:5])}")

    body = "".join(entries[name] for name in order)
    spliced = base[:section.start()] + f"NETS {len(order)} ;\n" + body + "END NETS\n" + base[section.end():]
    open(arguments.out, "w").write(spliced)
    print(f"spliced {replaced} nets and added {added} into {arguments.out}")


if __name__ == "__main__":
    main()
