# ============================================================================
# lyt_paths.py
# KLayout technology copy with absolute LEF paths
# ============================================================================

# The flow's klayout.lyt names its LEF files relative to the folder of the
# DEF it streams. A DEF in another folder would lose its vias with only a
# warning, so the copy names them from the flow's results folder.

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lyt_paths.py RESULTS_DIR KLAYOUT_LYT")
results, lyt = os.path.abspath(sys.argv[1]), sys.argv[2]
try:
    text = open(lyt).read()
except OSError as error:
    sys.exit(f"lyt_paths: cannot read {lyt}: {error}")


def absolute(match):
    path = os.path.normpath(os.path.join(results, match.group(1)))
    if not os.path.isfile(path):
        sys.exit(f"lyt_paths: {match.group(1)} is not found from {results}")
    return f"<lef-files>{path}</lef-files>"


text, count = re.subn(r"<lef-files>([^<]+)</lef-files>", absolute, text)
if count == 0:
    sys.exit(f"lyt_paths: {lyt} names no LEF file")
sys.stdout.write(text)
