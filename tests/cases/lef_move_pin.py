#!/usr/bin/env python3
import argparse
import sys


# The first RECT of one pin moves east by a few nanometres.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("pin")
    parser.add_argument("--shift", type=float, default=0.030, help="um")
    options = parser.parse_args()

    lines = open(options.lef).readlines()
    inside = False
    moved = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", options.pin]:
            inside = True
        elif inside and words[:2] == ["END", options.pin]:
            break
        elif inside and words[:1] == ["RECT"] and moved is None:
            for position in (1, 3):
                decimals = max(3, len(words[position].partition(".")[2]))
                words[position] = f"{float(words[position]) + options.shift:.{decimals}f}"
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = indent + " ".join(words) + "\n"
            moved = (line.strip(), lines[index].strip())
    if moved is None:
        sys.exit(f"lef_move_pin: no RECT of pin {options.pin} in {options.lef}")
    open(options.out, "w").writelines(lines)
    print(f"pin {options.pin}: {moved[0]} became {moved[1]}")


if __name__ == "__main__":
    main()
