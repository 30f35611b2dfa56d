# Pin check: the abstract's size and pins against the GDS and the netlist's ports
# usage: klayout -zz -r flow/views/check_pins.py -rd lef=LEF -rd gds=GDS -rd netlist=V -rd layers=LYT
import re
import sys
from collections import defaultdict

import pya

failures = 0


def verdict(item, ok, message):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")
    if not ok:
        failures += 1


def finish():
    print(f"Pin check: {'FAIL (%d)' % failures if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def sample(items, count=3):
    items = sorted(items)
    return ", ".join(str(item) for item in items[:count]) + (", ..." if len(items) > count else "")


def read_lef(path):
    """MACRO, FOREIGN, SIZE and pins of a one-macro abstract. Any statement
    this reader does not know inside the macro is returned as unread."""
    macro = {"pins": {}, "unread": []}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        text = handle.read()
    database = re.search(r"DATABASE MICRONS (\d+)", text)
    macro["dbu"] = int(database.group(1)) if database else None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if section is None:
            if key == "MACRO":
                macro["name"] = words[1]
                section = "macro"
        elif section == "macro":
            if key == "FOREIGN":
                macro["foreign"] = (words[1], words[2:4])
            elif key == "SIZE":
                macro["size"] = (words[1], words[3])
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obstructions"
            elif key == "END" and words[1:2] == [macro.get("name")]:
                section = "done"
            elif key not in ("CLASS", "SYMMETRY", "SITE") and words != ["ORIGIN", "0", "0"]:
                macro["unread"].append(f"line {number}: {line.strip()}")
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["rects"].append((layer, *words[1:5]))
            elif key == "END" and len(words) > 1:
                section = "macro"
            elif key not in ("PORT", "END", "SHAPE"):
                macro["unread"].append(f"line {number}: {line.strip()}")
        elif section == "obstructions" and key == "END" and len(words) == 1:
            section = "macro"
    if section != "done":
        macro["unread"].append(f"no end of the macro ({section})")
    return macro


def to_units(value, dbu):
    return round(float(value) * dbu)


def read_layer_map(path):
    """Names to GDS layer and datatype, from the layer map of the kit's
    KLayout technology."""
    with open(path) as handle:
        maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", handle.read())
    names = {}
    for entry in re.findall(r"'([^']+)'", max(maps, key=len) if maps else ""):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        names[name] = (int(layer), int(datatype))
    return names


def read_ports(path, module):
    """Ports of a module in a netlist written by write_verilog, as
    {name: (direction, msb, lsb)}, with msb and lsb None for a scalar."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        return None, []
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports, header


lef_path, gds_path, netlist_path, layers_path = lef, gds, netlist, layers  # noqa: F821 (klayout -rd)

macro = read_lef(lef_path)
verdict("abstract", "name" in macro and "size" in macro and macro["dbu"] and macro["pins"] and not macro["unread"],
        f"macro {macro.get('name')}, {len(macro['pins'])} pins, {len(macro['unread'])} statements not read"
        + (f" ({sample(macro['unread'])})" if macro["unread"] else ""))
if "name" not in macro or "size" not in macro or not macro["dbu"]:
    finish()
dbu = macro["dbu"]
name = macro["name"]
foreign = macro.get("foreign", (None, None))
verdict("foreign", foreign == (name, ["0", "0"]), f"FOREIGN {foreign[0]} at {' '.join(foreign[1] or ['none'])}, wanted {name} at 0 0")
size = tuple(to_units(value, dbu) for value in macro["size"])

# GDS
names = read_layer_map(layers_path)
layout = pya.Layout()
layout.read(gds_path)
cell = layout.cell(foreign[0] or name)
if cell is None:
    verdict("gds cell", False, f"no cell {foreign[0] or name} in {gds_path}")
    finish()
scale = layout.dbu * dbu


def box_units(box):
    values = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
    return tuple(round(value) for value in values)


outline = set()
if "DIEAREA" in names:
    index = layout.find_layer(*names["DIEAREA"])
    if index is not None:
        outline = {box_units(shape.bbox()) for shape in cell.shapes(index).each()}
bounds = box_units(cell.bbox())
wanted = (0, 0, *size)


def microns(box):
    return "(%g, %g) to (%g, %g)" % tuple(value / dbu for value in box)


verdict("size", bounds == wanted and outline == {wanted},
        f"SIZE {macro['size'][0]} BY {macro['size'][1]}, GDS cell {cell.name} from {microns(bounds)}, "
        f"outline {', '.join(microns(box) for box in sorted(outline)) or 'none'}")

lef_shapes = set()
lef_owner = defaultdict(list)
for pin_name, pin in macro["pins"].items():
    for layer, *rect in pin["rects"]:
        shape = (layer, *(to_units(value, dbu) for value in rect))
        lef_shapes.add(shape)
        lef_owner[pin_name].append(shape)
gds_shapes = set()
labels = []
for layer in sorted({shape[0] for shape in lef_shapes} | {n[:-4] for n in names if n.endswith(".PIN")}):
    for purpose, store in ((".PIN", "shapes"), (".LABEL", "labels")):
        if layer + purpose not in names:
            continue
        index = layout.find_layer(*names[layer + purpose])
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                if purpose == ".LABEL":
                    point = shape.text.trans.disp
                    labels.append((shape.text.string, layer, round(point.x * scale), round(point.y * scale)))
            elif purpose == ".PIN":
                gds_shapes.add((layer, *box_units(shape.bbox())))
verdict("pin shapes", lef_shapes and lef_shapes == gds_shapes,
        f"{len(lef_shapes)} in the LEF, {len(gds_shapes)} pin shapes in the GDS, "
        f"{len(lef_shapes - gds_shapes)} only in the LEF"
        + (f" ({sample(lef_shapes - gds_shapes)})" if lef_shapes - gds_shapes else "")
        + f", {len(gds_shapes - lef_shapes)} only in the GDS"
        + (f" ({sample(gds_shapes - lef_shapes)})" if gds_shapes - lef_shapes else ""))


def inside(label, shape):
    _, layer, x, y = label
    return layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]


stray = [label for label in labels
         if label[0] not in lef_owner or not any(inside(label, shape) for shape in lef_owner[label[0]])]
labelled = {label[0] for label in labels} - {label[0] for label in stray}
unlabelled = set(macro["pins"]) - labelled
verdict("pin labels", labels and not stray and not unlabelled,
        f"{len(labels)} labels in the GDS, {len(stray)} not on a LEF shape of their pin"
        + (f" ({sample(stray)})" if stray else "")
        + f", {len(unlabelled)} LEF pins without a label" + (f" ({sample(unlabelled)})" if unlabelled else ""))

# Netlist
ports, header = read_ports(netlist_path, name)
if ports is None:
    verdict("netlist", False, f"no module {name} in {netlist_path}")
    finish()
verdict("netlist", set(header) == set(ports) and len(header) == len(ports),
        f"module {name}, {len(header)} ports in its header and {len(ports)} declared")

directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
buses = defaultdict(lambda: {"direction": set(), "bits": []})
supplies = set()
for pin_name, pin in macro["pins"].items():
    if pin["use"] in ("POWER", "GROUND"):
        supplies.add(pin_name)
        continue
    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
    base = bit.group(1) if bit else pin_name
    buses[base]["direction"].add(directions.get(pin["direction"], pin["direction"]))
    buses[base]["bits"].append(int(bit.group(2)) if bit else None)
wrong = []
for base, bus in buses.items():
    bits = bus["bits"]
    if base not in ports:
        wrong.append(f"{base} not in the netlist")
        continue
    direction, msb, lsb = ports[base]
    if bus["direction"] != {direction}:
        wrong.append(f"{base} {'/'.join(sorted(d or 'none' for d in bus['direction']))} in the LEF, {direction} in the netlist")
    if msb is None:
        if bits != [None]:
            wrong.append(f"{base} a bus of {len(bits)} in the LEF, a scalar in the netlist")
    elif None in bits or sorted(bits) != list(range(min(msb, lsb), max(msb, lsb) + 1)):
        wrong.append(f"{base}[{msb}:{lsb}] in the netlist, {len(bits)} bits in the LEF")
extra = sorted(set(ports) - set(buses) - supplies)
verdict("ports", not wrong and not extra,
        f"{len(buses)} signal ports and buses of the LEF ({sum(len(b['bits']) for b in buses.values())} pins) "
        f"against {len(ports)} of the netlist, {len(wrong)} differ" + (f" ({sample(wrong)})" if wrong else "")
        + f", {len(extra)} only in the netlist" + (f" ({sample(extra)})" if extra else "")
        + f"; supplies {', '.join(sorted(supplies))} only in the LEF")

finish()
