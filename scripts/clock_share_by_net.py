# Clock wire above the leaf buffers by class of net and layer group, on a routed database
# Run: openroad -python -exit scripts/clock_share_by_net.py DATABASE
import re
import sys

import odb

sys.argv = [sys.argv[0], sys.argv[1], "0"]
source = open(__file__.replace("clock_share_by_net.py", "clock_layer_share.py")).read()
exec(source.replace("\nmain()\n", "\n"))

CLASSES = (
    ("delay pads", r"^clock_pad_"),
    ("cache entry clock gate trees", r"^clknet_.*u_queue\.u_cache\.g_entry.*_clk$"),
    ("tap nets and the trees below the taps", r"clock_tap_"),
    ("rib nets and their branches", r"clock_rib_"),
    ("the rest", r""),
)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()
totals = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
for net in clock_network(block, "clk"):
    if not drives_tree_cell(net):
        continue
    lengths = wire_lengths(net, dbu) or {}
    low = sum(length for layer, length in lengths.items() if layer not in CLOCK_LAYERS)
    name = next(name for name, pattern in CLASSES if re.search(pattern, net.getName()))
    totals[name][0] += 1
    totals[name][1] += low
    totals[name][2] += sum(lengths.values())
for name, (count, low, total) in totals.items():
    print(f"{name:40s} {count:5d} nets {low:9.1f} um below M5 {total:9.1f} um in all")
