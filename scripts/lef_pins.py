# Pin list of a LEF abstract

import sys

usage = "usage: lef_pins.py ABSTRACT.lef OUTPUT.txt NOTE"


def fail(message):
    print(f"lef_pins: FAIL, {message}")
    sys.exit(2)


def number(word):
    return f"{float(word):.3f}"


if len(sys.argv) != 4:
    print(usage)
    sys.exit(2)
source, target, note = sys.argv[1:]
try:
    lines = open(source).read().splitlines()
except OSError as error:
    fail(f"cannot read {source}: {error}")

# Read the outline and each pin's shapes
# Statements outside a macro and the obstructions are skipped, and any other statement stops the list.
entries = []
macro = pin = layer = None
in_obstruction = in_port = False
pin_count = 0
for line_number, line in enumerate(lines, 1):
    words = line.split("#", 1)[0].replace(";", " ").split()
    if not words:
        continue
    keyword = words[0]
    where = f"{source}:{line_number}"
    if macro is None:
        if keyword == "MACRO":
            macro = words[1]
        continue
    if in_obstruction:
        if keyword == "END":
            in_obstruction = False
        continue
    if pin is None:
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            entries.append(f"macro {macro} size {number(words[1])} {number(words[3])}")
        elif keyword == "ORIGIN" and len(words) == 3:
            entries.append(f"macro {macro} origin {number(words[1])} {number(words[2])}")
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            pin_count += 1
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            macro = None
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
            pass
        else:
            fail(f"unexpected statement at {where}: {line.strip()}")
        continue
    if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
        entries.append(f"pin {pin} {keyword.lower()} {words[1]}")
    elif keyword == "PORT":
        in_port = True
        layer = None
    elif keyword == "LAYER" and in_port:
        layer = words[1]
    elif keyword == "RECT" and in_port and layer and len(words) == 5:
        entries.append(f"pin {pin} rect {layer} {' '.join(number(word) for word in words[1:])}")
    elif keyword == "POLYGON" and in_port and layer and len(words) >= 7:
        entries.append(f"pin {pin} polygon {layer} {' '.join(number(word) for word in words[1:])}")
    elif keyword == "END" and len(words) == 1 and in_port:
        in_port = False
    elif keyword == "END" and len(words) == 2 and words[1] == pin:
        pin = None
    elif keyword.startswith("ANTENNA"):
        pass
    else:
        fail(f"unexpected statement at {where}: {line.strip()}")
if macro is not None or pin is not None:
    fail(f"{source} ends inside a macro or pin")
if pin_count == 0 or not any(" size " in entry for entry in entries):
    fail(f"{source} gives no macro size or pin")

with open(target, "w") as output:
    output.write(f"# Pins of {note}, listed by scripts/lef_pins.py\n")
    output.write("\n".join(sorted(entries)) + "\n")
print(f"lef_pins: {pin_count} pins of {source} in {target}")
