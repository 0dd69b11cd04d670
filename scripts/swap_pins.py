"""Write a copy of a DEF with the placements of two pins exchanged."""
import re
import sys


def main(source, first, second, target):
    lines = open(source).read().split("\n")
    in_pins = False
    places = {}
    current = None
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                current = match.group(1)
            elif current in (first, second) and re.search(r"\+ (FIXED|PLACED) \(", line):
                places[current] = index
    if set(places) != {first, second}:
        sys.exit(f"pins not found in {source}: {sorted({first, second} - set(places))}")
    lines[places[first]], lines[places[second]] = lines[places[second]], lines[places[first]]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: swap_pins.py SOURCE.def PIN PIN TARGET.def")
    main(*sys.argv[1:])
