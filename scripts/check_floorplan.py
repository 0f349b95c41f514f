"""Floorplan check of a placed level.

Run from the project root:

    python3 scripts/check_floorplan.py LEVEL [DATABASE]

DATABASE defaults to build/LEVEL/place.odb. The script runs itself again
inside OpenROAD's Python, which has the database API. Each item prints PASS
or FAIL, and the exit status is 1 when any item fails.
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", *sys.argv])

# Targets of each level
TARGETS = {
    "rau_lane": {
        "utilisation": 54.0,
        "top_layer": "M6",
        "sides": {"op_": "west", "res_": "east"},
    },
    "rau_seq": {
        "utilisation": 52.0,
        "top_layer": "M6",
        "sides": {"arr_": "west", "arr_lane_": "east", "rel_": "west", "op_": "east", "hist_": "east"},
    },
    "rau": {
        "utilisation": None,
        "top_layer": "M7",
        "sides": {"req_": "west", "rsp_": "east"},
    },
}
UTILISATION_TOLERANCE = 5.0  # points either way, after taps, scan and repair
MIN_CHANNEL = 10.0  # um of free core in front of a macro's pin side
SCAN_CHAINS = 8
UPRIGHT = ("R0", "MY")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def read_text(path):
    with open(path) as file:
        return file.read()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def inside(box, outer):
    return (box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6
            and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6)


def flow_setting(pattern, path):
    match = re.search(pattern, read_text(path), re.MULTILINE)
    return match.groups() if match else None


def check_utilisation(level, block, dbu, target):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    measured = 100.0 * used / core_area
    setting = flow_setting(r"core_size\s+([\d.]+)", f"flow/{level}/floorplan.tcl")
    if target is None:
        report("utilisation", True, f"{measured:.1f}%, no target at this level")
        return
    configured = float(setting[0]) * 100 if setting else None
    passed = (configured is not None and abs(configured - target) < 0.05
              and abs(measured - target) <= UTILISATION_TOLERANCE)
    report("utilisation", passed,
           f"{measured:.1f}% placed, {configured}% in the flow, target {target}% "
           f"within {UTILISATION_TOLERANCE} points")


def macro_boxes(block, dbu):
    return [(inst, box_um(inst.getBBox(), dbu))
            for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_orientation(macros):
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst, _ in macros
             if inst.getOrient() not in UPRIGHT]
    report("macro orientation", not wrong,
           f"{len(macros)} macros upright" if not wrong else "; ".join(wrong))


def check_keepouts(block, dbu, macros):
    halo = flow_setting(r"^set macro_halo \{([\d.]+) ([\d.]+)\}", "flow/lib/floorplan.tcl")
    if not halo:
        report("macro keep-outs", False, "no macro_halo in flow/lib/floorplan.tcl")
        return
    halo_x, halo_y = (float(value) for value in halo)
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    bad = []
    for inst, box in macros:
        keepout = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3,
                   box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        if any(overlaps(row, keepout) for row in rows):
            bad.append(inst.getName())
    report("macro keep-outs", not bad,
           f"no row within {halo_x} x {halo_y} um of {len(macros)} macros" if not bad
           else "rows inside the keep-out of " + ", ".join(bad))


def check_channels(block, dbu, macros):
    core = box_um(block.getCoreArea(), dbu)
    bad = []
    for inst, box in macros:
        if inst.getOrient() == "R0":
            front = (box[0] - MIN_CHANNEL, box[1], box[0], box[3])
        elif inst.getOrient() == "MY":
            front = (box[2], box[1], box[2] + MIN_CHANNEL, box[3])
        else:
            bad.append(f"{inst.getName()} has no upright pin side")
            continue
        if not inside(front, core):
            bad.append(f"{inst.getName()} faces the core edge")
            continue
        blockers = [other.getName() for other, other_box in macros
                    if other is not inst and overlaps(front, other_box)]
        if blockers:
            bad.append(f"{inst.getName()} faces {blockers[0]} closer than {MIN_CHANNEL} um")
    report("macro pin channels", not bad,
           f"every pin side faces {MIN_CHANNEL} um of free core" if not bad else "; ".join(bad))


def pin_side(bterm, die, dbu):
    for pin in bterm.getBPins():
        box = box_um(pin.getBBox(), dbu)
        if box[0] <= die[0] + 1e-3:
            return "west", box
        if box[2] >= die[2] - 1e-3:
            return "east", box
        if box[1] <= die[1] + 1e-3:
            return "south", box
        if box[3] >= die[3] - 1e-3:
            return "north", box
    return None, None


def check_pin_sides(level, block, dbu, sides):
    die = box_um(block.getDieArea(), dbu)
    bad = []
    counted = {prefix: 0 for prefix in sides}
    for bterm in block.getBTerms():
        name = bterm.getName()
        matches = [prefix for prefix in sides if name.startswith(prefix)]
        if matches:
            prefix = max(matches, key=len)
            counted[prefix] += 1
            found, _ = pin_side(bterm, die, dbu)
            if found != sides[prefix]:
                bad.append(f"{name} on {found}")
    summary = ", ".join(f"{prefix}* {sides[prefix]} ({counted[prefix]})" for prefix in sides)
    missing = [prefix for prefix, count in counted.items() if count == 0]
    report("pin sides", not bad and not missing,
           summary if not bad and not missing else "; ".join(bad[:8] + [f"no {p}* pins" for p in missing]))
    if level == "rau_seq":
        check_lane_order(block, die, dbu)


def check_lane_order(block, die, dbu):
    heights = []
    for lane in range(4):
        ys = []
        for bit in range(176 * lane, 176 * lane + 176):
            _, box = pin_side(block.findBTerm(f"op_data[{bit}]"), die, dbu)
            ys.append((box[1] + box[3]) / 2)
        heights.append(sum(ys) / len(ys))
    ordered = all(heights[lane] > heights[lane + 1] for lane in range(3))
    report("op bus lane order", ordered,
           "lanes 0 to 3 from north to south at " + ", ".join(f"{y:.0f}" for y in heights) + " um")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def single_in_out(inst):
    signals = [term for term in inst.getITerms()
               if term.getSigType() not in ("POWER", "GROUND")]
    inputs = [term for term in signals if term.isInputSignal()]
    outputs = [term for term in signals if term.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not is_scan_flop(inst):
        return outputs[0]
    return None


def next_stage(net, end_name):
    """The scan input or the chain's end port that a net reaches through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == end_name:
                found.append(("end", bterm))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_scan_flop(inst) and term.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            else:
                output = single_in_out(inst)
                if output is not None:
                    pending.append(output.getNet())
    return found


def check_scan(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
    chained = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        head = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if head is None or block.findBTerm(end_name) is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = head.getNet()
        length = 0
        while True:
            found = next_stage(net, end_name)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            kind, item = found[0]
            if kind == "end":
                break
            if item.getName() in chained:
                problems.append(f"chain {chain} loops at {item.getName()}")
                break
            chained.add(item.getName())
            length += 1
            output = item.findITerm("QN") or item.findITerm("Q")
            net = output.getNet()
        lengths.append(length)
    unchained = len(scan_flops - chained)
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    report("scan chains", not problems,
           f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, all {len(scan_flops)} scan flops"
           if not problems else "; ".join(problems))


def check_layers(level, block, dbu, top_layer):
    limit = LAYERS.index(top_layer)
    setting = flow_setting(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)",
                           f"flow/{level}/route.tcl")
    problems = []
    if not setting:
        problems.append(f"no set_routing_layers in flow/{level}/route.tcl")
    else:
        for layer in (setting[1], setting[3]):
            if LAYERS.index(layer) > limit:
                problems.append(f"the flow routes up to {layer}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                name = box.getTechLayer().getName()
                if name in LAYERS and LAYERS.index(name) > limit:
                    problems.append(f"pin {bterm.getName()} on {name}")
    report("routing layers", not problems,
           f"signals and clock up to {setting[1]} and {setting[3]}, pins at most {top_layer}"
           if not problems else "; ".join(problems[:8]))


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in TARGETS:
        print("usage: check_floorplan.py LEVEL [DATABASE]")
        sys.exit(2)
    level = sys.argv[1]
    path = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/place.odb"
    targets = TARGETS[level]
    print(f"Checking the floorplan of {level} in {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    macros = macro_boxes(block, dbu)

    check_utilisation(level, block, dbu, targets["utilisation"])
    check_orientation(macros)
    check_keepouts(block, dbu, macros)
    check_channels(block, dbu, macros)
    check_pin_sides(level, block, dbu, targets["sides"])
    check_scan(block)
    check_layers(level, block, dbu, targets["top_layer"])

    if failures:
        print(f"FAIL {level}: {len(failures)} item(s) failed: {', '.join(failures)}")
        sys.exit(1)
    print(f"PASS {level}: every item")


main()
