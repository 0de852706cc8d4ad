#!/usr/bin/env python3
# ============================================================================
# selftest_floorplan.py
# Writes a deliberately broken copy of a placed slice
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(-?\d+)", text).group(1))

# Move rf_wr_en to the east edge
text, moved = re.subn(r"(- rf_wr_en \+ NET rf_wr_en[^;]*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+-?\d+\s*\))",
                      lambda match: match.group(1) + str(width) + match.group(3), text, count=1, flags=re.S)

# Turn the first mirrored SRAM upright
text, turned = re.subn(r"(fakeram7_64x256[^;]*?\(\s*-?\d+\s+-?\d+\s*\)\s+)FN", r"\1N", text, count=1)

if moved != 1 or turned != 1:
    sys.exit("could not plant both faults (pin %d, SRAM %d)" % (moved, turned))
open(target, "w").write(text)
