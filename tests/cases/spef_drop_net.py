#!/usr/bin/env python3
import argparse
import sys


# The first net with a driving and a loading cell pin is left out, with its whole
# *D_NET section, so the netlist keeps a loaded net without parasitics.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    options = parser.parse_args()

    names = {}
    dropped = None
    section = []
    in_map = False
    with open(options.spef) as source, open(options.out, "w") as out:
        for line in source:
            words = line.split()
            if section:
                section.append(line)
                if words[:1] != ["*END"]:
                    continue
                directions = {entry.split()[2] for entry in section if entry.startswith("*I ")}
                if dropped is None and {"I", "O"} <= directions:
                    dropped = section[0].split()[1]
                else:
                    out.writelines(section)
                section = []
            elif words[:1] == ["*D_NET"]:
                section = [line]
            else:
                if words[:1] == ["*NAME_MAP"]:
                    in_map = True
                elif in_map and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words and words[0].startswith("*"):
                    in_map = False
                out.write(line)
    if section:
        sys.exit(f"spef_drop_net: {options.spef} ends inside a *D_NET section")
    if dropped is None:
        sys.exit(f"spef_drop_net: no net with a driver and a load in {options.spef}")
    print(f"left out net {names.get(dropped, dropped)} ({dropped})")


if __name__ == "__main__":
    main()
