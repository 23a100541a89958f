import bisect
import gzip
import re

from netlist import base_name

# WIRE MODEL
# Fitted on the spanning-tree length of the 1,012 nets that spares drive in
# revb-eco-11, against their final parasitics. A net's via stacks add about
# 38 ohm at every pin, which matters most on short nets.
WIRE_OHMS_KILO = 0.034
WIRE_FF = 0.198
PIN_OHMS_KILO = 0.038
DERATE = 1.05  # late derate of the functional SDC


def read_tables(paths, wanted, full=False):
    # input capacitance and timing tables of the wanted cells (base names, or whole
    # names with full)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
            name = match.group(1) if full else base_name(match.group(1))
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            cells[name] = cell_tables(text[match.end():end if end > 0 else len(text)])
    return cells


def cell_tables(body):
    cell = {"capacitance": {}, "arcs": {}, "setup": 0.0}
    for pin_match in re.finditer(r"\n    pin \((\w+)\) \{", body):
        pin = pin_match.group(1)
        end = body.find("\n    pin (", pin_match.end())
        block = body[pin_match.end():end if end > 0 else len(body)]
        capacitance = re.search(r"\n      capacitance : ([\d.]+);", block)
        if capacitance:
            cell["capacitance"][pin] = float(capacitance.group(1))
        for timing_match in re.finditer(r"\n      timing \(\) \{", block):
            close = block.find("\n      }", timing_match.end())
            group = block[timing_match.end():close]
            related = re.search(r'related_pin : "(\w+)";', group).group(1)
            kind = re.search(r"timing_type : (\w+);", group)
            kind = kind.group(1) if kind else "combinational"
            tables = {}
            for table in re.finditer(r"(\w+) \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                     r"\s*values \(([^;]+)\);", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(4))]
                tables[table.group(1)] = ([float(value) for value in table.group(2).split(",")],
                                          [float(value) for value in table.group(3).split(",")], rows)
            if kind == "setup_rising":
                cell["setup"] = max(cell["setup"], max(rows[0][0] for name, (first, second, rows) in tables.items()))
            elif kind in ("combinational", "rising_edge"):
                cell["arcs"][(related, pin)] = tables
    return cell


def lookup(table, slew, load):
    first, second, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    i0, i1, u = bracket(first, slew)
    j0, j1, v = bracket(second, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * v
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * v
    return low + (high - low) * u


def load_delay(cell, before, after, slew=50.0):
    # how much later the cell's output switches, and how much slower, with the load
    # after than with before
    delay = 0.0
    transition = 0.0
    for tables in cell["arcs"].values():
        for name in ("cell_rise", "cell_fall"):
            if name in tables:
                delay = max(delay, lookup(tables[name], slew, after) - lookup(tables[name], slew, before))
        for name in ("rise_transition", "fall_transition"):
            if name in tables:
                transition = max(transition, lookup(tables[name], slew, after) - lookup(tables[name], slew, before))
    return delay * DERATE, transition


def arc_delay(tables, slew, load):
    # worst of rise and fall: delay and output slew, in ps
    delay = max(lookup(tables[name], slew, load) for name in ("cell_rise", "cell_fall") if name in tables)
    output = max(lookup(tables[name], slew, load) for name in ("rise_transition", "fall_transition") if name in tables)
    return delay * DERATE, output


def tree(points, loads=None):
    # rectilinear spanning tree from the first point: total length, path length to
    # each point and, with the pin load of each point, the Elmore delay to it in ps
    count = len(points)
    if count < 2:
        return 0.0, [0.0] * count, [0.0] * count
    inside = [False] * count
    best = [float("inf")] * count
    parent = [0] * count
    depth = [0.0] * count
    added = []
    best[0] = 0.0
    total = 0.0
    for _ in range(count):
        node = min((k for k in range(count) if not inside[k]), key=lambda k: best[k])
        inside[node] = True
        added.append(node)
        total += best[node]
        if node:
            depth[node] = depth[parent[node]] + best[node]
        x, y = points[node]
        for other in range(count):
            if not inside[other]:
                distance = abs(points[other][0] - x) + abs(points[other][1] - y)
                if distance < best[other]:
                    best[other] = distance
                    parent[other] = node
    if loads is None:
        return total, depth, [0.0] * count
    below = list(loads)
    for node in reversed(added[1:]):
        below[node] += WIRE_FF * best[node]
        below[parent[node]] += below[node]
    elmore = [0.0] * count
    for node in added[1:]:
        length = best[node]
        elmore[node] = elmore[parent[node]] + WIRE_OHMS_KILO * length * (below[node] - WIRE_FF * length / 2)
    for node in added[1:]:
        elmore[node] += PIN_OHMS_KILO * (below[0] + loads[node])
    return total, depth, elmore
