# Floorplan and scan check
#
# Run as: openroad -exit -no_init -python scripts/check_floorplan.py RESULTS/3_place.odb [NAME=VALUE ...]
# A NAME=VALUE argument replaces one expected value, which is how the check is shown to fail on a
# bad input (for example utilization=50); runs/check_floorplan.rst records that run.

import math
import pathlib
import re
import sys

import odb

root = pathlib.Path(__file__).resolve().parent.parent
failures = []
passes = 0


def report(ok, what, detail):
    global passes
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {what}: {detail}", flush=True)
    if ok:
        passes += 1
    else:
        failures.append(what)


def settings():
    found = {}
    for line in (root / "flow/config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def read(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"check_floorplan: FAIL no database at {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return database, block, block.getDbUnitsPerMicron()


# Read the flow settings and the expected values
if len(sys.argv) < 2:
    sys.exit("check_floorplan: FAIL usage: check_floorplan.py PLACED_ODB [NAME=VALUE ...]")
placed_path = pathlib.Path(sys.argv[1])
flow = settings()
package = (root / "rtl/pinite_teq_pkg.sv").read_text()
expected = {
    "utilization": 46.0,
    "aspect": 1.6,
    "die_width": 3541.08,
    "die_height": 2224.96,
    "chains": 16,
    "min_layer": "met1",
    "max_layer": "met5",
    "facing_gap": 60.0,
    "flush": 6.9,
    "spare_share": 1.0,
    "spare_distance": 250.0,
}
for argument in sys.argv[2:]:
    name, value = argument.split("=", 1)
    if name not in expected:
        sys.exit(f"check_floorplan: FAIL unknown expected value {name}")
    expected[name] = type(expected[name])(value)
    print(f"check_floorplan: expecting {name} = {value} for this run", flush=True)

database, block, dbu = read(placed_path)
print(f"check_floorplan: reading {placed_path}", flush=True)
core = block.getCoreArea()
die = block.getDieArea()
core_lx, core_ly, core_ux, core_uy = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
core_width = core_ux - core_lx
core_height = core_uy - core_ly

# Check the outline against the outline of RTL freeze
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
report(abs(die_width - expected["die_width"]) < 0.005 and abs(die_height - expected["die_height"]) < 0.005,
       "die outline", f"{die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2), "
       f"expected {expected['die_width']:.2f} x {expected['die_height']:.2f} um")
for name in ("die_width", "die_height"):
    setting = flow.get("PINITE_" + name.upper())
    report(setting is not None and abs(float(setting) - expected[name]) < 0.005, f"{name.replace('_', ' ')} setting",
           f"PINITE_{name.upper()} = {setting}")
aspect = core_width / core_height
report(abs(aspect - expected["aspect"]) <= 0.01, "aspect ratio", f"{aspect:.3f}, expected {expected['aspect']}")

# Check utilization at the floorplan from the synthesized netlist
synth_path = placed_path.parent / "1_synth.odb"
synth_database, synth_block, synth_dbu = read(synth_path)
cell_area = 0.0
macro_area = 0.0
for inst in synth_block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / synth_dbu / synth_dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
report(abs(utilization - expected["utilization"]) <= 0.5, "utilization at the floorplan",
       f"{utilization:.2f}% of {core_width:.1f} x {core_height:.1f} um ({cell_area:.0f} um2 cells, "
       f"{macro_area:.0f} um2 macros), expected {expected['utilization']}% within 0.5")
report(flow.get("PINITE_UTILIZATION") == f"{expected['utilization']:g}", "utilization setting",
       f"PINITE_UTILIZATION = {flow.get('PINITE_UTILIZATION')}")

# Check the macros
def box(inst):
    bbox = inst.getBBox()
    return bbox.xMin() / dbu, bbox.yMin() / dbu, bbox.xMax() / dbu, bbox.yMax() / dbu

macros = {}
for branch in range(4):
    for column, ram in enumerate(("even", "odd")):
        macros[f"u_block_buffer_{branch}/u_ram_{ram}/u_macro"] = ("MX" if branch % 2 else "R0", branch, column)
macros["u_soft_memory/u_macro"] = ("MX", None, None)
macros["u_channel_state/u_macro"] = ("R0", None, None)
boxes = {}
for name, (orientation, branch, column) in macros.items():
    inst = block.findInst(name)
    if inst is None:
        report(False, f"macro {name}", "missing")
        continue
    boxes[name] = box(inst)
    lx, ly, ux, uy = boxes[name]
    report(inst.getOrient() == orientation, f"orientation of {name}", f"{inst.getOrient()}, expected {orientation}")
    status = inst.getPlacementStatus()
    report(status in ("FIRM", "LOCKED", "FIXED", "COVER"), f"placement status of {name}", status)
    inside = lx >= core_lx and ly >= core_ly and ux <= core_ux and uy <= core_uy
    report(inside, f"{name} inside the core", f"{lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}")
    grid = block.getTech().getManufacturingGrid()
    location = inst.getLocation()
    report(location[0] % grid == 0 and location[1] % grid == 0, f"{name} on the manufacturing grid", f"{location[0] / dbu:.3f} {location[1] / dbu:.3f}")
    offset = (uy - 0.8) / 6.9 - round((uy - 0.8) / 6.9)
    report(abs(offset) * 6.9 < 0.006, f"top edge of {name}", f"{uy:.3f} um, expected 0.8 um above a multiple of 6.9 um")

names = sorted(boxes)
overlaps = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:]
            if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
report(len(boxes) == len(macros) and not overlaps, "macros overlap nothing", ", ".join(overlaps) or f"{len(boxes)} macros")

rows = [boxes.get(f"u_block_buffer_{branch}/u_ram_even/u_macro") for branch in range(4)]
if all(rows):
    report(core_uy - rows[0][3] <= expected["flush"], "row 0 flush with the north core edge", f"{core_uy - rows[0][3]:.2f} um")
    report(rows[3][1] - core_ly <= expected["flush"], "row 3 flush with the south core edge", f"{rows[3][1] - core_ly:.2f} um")
    report(all(rows[i][1] > rows[i + 1][3] for i in range(3)), "branch 0 northmost, rows in order", "")
    for upper, lower, what in ((0, 1, "pin channel of rows 0 and 1"), (1, 2, "gap of rows 1 and 2"), (2, 3, "pin channel of rows 2 and 3")):
        gap = rows[upper][1] - rows[lower][3]
        report(gap >= expected["facing_gap"], what, f"{gap:.1f} um, at least {expected['facing_gap']}")
    for branch in range(4):
        even = boxes[f"u_block_buffer_{branch}/u_ram_even/u_macro"]
        odd = boxes[f"u_block_buffer_{branch}/u_ram_odd/u_macro"]
        gap = odd[0] - even[2]
        report(expected["facing_gap"] <= gap < expected["facing_gap"] + 1.0 and abs(odd[1] - even[1]) < 0.01, f"column gap of row {branch}", f"{gap:.2f} um")
middle_x = (core_lx + core_ux) / 2
middle_y = (core_ly + core_uy) / 2
for name, north in (("u_soft_memory/u_macro", True), ("u_channel_state/u_macro", False)):
    if name not in boxes:
        continue
    lx, ly, ux, uy = boxes[name]
    corner = lx > middle_x and ((ly > middle_y) if north else (uy < middle_y))
    clearance = min(core_ux - ux, (core_uy - uy) if north else (ly - core_ly))
    report(corner and clearance >= expected["facing_gap"], f"{name} in the {'north' if north else 'south'}-east, clear of the edges",
           f"clearance {clearance:.1f} um")

# Check the keep-outs and blockages
hard = [b for b in block.getBlockages() if not b.isSoft()]
soft = [b for b in block.getBlockages() if b.isSoft()]
for name, (lx, ly, ux, uy) in boxes.items():
    covered = any(b.getBBox().xMin() / dbu < lx and b.getBBox().yMin() / dbu < ly and b.getBBox().xMax() / dbu > ux
                  and b.getBBox().yMax() / dbu > uy for b in hard)
    report(covered, f"keep-out around {name}", "hard blockage beyond every edge" if covered else "none")
report(len(soft) >= 6, "soft blockages over the channel mouths", f"{len(soft)}")

# Check the pin sides
die_lx, die_ly, die_ux, die_uy = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu

def side(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None, None
    bbox = pins[0].getBBox()
    x, y = (bbox.xMin() + bbox.xMax()) / 2 / dbu, (bbox.yMin() + bbox.yMax()) / 2 / dbu
    edges = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
    return min(edges, key=edges.get), x, y

rules = [
    (r"lane\d_", "west"), (r"llr_", "east"), (r"apr_", "east"), (r"reg_", "north"),
    (r"clk_core$", "south"), (r"core_rst_n$", "south"), (r"test_mode$", "south"), (r"scan_", "south"),
]
wrong = []
unplanned = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, x, y = side(bterm)
    rule = next((wanted for pattern, wanted in rules if re.match(pattern, name)), None)
    if rule is None:
        unplanned.append(name)
        continue
    if edge != rule:
        wrong.append(f"{name} on {edge}")
        continue
    lane = re.match(r"lane(\d)_", name)
    if lane and rows[int(lane.group(1))] and not rows[int(lane.group(1))][1] <= y <= rows[int(lane.group(1))][3]:
        wrong.append(f"{name} outside its row")
    if rule == "east" and not core_ly + core_height / 3 <= y <= core_uy - core_height / 3:
        wrong.append(f"{name} outside the middle third")
    if rule == "north" and x < middle_x:
        wrong.append(f"{name} in the west half")
    if name == "clk_core" and abs(x - middle_x) > 20.0:
        wrong.append(f"clk_core {x - middle_x:.1f} um off centre")
report(not wrong, "pin sides per interface", ", ".join(wrong[:8]) or f"{len(block.getBTerms())} ports")
report(not unplanned, "every port in the pin plan", ", ".join(unplanned[:8]) or "yes")

# Check the scan plan
planned = int(flow.get("PINITE_SCAN_CHAINS", "0"))
match = re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package)
in_package = int(match.group(1)) if match else 0
scan_in = len([b for b in block.getBTerms() if b.getName().startswith("scan_in")])
scan_out = len([b for b in block.getBTerms() if b.getName().startswith("scan_out")])
report(planned == in_package == scan_in == scan_out == expected["chains"], "scan chains planned",
       f"flow {planned}, package {in_package}, ports {scan_in} in and {scan_out} out, expected {expected['chains']}")
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
spare_flops = [inst for inst in flops if inst.getName().startswith("spare_")]
plain = [inst.getName() for inst in flops if re.search(r"__df|__edf", inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
report(bool(flops) and not plain, "every flop replaced by a scan flop",
       f"{len(flops)} sequential cells, {len(spare_flops)} of them spares, {len(plain)} plain flops" + (f" such as {plain[0]}" if plain else ""))

# Check the routing layers
report(flow.get("MAX_ROUTING_LAYER") == expected["max_layer"], "top routing layer", f"MAX_ROUTING_LAYER = {flow.get('MAX_ROUTING_LAYER')}")
hook = (root / "flow/scripts/pre_global_route.tcl").read_text()
report(f"-signal {expected['min_layer']}-{expected['max_layer']}" in hook, "signal layers in the global-route settings",
       f"{expected['min_layer']} to {expected['max_layer']}")
layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                layers.setdefault(net.getName(), set()).add(wire.getTechLayer().getName())
for net in ("VDD", "VSS"):
    report({"met1", "met4", "met5"} <= layers.get(net, set()), f"grid of {net}", " ".join(sorted(layers.get(net, set()))) or "no wires")

# Check the supplies and taps
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
report(not unconnected, "every supply pin on a net", ", ".join(unconnected[:5]) or "yes")
for net in ("VDD", "VSS"):
    supply = block.findNet(net)
    pins = [pin for bterm in (supply.getBTerms() if supply else []) for pin in bterm.getBPins()]
    report(bool(pins), f"{net} has block pins", f"{len(pins)}")
taps = len([inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"])
report(taps > 0, "tap cells", f"{taps}")

# Check the spare cells
mix = {
    "inv": ("sky130_fd_sc_hd__inv_1", 2),
    "nand2": ("sky130_fd_sc_hd__nand2_1", 2),
    "nor2": ("sky130_fd_sc_hd__nor2_1", 2),
    "aoi21": ("sky130_fd_sc_hd__a21oi_1", 1),
    "oai21": ("sky130_fd_sc_hd__o21ai_1", 1),
    "xor2": ("sky130_fd_sc_hd__xor2_1", 1),
    "mux2": ("sky130_fd_sc_hd__mux2_1", 1),
    "flop": ("sky130_fd_sc_hd__dfrtp_1", 1),
    "tie": ("sky130_fd_sc_hd__conb_1", 1),
}
clusters = {}
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    match = re.match(r"spare_(\d+)_([a-z0-9]+)_\d+$", inst.getName())
    if match:
        clusters.setdefault(int(match.group(1)), []).append((match.group(2), inst))
    elif master.getType() == "CORE" and not re.search(r"__(tap|fill|decap|conb|diode)", master.getName()):
        bbox = inst.getBBox()
        logic.append(((bbox.xMin() + bbox.xMax()) / 2 / dbu, (bbox.yMin() + bbox.yMax()) / 2 / dbu))
spare_count = sum(len(members) for members in clusters.values())
share = 100.0 * spare_count / max(len(logic), 1)
report(abs(share - expected["spare_share"]) <= 0.2, "spare cell count",
       f"{spare_count} in {len(clusters)} clusters, {share:.2f}% of {len(logic)} logic cells, expected {expected['spare_share']}% within 0.2")

wrong_mix = []
untied = []
for cluster, members in sorted(clusters.items()):
    found = {}
    for kind, inst in members:
        found.setdefault(kind, []).append(inst.getMaster().getName())
    wrong = [f"{len(found.get(kind, []))} {kind}" for kind, (master, count) in mix.items() if found.get(kind, []) != [master] * count]
    wrong += [f"{len(found[kind])} {kind}" for kind in set(found) - set(mix)]
    if wrong:
        wrong_mix.append(f"cluster {cluster} with {' '.join(wrong)}")
        continue
    tie = next(inst for kind, inst in members if kind == "tie")
    low = tie.findITerm("LO").getNet()
    for kind, inst in members:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal() and (low is None or net is None or net.getName() != low.getName()):
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif iterm.isOutputSignal() and inst != tie and net is not None:
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
report(bool(clusters) and not wrong_mix, "spare mix in every cluster",
       (", ".join(wrong_mix[:8]) or " ".join(f"{count} {kind}" for kind, (master, count) in mix.items())) if clusters else "no clusters")
report(bool(clusters) and not untied, "spare inputs on the cluster tie, outputs open",
       (", ".join(untied[:5]) or "yes") if clusters else "no clusters")
loose = [inst.getName() for members in clusters.values() for kind, inst in members if (kind == "flop") == inst.isDoNotTouch()]
report(bool(clusters) and not loose, "dont_touch on every spare but the flops",
       (", ".join(loose[:5]) or "yes") if clusters else "no clusters")

# Measure the Manhattan distance from every logic cell to its nearest cluster
centres = []
for members in clusters.values():
    boxes_of = [inst.getBBox() for kind, inst in members]
    centres.append(((min(b.xMin() for b in boxes_of) + max(b.xMax() for b in boxes_of)) / 2 / dbu,
                    (min(b.yMin() for b in boxes_of) + max(b.yMax() for b in boxes_of)) / 2 / dbu))
farthest, where = 0.0, None
for x, y in set((round(x), round(y)) for x, y in logic) if centres else []:
    nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
    if nearest > farthest:
        farthest, where = nearest, (x, y)
report(bool(centres) and farthest <= expected["spare_distance"], "farthest logic cell from a spare cluster",
       f"{farthest:.0f} um at ({where[0]}, {where[1]}) um, at most {expected['spare_distance']:.0f}" if where else "no clusters")

print(f"check_floorplan: {passes} passed, {len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
