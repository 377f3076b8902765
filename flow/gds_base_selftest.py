# ============================================================================
# gds_base_selftest.py
# Bad copies of the final GDS for the base-layer self-test
# ============================================================================

import argparse
import sys

import klayout.db as db

# Site width of the asap7sc7p5t rows, in um
SITE_WIDTH = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--moved", required=True)
parser.add_argument("--without", required=True)
parser.add_argument("--layer", default="88/0")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]

# One logic cell one site to the east
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        moved = instance
        break
if moved is None:
    sys.exit("gds_base_selftest: no standard cell instance in the top cell")
before = moved.dcplx_trans.disp
moved.transform(db.DTrans(SITE_WIDTH, 0))
print(f"moved {moved.cell.name} from {before} to {moved.dcplx_trans.disp}")
layout.write(arguments.moved)
moved.transform(db.DTrans(-SITE_WIDTH, 0))

number, datatype = (int(part) for part in arguments.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"gds_base_selftest: {arguments.gds} has no layer {arguments.layer}")
layout.delete_layer(index)
print(f"deleted layer {arguments.layer}")
layout.write(arguments.without)
