"""Components and pins of a DEF file."""

import re

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, start, end):
    """The statements between a section's header and its END line, joined."""
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            if text.startswith(start + " "):
                inside = True
            continue
        if text.startswith(f"END {end}"):
            if current:
                yield " ".join(current)
            return
        if text.startswith("-"):
            if current:
                yield " ".join(current)
            current = [text]
        elif current:
            current.append(text)
    raise ValueError(f"no complete {start} section")


def read_def(path, sections=("COMPONENTS", "PINS")):
    """Units, components (name to master, x, y, orientation, status) and pins (name to x, y)."""
    units = None
    components = {}
    pins = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS ") and "COMPONENTS" in sections:
                for statement in statements([line] + list(_until(lines, "END COMPONENTS")), "COMPONENTS", "COMPONENTS"):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
                    place = PLACEMENT.search(match.group(3))
                    if not place:
                        raise ValueError(f"{path}: component {match.group(1)} has no placement status")
                    status, x, y, orient = place.groups()
                    components[unescape(match.group(1))] = (match.group(2), int(x) if x else None,
                                                            int(y) if y else None, orient, status)
            elif text.startswith("PINS ") and "PINS" in sections:
                for statement in statements([line] + list(_until(lines, "END PINS")), "PINS", "PINS"):
                    name = unescape(statement.split()[1])
                    place = PLACEMENT.search(statement)
                    if place and place.group(2) is not None:
                        pins[name] = (int(place.group(2)), int(place.group(3)))
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, pins


def _until(lines, end):
    for line in lines:
        yield line
        if line.strip().startswith(end):
            return
