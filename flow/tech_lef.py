#!/usr/bin/env python3
# Technology LEF for the flow

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Lengthen the M2 landing of VIA12 by 1 nm at each end. The router stacks VIA12 and VIA23 at many cell pins
# with no M2 beyond the two landings, which end 5 nm past the V1 cut, and the rule deck wants more than 5 nm
# on one side (V1.M2.EN.2).
block = re.search(r"^VIA VIA12 Default\n(.*?)^END VIA12\n", text, re.S | re.M)
if block is None:
    sys.exit(f"tech_lef: no VIA12 definition in {source}")
landing = "  LAYER M2 ;\n RECT -0.014 -0.009 0.014 0.009 ;\n"
if block.group(1).count(landing) != 1:
    sys.exit(f"tech_lef: VIA12 in {source} has no M2 landing of 28 by 18 nm")
via = block.group(0).replace(landing, "  LAYER M2 ;\n RECT -0.015 -0.009 0.015 0.009 ;\n")
text = text[:block.start()] + via + text[block.end():]

with open(target, "w") as out:
    out.write(f"# Written by flow/tech_lef.py from {source}\n")
    out.write(text)
print(f"tech_lef: {target} with VIA12's M2 landing 30 by 18 nm")
