# Broken hand-off views

import re
import sys

usage = "usage: break_views.py reference|arrival|pin|parasitics|port|cell|shift_clock INPUT OUTPUT"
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
elif kind == "parasitics":
    # Drop the first net that drives a load from the SPEF
    match = re.search(r"^\*D_NET (\S+) .*\n\*CONN\n(?:\*[PI] .*\n){2,}(?:.*\n)*?\*END\n", text, re.MULTILINE)
    if not match:
        sys.exit(f"break_views: {source} has no net with a load")
    number = match.group(1)
    names = re.search(rf"^{re.escape(number)} (\S+)$", text, re.MULTILINE)
    print(f"break_views: parasitics of net {names.group(1) if names else number} removed")
    text = text[:match.start()] + text[match.end():]
elif kind == "port":
    # Rename the port hz_switch and its net
    text, count = re.subn(r"(?<![\w.$\\\[])hz_switch(?![\w\[])", "hz_switch_renamed", text)
    if count < 3:
        sys.exit(f"break_views: {source} names hz_switch {count} times, not in a port list, a declaration and a use")
elif kind == "cell":
    # Give the first buffer a master that no library has
    text, count = re.subn(r"^(\s+BUFx2_ASAP7_75t_)\w+( \S+ \()", r"\g<1>unknown\g<2>", text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"break_views: {source} has no BUFx2 instance")
elif kind == "shift_clock":
    # Shorten the shift clocks' period from 10 ns to 100 ps
    text, count = re.subn(r"^(set shift_period )10000$", r"\g<1>100", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"break_views: {source} sets no shift period of 10000 ps")
else:
    sys.exit(usage)

open(target, "w").write(text)
print(f"break_views: {kind} broken in {target}")
