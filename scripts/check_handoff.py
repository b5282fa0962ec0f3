# Holds the block's LEF abstract to the pin table of the design specification (section Pins):
# order west to east, count, first and last position of every group, side and layers.
#
# python3 scripts/check_handoff.py LEF SPECIFICATION

import re
import sys

lef_file, spec_file = sys.argv[1:3]
passed = failed = 0


def judge(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print("%s  %s: %s" % ("pass" if ok else "FAIL", name, detail))


# signal pins of the abstract: name, center x, lowest y and layer of each port shape
text = open(lef_file).read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
if not macro:
    sys.exit("check_handoff: no MACRO in %s" % lef_file)
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2)).groups())
pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
        for x1, y1, x2, y2 in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
            shapes.append((layer, float(x1), float(y1), float(x2), float(y2)))
    if not shapes:
        sys.exit("check_handoff: pin %s has no shape" % name)
    pins[name] = shapes

# the specification's pin table: the first table after the heading Pins
spec = open(spec_file).read()
section = re.search(r"^Pins\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n)", spec, re.M | re.S)
if not section:
    sys.exit("check_handoff: no section Pins in %s" % spec_file)
lines = section.group(1).splitlines()
borders = [i for i, line in enumerate(lines) if re.match(r"^=+( +=+)+$", line)]
if len(borders) < 3:
    sys.exit("check_handoff: no pin table in section Pins")
columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]


def cells(line):
    return [line[start:end if i < len(columns) - 1 else None].strip() for i, (start, end) in enumerate(columns)]


def bits(bus, first, last):
    return ["%s[%d]" % (bus, bit) for bit in range(first, last + 1)]


def names_of(group):
    quoted = re.findall(r"``([^`]+)``", group)
    ranged = re.match(r"``(\w+)\[(\d+)\]`` to ``\1\[(\d+)\]``$", group)
    if ranged:
        return bits(ranged.group(1), int(ranged.group(2)), int(ranged.group(3)))
    if quoted:
        return quoted
    both = re.match(r"insert and lookup bytes (\d+) to (\d+), alternating$", group)
    if both:
        found = []
        for byte in range(int(both.group(1)), int(both.group(2)) + 1):
            found += bits("ins_data", 8 * byte, 8 * byte + 7) + bits("lkp_data", 8 * byte, 8 * byte + 7)
        return found
    insert = re.match(r"insert bytes (\d+) to (\d+)$", group)
    if insert:
        return bits("ins_data", 8 * int(insert.group(1)), 8 * int(insert.group(2)) + 7)
    sys.exit("check_handoff: can't read the pin group '%s'" % group)


rows = []
for line in lines[borders[1] + 1:borders[2]]:
    group, count, place, layers = cells(line)
    positions = [float(x) for x in re.findall(r"[\d.]+", place)]
    rows.append((group, names_of(group), int(count), positions[0], positions[-1], layers.replace(" ", "").split(",")))

# one line for each group, then order, side and layers of every pin
expected = [name for row in rows for name in row[1]]
center = {name: (shapes[0][1] + shapes[0][3]) / 2 for name, shapes in pins.items()}
order = sorted(pins, key=lambda name: center[name])
at = 0
for group, names, count, first, last, layers in rows:
    found = order[at:at + len(names)]
    at += len(names)
    positions = [center[name] for name in found] or [float("nan")]
    ok = len(names) == count and found == names and abs(positions[0] - first) < 0.0015 and abs(positions[-1] - last) < 0.0015
    used = sorted({pins[name][0][0] for name in found})
    found = found or ["none"]
    judge("group", ok and used == sorted(layers),
          "%s, %d pins, %s to %s at x %.3f to %.3f um on %s (table: %d pins, %.3f to %.3f, %s)"
          % (group.replace("``", ""), len(found), found[0], found[-1], positions[0], positions[-1], ", ".join(used),
             count, first, last, ", ".join(layers)))
wrong = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), None)
judge("pin_order", order == expected,
      "%d pins in order west to east" % len(order) if order == expected else
      "pin %d from the west is %s, %s expected" % ((wrong if wrong is not None else min(len(order), len(expected))) + 1,
                                                   order[wrong] if wrong is not None else "none",
                                                   expected[wrong] if wrong is not None else "none"))
stray = [name for name, shapes in pins.items() if any(shape[2] > 0.001 for shape in shapes)]
judge("pin_side", not stray, "%d signal pins on the south edge of %.2f x %.2f um, %d elsewhere %s"
      % (len(pins) - len(stray), width, height, len(stray), " ".join(stray[:5])))
layers = [pins[name][0][0] for name in order]
alternate = all(a != b for a, b in zip(layers, layers[1:]))
judge("pin_layers", alternate, "layers alternate along the edge" if alternate else "two neighbours share a layer")
print("check_handoff %s: %d passed, %d failed" % (macro.group(1), passed, failed))
sys.exit(1 if failed else 0)
