#!/usr/bin/env python3
import argparse
import sys


# A LEF abstract read as its lines outside pins, in order, and each pin's
# lines by pin name. write_abstract_lef lists the pins in the database's
# order, which a database rebuilt from its DEF does not keep.
def read_abstract(path):
    outside = []
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if pin is None and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                if pin in pins:
                    sys.exit(f"FAIL same_lef: pin {pin} appears twice in {path}")
                pins[pin] = []
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None:
                pins[pin].append(" ".join(words))
            else:
                outside.append(" ".join(words))
    if pin is not None:
        sys.exit(f"FAIL same_lef: pin {pin} of {path} has no END")
    return outside, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()

    first_outside, first_pins = read_abstract(options.first)
    second_outside, second_pins = read_abstract(options.second)
    differences = []
    if first_outside != second_outside:
        line = next((index for index, pair in enumerate(zip(first_outside, second_outside))
                     if pair[0] != pair[1]), min(len(first_outside), len(second_outside)))
        differences.append(f"outline, obstructions or header differ from their line {line + 1}")
    for name in sorted(set(first_pins) | set(second_pins)):
        if name not in first_pins or name not in second_pins:
            differences.append(f"pin {name} is in one file only")
        elif first_pins[name] != second_pins[name]:
            differences.append(f"pin {name} differs")
    for difference in differences[:20]:
        print(difference)
    if differences:
        print(f"FAIL same_lef: {len(differences)} differences between {options.first} and {options.second}")
        return 1
    print(f"PASS same_lef: {len(first_pins)} pins, outline and obstructions equal in "
          f"{options.first} and {options.second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
