# Broken hand-off views

import re
import sys

usage = "usage: break_views.py reference|arrival|pin INPUT OUTPUT"
if len(sys.argv) != 4:
    sys.exit(usage)
kind, source, target = sys.argv[1:]
text = open(source).read()

if kind == "reference":
    # Swap the core clock's reference registers of the two corners
    pins = re.findall(r"set reference\(clk_core\) (\{[^}]*\})", text)
    if len(pins) != 2:
        sys.exit(f"break_views: {source} has {len(pins)} core clock references, not 2")
    swapped = iter(reversed(pins))
    text = re.sub(r"(set reference\(clk_core\) )\{[^}]*\}", lambda match: match.group(1) + next(swapped), text)
elif kind == "arrival":
    # Make the core clock arrive 600 ps later at the slow corner
    text, count = re.subn(r"(# Mean arrival of clk_core: )([-0-9.]+)( ps at slow)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) + 600:.1f}{match.group(3)}", text)
    if count != 1:
        sys.exit(f"break_views: {source} gives no slow arrival of clk_core")
elif kind == "pin":
    # Move the first pin's first shape by one grid step
    match = re.search(r"(  PIN \S+\n(?:.*\n)*?\s+RECT\s+)(\S+)", text)
    if not match:
        sys.exit(f"break_views: {source} has no pin shape")
    moved = f"{float(match.group(2)) + 0.048:.3f}"
    text = text[:match.start(2)] + moved + text[match.end(2):]
else:
    sys.exit(usage)

open(target, "w").write(text)
print(f"break_views: {kind} broken in {target}")
