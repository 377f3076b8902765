# ============================================================================
# eco_metal_bad_wiring.py
# Final DEF with an unrouted net and a short
# ============================================================================

# Net _000001_ loses its wiring, and net _000002_ gets a copy of the M4
# segment of net _000003_, which shorts the two. Both are then listed as
# touched, so the check session must report them.

import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_metal_bad_wiring.py FINAL.def OUT.def")
lines = open(sys.argv[1]).read().split("\n")

output = []
net = None
unrouted = shorted = False
for line in lines:
    if line.startswith("    - "):
        net = line.split()[1]
    if net == "_000001_" and line.lstrip().startswith(("+ ROUTED", "NEW ")):
        unrouted = True
        if line.rstrip().endswith(";"):
            output[-1] += " ;"
        continue
    if net == "_000002_" and line.lstrip().startswith("+ ROUTED"):
        output.append(line)
        output.append("      NEW M4 ( 15669 16620 ) ( 16857 * )")
        shorted = True
        continue
    output.append(line)
if not (unrouted and shorted):
    sys.exit("eco_metal_bad_wiring: nets _000001_ and _000002_ are not routed in the input")
open(sys.argv[2], "w").write("\n".join(output))
