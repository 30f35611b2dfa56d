"""Spare report, second half: the spare groups of a database against their rules.

usage: python3 scripts/spare_report.py TABLES GROUP_LIST CHAINS REPORT

TABLES is the folder that scripts/spare_report.tcl fills from the database,
GROUP_LIST the placement step's list of the cells of a group (kind, master,
count, row), CHAINS the scan chain table (chain, position, instance) and
REPORT the table by kind and region to write; the tables by group and by
cell go beside it (REPORT with _groups and _cells). The log goes to standard
output: one PASS or FAIL line per rule, one FAIL line per failure, and
"Spare report: PASS" or "Spare report: FAIL (N)" last. The exit status is 1
on any failure, a missing or unparsed input included.
"""
import gzip
import math
import os
import re
import sys

# Region of a group: the module whose cells it serves, or none, and the
# clock port of its flops
REGIONS = {"regs": ("u_regs", "cfg_clk"), "seq": ("u_seq", "clk"), "core": (None, "clk")}
REQUIRED_REGIONS = ("regs", "seq")
SCAN_ENABLE = "scan_en"
FLOP_KIND = "flop"
TIE_KINDS = ("tielo", "tiehi")

# Limits: every site of the core within this many um of a group's box, and
# the spares at least this share of the standard-cell area (%)
DISTANCE_LIMIT = 20.0
AREA_SHARE = 1.0

# Distance search: every site is bounded from samples this many sites apart,
# and only the stretches between samples that may hold a farther site are
# walked site by site.
SAMPLE_STRIDE = 16

# Cell names: <group>_<kind><n>, with this between a kind that ends in a
# digit and its number (nand2_1). The other spelling (nand21) is recognised,
# so that its cells are still checked, and fails the cell names rule.
DIGIT_KIND_SEPARATOR = "_"
# The placement grows each region's flop extent by this much
REGION_MARGIN_UM = 8

GROUP_RE = re.compile(r"^spare_(regs|seq|core)_x(\d+)_y(\d+)$")
MEMBER_RE = re.compile(r"^(spare_[a-z]+_x\d+_y\d+)_(.+)$")
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")


class Stop(Exception):
    """An input that the report cannot run without"""


class Verdicts:
    """PASS and FAIL lines, kept until the figures have been printed"""

    def __init__(self):
        self.failures = 0
        self.lines = []

    def fail(self, rule, message):
        self.lines.append(f"FAIL {rule}: {message}")
        self.failures += 1

    def check(self, rule, problems, message):
        """One FAIL line per problem, or one PASS line with the message"""
        for problem in problems:
            self.fail(rule, problem)
        if not problems:
            self.lines.append(f"PASS {rule}: {message}")


# Tables


def read_table(path, header):
    if not os.path.isfile(path):
        raise Stop(f"{path} does not exist")
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        raise Stop(f"{path} does not start with the header {', '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Stop(f"unparsed line {number} of {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def integer(text, what):
    try:
        return int(text)
    except ValueError:
        raise Stop(f"{what} is not an integer: {text!r}") from None


def read_group_list(path):
    """(kind, master, count) of each kind, and the row of each kind within its group"""
    kinds = []
    rows = {}
    for row in read_table(path, ["kind", "master", "count", "row"]):
        count = integer(row["count"], f"count of {row['kind']} in {path}")
        rows[row["kind"]] = integer(row["row"], f"row of {row['kind']} in {path}")
        if not re.fullmatch(r"[a-z][a-z0-9]*", row["kind"]) or count < 1:
            raise Stop(f"{path}: kind {row['kind']!r} with count {count}")
        if row["kind"] in [kind for kind, _, _ in kinds]:
            raise Stop(f"{path} lists kind {row['kind']} twice")
        kinds.append((row["kind"], row["master"], count))
    for kind in (FLOP_KIND,) + TIE_KINDS:
        if kind not in [name for name, _, _ in kinds]:
            raise Stop(f"{path} has no kind {kind}")
    return kinds, rows


def separator(kind, fixed=True):
    """What stands between a kind and its number in the fixed spelling, or in the other one"""
    if not kind[-1].isdigit():
        return ""
    return DIGIT_KIND_SEPARATOR if fixed else ("" if DIGIT_KIND_SEPARATOR else "_")


def cell_name(group, kind, number, fixed=True):
    return f"{group}_{kind}{separator(kind, fixed)}{number}"


def same_cell(master, listed):
    """The listed cell, or the repair's resize of it to another drive strength
    or to RVT or LVT (never SLVT)"""
    def family(name):
        return re.sub(r"x\d+(p\d+)?_ASAP7_75t_(L|R)$", "", name)
    return not master.endswith("_SL") and family(master) == family(listed)


def kind_of(rest, kinds):
    """(kind, n, spelled as fixed) of the part of a cell's name after its
    group, or None when no kind of the list or more than one fits"""
    for fixed in (True, False):
        found = [(kind, int(match.group(1)), fixed) for kind, _, _ in kinds
                 for match in [re.fullmatch(re.escape(kind) + re.escape(separator(kind, fixed)) + r"(\d+)", rest)]
                 if match]
        if len(found) == 1:
            return found[0]
        if found:
            return None
    return None


def read_chains(path):
    """chain and position of each flop by plain name, and each chain's order"""
    place = {}
    order = {}
    for row in read_table(path, ["chain", "position", "instance"]):
        chain = integer(row["chain"], f"chain in {path}")
        position = integer(row["position"], f"position in {path}")
        name = row["instance"].replace("\\", "")
        if name in place:
            raise Stop(f"{path} lists {name} twice")
        place[name] = (chain, position)
        order.setdefault(chain, {})[position] = name
    if not place:
        raise Stop(f"{path} lists no flop")
    for chain, positions in order.items():
        if sorted(positions) != list(range(len(positions))):
            raise Stop(f"{path}: the positions of chain {chain} do not run from 0 without a gap")
        order[chain] = [positions[index] for index in range(len(positions))]
    return place, order


# Liberty


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


GROUP_HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def groups_of(body):
    """(name, argument, body) of each group directly inside body"""
    found = []
    index = 0
    while True:
        match = GROUP_HEADER.search(body, index)
        if not match:
            return found
        end = matching_brace(body, match.end() - 1)
        found.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
        index = end + 1


def attributes_of(body):
    """Simple attributes directly inside body, nested groups left out"""
    flat = []
    index = 0
    while True:
        match = GROUP_HEADER.search(body, index)
        if not match:
            flat.append(body[index:])
            break
        flat.append(body[index:match.start()])
        index = matching_brace(body, match.end() - 1) + 1
    return {name: value.strip('"') for name, value in ATTRIBUTE.findall("".join(flat))}


def evaluate(expression, values):
    """A Liberty boolean expression: NOT (! and '), then ^, then AND (* & or a
    space), then OR (+ |). A name without a value raises KeyError."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        raise ValueError(f"unparsed expression {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced expression {expression!r}")
        elif token == "!":
            value = not primary()
        elif token in ("0", "1"):
            value = token == "1"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = bool(values[token])
        else:
            raise ValueError(f"unparsed expression {expression!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"unparsed expression {expression!r}")
    return result


POWER_UNITS = {"W": 1e12, "mW": 1e9, "uW": 1e6, "nW": 1e3, "pW": 1.0, "fW": 1e-3}


def read_leakage(paths, wanted):
    """Leakage of each wanted master from the first library that holds it:
    {master: (library, pin functions, [(when or None, value in pW)])}"""
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Stop(f"library {path} does not exist")
        if all(master in found for master in wanted):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*(\d*\.?\d*)\s*([munpf]?W)\s*\"?\s*;", text)
        if not unit:
            raise Stop(f"library {path} has no leakage_power_unit")
        scale = float(unit.group(1) or 1) * POWER_UNITS[unit.group(2)]
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            master = match.group(1)
            if master not in wanted or master in found:
                continue
            body = text[match.end():matching_brace(text, match.end() - 1)]
            functions = {}
            leakage = []
            for name, argument, inner in groups_of(body):
                if name == "pin":
                    attributes = attributes_of(inner)
                    if "function" in attributes:
                        functions[argument] = attributes["function"]
                elif name == "leakage_power":
                    attributes = attributes_of(inner)
                    if "value" not in attributes:
                        raise Stop(f"{master} in {path}: a leakage_power group without value")
                    leakage.append((attributes.get("when"), float(attributes["value"]) * scale))
            found[master] = (path, functions, leakage)
    return found


def leakage_pw(cell, pin_values):
    """State-independent leakage, and the leakage in the state that the
    pin values fix (None when they leave it open)"""
    _, functions, groups = cell
    unconditional = [value for when, value in groups if when is None]
    conditional = [(when, value) for when, value in groups if when is not None]
    if unconditional:
        mean = sum(unconditional)
    elif conditional:
        states = {}
        for when, value in conditional:
            states[when] = states.get(when, 0.0) + value
        mean = sum(states.values()) / len(states)
    else:
        mean = 0.0
    if pin_values is None:
        return mean, None
    values = dict(pin_values)
    try:
        for pin, function in functions.items():
            values[pin] = evaluate(function, values)
        matched = [value for when, value in conditional if evaluate(when, values)]
    except KeyError:
        return mean, None
    return mean, (sum(matched) if matched else None)


# Distance from the sites to the groups


def worst_site(rows, boxes, limit):
    """Farthest site centre from its nearest box, exactly, and the sites
    farther than the limit. Boxes are (name, x_lo, y_lo, x_hi, y_hi)."""
    best = None
    over = 0
    sites = 0
    plans = []
    for row in rows:
        count = row["sites"]
        if count == 0:
            continue
        sites += count
        step = row["spacing"]
        x0 = row["x"] + row["site_width"] / 2.0
        y = row["y"] + row["site_height"] / 2.0
        near = []
        for name, x_lo, y_lo, x_hi, y_hi in boxes:
            dy = max(y_lo - y, 0.0, y - y_hi)
            near.append((dy * dy, x_lo, x_hi, name))
        near.sort()

        def nearest(index, near=near, x0=x0, step=step):
            x = x0 + index * step
            best_d2 = None
            best_name = None
            for dy2, x_lo, x_hi, name in near:
                if best_d2 is not None and dy2 >= best_d2:
                    break
                dx = max(x_lo - x, 0.0, x - x_hi)
                d2 = dx * dx + dy2
                if best_d2 is None or d2 < best_d2:
                    best_d2 = d2
                    best_name = name
            return math.sqrt(best_d2), best_name

        samples = list(range(0, count, SAMPLE_STRIDE))
        if samples[-1] != count - 1:
            samples.append(count - 1)
        values = [nearest(index) for index in samples]
        plans.append((row, step, nearest, samples, values))
        for index, (distance, name) in zip(samples, values):
            if best is None or distance > best[0]:
                best = (distance, name, row, index)
            if distance > limit:
                over += 1
    if best is None:
        return None, 0, 0
    threshold = min(best[0], limit)
    for row, step, nearest, samples, values in plans:
        for (first, (d_first, _)), (last, (d_last, _)) in zip(zip(samples, values), zip(samples[1:], values[1:])):
            if last - first < 2 or (d_first + d_last + (last - first) * step) / 2.0 <= threshold:
                continue
            for index in range(first + 1, last):
                distance, name = nearest(index)
                if distance > best[0]:
                    best = (distance, name, row, index)
                if distance > limit:
                    over += 1
    return best, over, sites


# Report


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    tables, group_path, chain_path, report_path = sys.argv[1:5]
    verdicts = Verdicts()
    try:
        run(tables, group_path, chain_path, report_path, verdicts)
    except Stop as problem:
        verdicts.fail("input", str(problem))
    print("")
    for line in verdicts.lines:
        print(line)
    if verdicts.failures:
        print(f"Spare report: FAIL ({verdicts.failures})")
        sys.exit(1)
    print("Spare report: PASS")


def run(tables, group_path, chain_path, report_path, verdicts):
    kinds, listed_rows = read_group_list(group_path)
    master_of = {kind: master for kind, master, _ in kinds}
    expected_count = sum(count for _, _, count in kinds)
    summary = {row["key"]: row["value"] for row in read_table(os.path.join(tables, "summary.tsv"), ["key", "value"])}
    for key in ("database", "dbu", "std_cells", "std_area_dbu2", "physical_only", "tt_libraries", "damaged"):
        if key not in summary:
            raise Stop(f"the summary in {tables} has no {key}")
    dbu = integer(summary["dbu"], "dbu")
    um2 = float(dbu * dbu)
    std_area = integer(summary["std_area_dbu2"], "standard-cell area") / um2
    instances = {}
    for row in read_table(os.path.join(tables, "instances.tsv"),
                          ["instance", "master", "x_lo", "y_lo", "x_hi", "y_hi", "area_dbu2", "status", "dont_touch",
                           "type"]):
        for key in ("x_lo", "y_lo", "x_hi", "y_hi", "area_dbu2", "dont_touch"):
            row[key] = integer(row[key], f"{key} of {row['instance']}")
        instances[row["instance"]] = row
    pins = {}
    for row in read_table(os.path.join(tables, "pins.tsv"),
                          ["instance", "pin", "direction", "net", "others", "driver", "source", "through", "inversions",
                           "source_clock", "reached", "reached_clocks"]):
        for key in ("others", "through", "inversions"):
            row[key] = integer(row[key], f"{key} of {row['instance']}/{row['pin']}")
        if row["instance"] not in instances or row["direction"] not in ("INPUT", "OUTPUT"):
            raise Stop(f"pin {row['instance']}/{row['pin']} of no spare instance or of direction {row['direction']}")
        pins.setdefault(row["instance"], {})[row["pin"]] = row
    nets = {row["net"]: row for row in read_table(os.path.join(tables, "nets.tsv"), ["net", "iterms", "bterms"])}
    rows = []
    for row in read_table(os.path.join(tables, "rows.tsv"),
                          ["row", "x", "y", "site_width", "site_height", "sites", "spacing", "direction"]):
        for key in ("x", "y", "site_width", "site_height", "sites", "spacing"):
            row[key] = integer(row[key], f"{key} of row {row['row']}")
        if row["direction"] != "HORIZONTAL":
            raise Stop(f"row {row['row']} runs {row['direction']}, and only horizontal rows are measured")
        rows.append(row)
    if not rows:
        raise Stop(f"the block of {summary['database']} has no rows")
    modules = {}
    for row in read_table(os.path.join(tables, "modules.tsv"), ["module", "cells", "x_lo", "y_lo", "x_hi", "y_hi"]):
        if row["cells"] != "0":
            modules[row["module"]] = tuple(integer(row[key], f"box of {row['module']}")
                                           for key in ("x_lo", "y_lo", "x_hi", "y_hi"))
    chain_place, chain_order = read_chains(chain_path)
    libraries = summary["tt_libraries"].split()
    if not libraries:
        raise Stop("the summary names no TT library")

    print(f"Spare report of {summary['database']}")
    if summary["damaged"] != "-":
        print(f"Damaged copy: {summary['damaged']}")

    # Groups
    # A group is seen by its instances, by its tie nets and by its flops in
    # the chain table, so that one whose instances are all gone still shows.
    groups = {}
    strays = []

    def group_entry(name):
        if name not in groups:
            groups[name] = {"members": {}, "unknown": [], "misnamed": [], "seen": set()}
        return groups[name]

    for name in sorted(instances):
        match = MEMBER_RE.match(name)
        if not match or not GROUP_RE.match(match.group(1)):
            strays.append(name)
            continue
        entry = group_entry(match.group(1))
        entry["seen"].add("instances")
        parsed = kind_of(match.group(2), kinds)
        if parsed is None:
            entry["unknown"].append(name)
        else:
            entry["members"][name] = parsed[:2]
            if not parsed[2]:
                entry["misnamed"].append(name)
    for name in nets:
        match = re.fullmatch(r"(spare_[a-z]+_x\d+_y\d+)_(tielo|tiehi)", name)
        if match and GROUP_RE.match(match.group(1)):
            group_entry(match.group(1))["seen"].add("tie nets")
    for name in chain_place:
        match = MEMBER_RE.match(name)
        if name.startswith("spare_") and match and GROUP_RE.match(match.group(1)):
            group_entry(match.group(1))["seen"].add("chain table")
    if not groups:
        raise Stop(f"{summary['database']} holds no spare group")

    # Group list
    problems = [f"{name} is named like a spare but after no group (spare_<region>_x<X>_y<Y>_<kind><n>)"
                for name in strays]
    for group in sorted(groups):
        entry = groups[group]
        notes = []
        wanted = [(kind, number) for kind, _, count in kinds for number in range(count)]
        missing = [cell_name(group, kind, number) for kind, number in wanted
                   if cell_name(group, kind, number) not in instances
                   and cell_name(group, kind, number, fixed=False) not in instances]
        if len(missing) == len(wanted):
            notes.append(f"all {len(wanted)} cells missing, seen only by its {' and '.join(sorted(entry['seen']))}")
        elif missing:
            notes.append(f"{len(missing)} of {len(wanted)} cells missing ({', '.join(missing)})")
        for name, (kind, number) in sorted(entry["members"].items()):
            count = dict((k, c) for k, _, c in kinds)[kind]
            if number >= count:
                notes.append(f"{name} is one {kind} too many (the list has {count})")
            elif not same_cell(instances[name]["master"], master_of[kind]):
                notes.append(f"{name} is {instances[name]['master']}, not {master_of[kind]}")
        for name in entry["unknown"]:
            notes.append(f"{name} is of no kind of the list")
        taken = {}
        for name, key in entry["members"].items():
            taken.setdefault(key, []).append(name)
        for (kind, number), names in sorted(taken.items()):
            if len(names) > 1:
                notes.append(f"{' and '.join(sorted(names))} are both {kind} {number}")
        if notes:
            problems.append(f"{group}: {'; '.join(notes)}")
    present = {group: entry for group, entry in groups.items() if entry["members"]}
    verdicts.check("group list", problems,
                   f"{len(groups)} groups of {expected_count} cells each, as {os.path.basename(group_path)} lists them")
    # One convention for the whole block, so one line for all its breaches
    misnamed = {group: sorted(groups[group]["misnamed"]) for group in sorted(groups) if groups[group]["misnamed"]}
    problems = []
    if misnamed:
        group, names = next(iter(misnamed.items()))
        kind, number = groups[group]["members"][names[0]]
        problems.append(f"{sum(len(names) for names in misnamed.values())} cells in {len(misnamed)} groups "
                        f"({', '.join(list(misnamed)[:4])}{', ...' if len(misnamed) > 4 else ''}) of a kind that ends "
                        f"in a digit are spelled {names[0]}, wanted {cell_name(group, kind, number)}")
    verdicts.check("cell names", problems, f"every cell named <group>_<kind><n>, with '{DIGIT_KIND_SEPARATOR}' before "
                   f"n when the kind ends in a digit")

    # Boxes and names
    boxes = {}
    for group, entry in present.items():
        members = [instances[name] for name in entry["members"] if instances[name]["status"] in PLACED]
        if not members:
            continue
        boxes[group] = (min(m["x_lo"] for m in members), min(m["y_lo"] for m in members),
                        max(m["x_hi"] for m in members), max(m["y_hi"] for m in members))
    problems = []
    for group in sorted(boxes):
        _, x_name, y_name = GROUP_RE.match(group).groups()
        x_lo, y_lo = boxes[group][0] / dbu, boxes[group][1] / dbu
        if abs(x_lo - int(x_name)) >= 1.0 or abs(y_lo - int(y_name)) >= 1.0:
            problems.append(f"{group} has its lower-left corner at ({x_lo:.3f}, {y_lo:.3f}) um")
    verdicts.check("group name", problems,
                   f"every group's lower-left corner lies within 1 um of the X and Y of its name")

    # Regions
    counts = {region: 0 for region in REGIONS}
    for group in present:
        counts[GROUP_RE.match(group).group(1)] += 1
    problems = [f"no group in region {region} ({REGIONS[region][0]})" for region in REQUIRED_REGIONS
                if counts[region] == 0]
    verdicts.check("regions", problems, ", ".join(f"{region} {counts[region]}" for region in REGIONS) + " groups")
    problems = []
    for group in sorted(boxes):
        region = GROUP_RE.match(group).group(1)
        module = REGIONS[region][0]
        if module is None:
            continue
        if module not in modules:
            problems.append(f"{group}: the database has no placed cell of {module}")
            continue
        x_lo, y_lo, x_hi, y_hi = boxes[group]
        m_lo_x, m_lo_y, m_hi_x, m_hi_y = modules[module]
        margin = REGION_MARGIN_UM * dbu
        if x_hi < m_lo_x - margin or x_lo > m_hi_x + margin or y_hi < m_lo_y - margin or y_lo > m_hi_y + margin:
            problems.append(f"{group} lies more than {REGION_MARGIN_UM} um outside the box of {module}'s cells "
                            f"({m_lo_x / dbu:.1f}, {m_lo_y / dbu:.1f}) to ({m_hi_x / dbu:.1f}, {m_hi_y / dbu:.1f}) um")
    verdicts.check("region", problems, f"every regs and seq group lies within {REGION_MARGIN_UM} um of the box of its module's cells")

    # Cells by kind
    def tie_source(group, net):
        """The tie cell of the group that drives a tie net of the group, or None"""
        for kind in TIE_KINDS:
            if net == f"{group}_{kind}":
                for number in range(dict((k, c) for k, _, c in kinds)[kind]):
                    tie = cell_name(group, kind, number)
                    if tie in pins and any(p["net"] == net for p in pins[tie].values() if p["direction"] == "OUTPUT"):
                        return tie
        return None

    rules = {rule: [] for rule in ("placement", "tie", "gate input", "gate output", "gate dont_touch",
                                   "gate placement", "flop D", "flop clock", "flop scan enable", "flop chain",
                                   "flop dont_touch")}
    tallies = {"ties": 0, "gates": 0, "gate inputs": 0, "flops": 0}
    states = {}
    for group in sorted(present):
        region = GROUP_RE.match(group).group(1)
        clock = REGIONS[region][1]
        for name, (kind, _) in sorted(present[group]["members"].items()):
            cell = instances[name]
            cell_pins = pins.get(name, {})
            inputs = {pin: row for pin, row in cell_pins.items() if row["direction"] == "INPUT"}
            outputs = {pin: row for pin, row in cell_pins.items() if row["direction"] == "OUTPUT"}
            if cell["status"] not in PLACED:
                rules["placement"].append(f"{name} is {cell['status']}")
            if kind in TIE_KINDS:
                tallies["ties"] += 1
                net = f"{group}_{kind}"
                if [row["net"] for row in outputs.values()] != [net]:
                    rules["tie"].append(f"{name}'s output is on {', '.join(r['net'] for r in outputs.values()) or 'no pin'}, "
                                        f"not on {net}")
                elif net in nets:
                    own = sum(1 for member in present[group]["members"] for row in pins.get(member, {}).values()
                              if row["net"] == net)
                    foreign = integer(nets[net]["iterms"], f"pins of {net}") - own + integer(nets[net]["bterms"],
                                                                                            f"ports of {net}")
                    if foreign:
                        rules["tie"].append(f"{net} reaches {foreign} pins or ports outside {group}")
                if not cell["dont_touch"] or cell["status"] != "FIRM":
                    rules["tie"].append(f"{name} is {'' if cell['dont_touch'] else 'not '}dont_touch and {cell['status']}"
                                        f" (wanted dont_touch and FIRM)")
                states[name] = {}
                continue
            if kind == FLOP_KIND:
                tallies["flops"] += 1
                check_flop(name, group, clock, cell, cell_pins, chain_place, chain_order, tie_source, rules)
                states[name] = None
                continue
            tallies["gates"] += 1
            values = {}
            for pin, row in sorted(inputs.items()):
                tallies["gate inputs"] += 1
                if row["net"] == "-":
                    rules["gate input"].append(f"{name}/{pin} has no net")
                elif tie_source(group, row["net"]) is None:
                    rules["gate input"].append(f"{name}/{pin} is on {row['net']}, not on a tie net of {group} "
                                               f"driven by its tie cell")
                else:
                    values[pin] = row["net"].endswith("_tiehi")
            if not inputs:
                rules["gate input"].append(f"{name} has no input pin")
            for pin, row in sorted(outputs.items()):
                if row["net"] != "-" and row["others"] > 0:
                    rules["gate output"].append(f"{name}/{pin} drives {row['net']} with {row['others']} other pins")
            if not cell["dont_touch"]:
                rules["gate dont_touch"].append(f"{name} is not dont_touch")
            if cell["status"] != "FIRM":
                rules["gate placement"].append(f"{name} is {cell['status']}, not FIRM")
            states[name] = values if len(values) == len(inputs) else None
    # Flops of the chain table whose instance is gone
    for name, (chain, position) in sorted(chain_place.items()):
        if name.startswith("spare_") and name not in instances:
            rules["flop chain"].append(f"the chain table lists {name} (chain {chain}, position {position}), "
                                       f"which the database lacks")
    messages = {
        "placement": "every spare cell placed",
        "tie": f"{tallies['ties']} tie cells on their group's tie net, which no other cell shares, dont_touch and FIRM",
        "gate input": f"{tallies['gate inputs']} inputs of {tallies['gates']} gates on a tie net of their own group",
        "gate output": f"{tallies['gates']} gate outputs open",
        "gate dont_touch": f"{tallies['gates']} gates dont_touch",
        "gate placement": f"{tallies['gates']} gates FIRM",
        "flop D": f"{tallies['flops']} flops with D on their group's tie net",
        "flop clock": f"{tallies['flops']} flops on a leaf of their region's clock (cfg_clk for regs, clk elsewhere)",
        "flop scan enable": f"{tallies['flops']} flops with SE on {SCAN_ENABLE}",
        "flop chain": f"{tallies['flops']} flops in the chain table and linked to their neighbours",
        "flop dont_touch": f"{tallies['flops']} flops not dont_touch",
    }
    for rule, problems in rules.items():
        verdicts.check(rule, problems, messages[rule])

    # Area and leakage
    spare_names = [name for entry in present.values() for name in entry["members"]]
    masters = sorted({instances[name]["master"] for name in spare_names})
    try:
        cells = read_leakage(libraries, masters)
    except (OSError, ValueError) as problem:
        raise Stop(f"TT libraries: {problem}") from None
    problems = [f"{master} is in none of the TT libraries" for master in masters if master not in cells]
    verdicts.check("leakage", problems, f"{len(masters)} spare masters found in the TT libraries")
    per_cell = {}
    for name in spare_names:
        cell = cells.get(instances[name]["master"])
        if cell is None:
            per_cell[name] = (0.0, None, "-")
            continue
        mean, tied = leakage_pw(cell, states.get(name))
        per_cell[name] = (mean, tied, cell[0])
    spare_area = sum(instances[name]["area_dbu2"] for name in spare_names) / um2
    share = 100.0 * spare_area / std_area if std_area else 0.0
    verdicts.check("area", [] if share >= AREA_SHARE else
                   [f"spares {spare_area:.2f} um2, {share:.3f}% of the standard-cell area {std_area:.2f} um2 "
                    f"(at least {AREA_SHARE:.0f}%)"],
                   f"spares {spare_area:.2f} um2, {share:.3f}% of the standard-cell area {std_area:.2f} um2 "
                   f"(at least {AREA_SHARE:.0f}%)")

    # Distance
    box_list = [(group, float(b[0]), float(b[1]), float(b[2]), float(b[3])) for group, b in sorted(boxes.items())]
    worst, over, sites = worst_site(rows, box_list, DISTANCE_LIMIT * dbu) if box_list else (None, 0, 0)
    if worst is None:
        verdicts.check("distance", ["no group to measure against"], "")
        distance_text = "none"
    else:
        distance, group, row, index = worst
        x = (row["x"] + index * row["spacing"] + row["site_width"] / 2.0) / dbu
        y = (row["y"] + row["site_height"] / 2.0) / dbu
        distance_text = (f"{distance / dbu:.2f} um from site {index} of row {row['row']} (centre {x:.3f}, {y:.3f} um) "
                         f"to {group}")
        verdicts.check("distance", [] if distance <= DISTANCE_LIMIT * dbu else
                       [f"{distance_text}, {over} of {sites} sites farther than {DISTANCE_LIMIT:.0f} um"],
                       f"worst {distance_text} (at most {DISTANCE_LIMIT:.0f} um) over {sites} sites of {len(rows)} rows")

    # Tables
    write_tables(report_path, kinds, listed_rows, present, instances, per_cell, boxes, dbu, um2)
    print_summary(kinds, present, instances, per_cell, summary, um2, spare_area, std_area, share, distance_text,
                  libraries, cells, masters, report_path)


def check_flop(name, group, clock, cell, cell_pins, chain_place, chain_order, tie_source, rules):
    def pin(pin_name):
        return cell_pins.get(pin_name)

    d = pin("D")
    if d is None or d["net"] == "-":
        rules["flop D"].append(f"{name}/D has no net")
    elif tie_source(group, d["net"]) is None:
        rules["flop D"].append(f"{name}/D is on {d['net']}, not on a tie net of {group} driven by its tie cell")

    clk = pin("CLK")
    own_clock = "-"
    if clk is None or clk["net"] == "-":
        rules["flop clock"].append(f"{name}/CLK has no net")
    else:
        own_clock = clk["source"]
        if clk["source"] != f"port:{clock}":
            rules["flop clock"].append(f"{name}/CLK on {clk['net']} traces through {clk['through']} buffers or "
                                       f"inverters to {clk['source']}, not to the {clock} port (a clock gate, another clock or "
                                       f"another cell)")
        elif clk["inversions"] % 2:
            rules["flop clock"].append(f"{name}/CLK on {clk['net']} is {clk['inversions']} times inverted from {clock}")
        elif clk["through"] > 0 and not clk["driver"].endswith("/Y"):
            rules["flop clock"].append(f"{name}/CLK on {clk['net']} is driven by {clk['driver']}, not by a clock buffer")

    se = pin("SE")
    if se is None or se["net"] == "-":
        rules["flop scan enable"].append(f"{name}/SE has no net")
    elif se["source"] != f"port:{SCAN_ENABLE}" or se["inversions"] % 2:
        rules["flop scan enable"].append(f"{name}/SE on {se['net']} traces to {se['source']} through "
                                         f"{se['through']} buffers or inverters ({se['inversions']} inverting), not to {SCAN_ENABLE}")

    notes = []
    si = pin("SI")
    qn = pin("QN")
    if name not in chain_place:
        notes.append("not in the chain table")
    else:
        chain, position = chain_place[name]
        order = chain_order[chain]
        before = f"{order[position - 1]}/QN" if position > 0 else f"port:scan_in[{chain}]"
        after = f"{order[position + 1]}/SI" if position + 1 < len(order) else f"port:scan_out[{chain}]"
        if si is None or si["net"] == "-":
            notes.append("SI has no net")
        elif si["source"] != before:
            notes.append(f"SI comes from {si['source']}, the chain table has {before} (chain {chain}, position {position})")
        elif position > 0 and si["source_clock"] != own_clock:
            notes.append(f"SI comes from a flop of {si['source_clock']}, this flop is on {own_clock}")
        reached = [] if qn is None or qn["reached"] == "-" else qn["reached"].split(" ")
        reached_clocks = [] if qn is None or qn["reached_clocks"] == "-" else qn["reached_clocks"].split(" ")
        if qn is None or qn["net"] == "-":
            notes.append("QN has no net")
        elif after not in reached:
            notes.append(f"QN reaches {', '.join(reached) or 'nothing'}, not {after} (chain {chain}, position {position})")
        elif not after.startswith("port:") and reached_clocks[reached.index(after)] != own_clock:
            notes.append(f"QN feeds a flop of {reached_clocks[reached.index(after)]}, this flop is on {own_clock}")
    for note in notes:
        rules["flop chain"].append(f"{name}: {note}")

    if cell["dont_touch"]:
        rules["flop dont_touch"].append(f"{name} is dont_touch")


def write_tables(report_path, kinds, listed_rows, present, instances, per_cell, boxes, dbu, um2):
    base, extension = os.path.splitext(report_path)
    regions = list(REGIONS)
    with open(report_path, "w") as table:
        table.write("kind\tmaster\tregion\tcells\tarea_um2\tleakage_nw\tleakage_tied_nw\n")
        for kind, master, _ in kinds + [("all", "-", 0)]:
            for region in regions + ["all"]:
                names = [name for group, entry in present.items() for name, (k, _) in entry["members"].items()
                         if (kind == "all" or k == kind) and (region == "all" or GROUP_RE.match(group).group(1) == region)]
                area = sum(instances[name]["area_dbu2"] for name in names) / um2
                mean = sum(per_cell[name][0] for name in names) / 1000.0
                tied = sum(per_cell[name][1] if per_cell[name][1] is not None else per_cell[name][0]
                           for name in names) / 1000.0
                table.write(f"{kind}\t{master}\t{region}\t{len(names)}\t{area:.4f}\t{mean:.4f}\t{tied:.4f}\n")
    with open(f"{base}_groups{extension}", "w") as table:
        table.write("group\tregion\tcells\tx_lo_um\ty_lo_um\tx_hi_um\ty_hi_um\tarea_um2\tleakage_nw\n")
        for group in sorted(present):
            names = list(present[group]["members"])
            box = [f"{value / dbu:.3f}" for value in boxes[group]] if group in boxes else ["-"] * 4
            area = sum(instances[name]["area_dbu2"] for name in names) / um2
            mean = sum(per_cell[name][0] for name in names) / 1000.0
            table.write(f"{group}\t{GROUP_RE.match(group).group(1)}\t{len(names)}\t"
                        + "\t".join(box) + f"\t{area:.4f}\t{mean:.4f}\n")
    with open(f"{base}_cells{extension}", "w") as table:
        table.write("instance\tgroup\tkind\tmaster\tstatus\tdont_touch\tx_um\ty_um\trow\tlisted_row\tleakage_pw\t"
                    "leakage_tied_pw\tlibrary\n")
        for group in sorted(present):
            for name, (kind, _) in sorted(present[group]["members"].items()):
                cell = instances[name]
                mean, tied, library = per_cell[name]
                height = cell["y_hi"] - cell["y_lo"]
                row = (cell["y_lo"] - boxes[group][1]) / height if group in boxes and height else None
                table.write(f"{name}\t{group}\t{kind}\t{cell['master']}\t{cell['status']}\t{cell['dont_touch']}\t"
                            f"{cell['x_lo'] / dbu:.3f}\t{cell['y_lo'] / dbu:.3f}\t{'-' if row is None else f'{row:g}'}\t"
                            f"{listed_rows[kind]}\t{mean:.3f}\t"
                            f"{'-' if tied is None else f'{tied:.3f}'}\t{os.path.basename(library)}\n")


def print_summary(kinds, present, instances, per_cell, summary, um2, spare_area, std_area, share, distance_text,
                  libraries, cells, masters, report_path):
    regions = list(REGIONS)
    print("Spares by kind and region: cells (area um2)")
    print(f"{'kind':8} {'master':22}" + "".join(f" {region:>16}" for region in regions + ["all"]))
    for kind, master, _ in kinds + [("all", "", 0)]:
        line = f"{kind:8} {master:22}"
        for region in regions + ["all"]:
            names = [name for group, entry in present.items() for name, (k, _) in entry["members"].items()
                     if (kind == "all" or k == kind) and (region == "all" or GROUP_RE.match(group).group(1) == region)]
            area = sum(instances[name]["area_dbu2"] for name in names) / um2
            line += f" {f'{len(names)} ({area:.2f})':>16}"
        print(line)
    mean = sum(value[0] for value in per_cell.values())
    tied = sum(value[1] if value[1] is not None else value[0] for value in per_cell.values())
    fixed = sum(1 for value in per_cell.values() if value[1] is not None)
    print("")
    print(f"Groups: {len(present)}, cells: {len(per_cell)}, spare area {spare_area:.2f} um2 = {share:.3f}% of the "
          f"standard-cell area {std_area:.2f} um2 ({summary['std_cells']} cells: every instance of a non-block master "
          f"but the physical-only well taps, fill, decap and end caps, {summary['physical_only']})")
    print(f"Leakage added at TT: {mean / 1000.0:.3f} nW by the libraries' state-independent figure, "
          f"{tied / 1000.0:.3f} nW with the {fixed} cells whose inputs are all tied taken in that state "
          f"(flops at the state-independent figure)")
    used = sorted({os.path.basename(cells[master][0]) for master in masters if master in cells})
    print(f"TT libraries: {len(libraries)} files of the platform's TT NLDM set (TC_NLDM_LIB_FILES), "
          f"spare masters read from {', '.join(used) or 'none'}")
    print(f"Worst distance from a site to its nearest group: {distance_text}")
    base, extension = os.path.splitext(report_path)
    print(f"Tables: {report_path}, {base}_groups{extension}, {base}_cells{extension}")


if __name__ == "__main__":
    main()
