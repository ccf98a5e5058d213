#!/usr/bin/env python3
# Register port reset cut

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the first stage of the register port's reset synchronizer high
pattern = re.compile(r"(\\u_rst_reg\.first_stage\S*\s*\(.*?\.D\()([^)]*)(\))", re.S)
cut, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
if count != 1:
    print(f"cut_reg_reset: no reset synchronizer input found in {source}")
    sys.exit(1)
open(target, "w").write(cut)
print(f"cut_reg_reset: tied the register port reset synchronizer high in {target}")
