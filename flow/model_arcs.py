#!/usr/bin/env python3
"""Late and early views of a write_timing_model view, with every arc measured on the block."""

import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}


def fail(message):
    sys.exit(f"model_arcs: {message}")


def read_model(path):
    with open(path) as channel:
        return channel.read().split("\n")


def templates(lines):
    text = "\n".join(lines)
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variable = re.search(r"variable_1 : (\w+);", body)
        index = re.search(r"index_1\(\"([^\"]*)\"\)", body)
        if variable and index:
            found[name] = (variable.group(1), index.group(1))
    return found


def parse_group(lines):
    """Attributes and tables of one timing group, as OpenSTA writes it."""
    attributes = []
    tables = []
    table = None
    for line in lines[1:-1]:
        stripped = line.strip()
        opening = re.match(r"(\w+)\((\w+)\)\s*\{$", stripped)
        if opening:
            table = {"name": opening.group(1), "template": opening.group(2), "index": None, "values": None}
        elif table is not None and stripped == "}":
            tables.append(table)
            table = None
        elif table is not None:
            index = re.match(r"index_1\(\"([^\"]*)\"\);$", stripped)
            values = re.match(r"values\(\"([^\"]*)\"\);$", stripped)
            if index:
                table["index"] = index.group(1)
            elif values:
                table["values"] = values.group(1)
            else:
                fail(f"table line not understood: {stripped}")
        else:
            attributes.append(stripped)
    body = " ".join(attributes)
    related = re.search(r"related_pin : \"([^\"]+)\"", body)
    kind = re.search(r"timing_type : (\w+)", body)
    return {"attributes": attributes, "tables": tables,
            "related": related.group(1) if related else "", "kind": kind.group(1) if kind else ""}


def table_points(table, known):
    """Index points of a table: its own index_1, or its template's."""
    if table["template"] == "scalar":
        return None
    index = table["index"]
    if index is None:
        if table["template"] not in known:
            fail(f"no template {table['template']}")
        variable, index = known[table["template"]]
        if variable != "total_output_net_capacitance":
            fail(f"template {table['template']} is indexed by {variable}")
    return [value.strip() for value in index.split(",")]


def timing_groups(lines):
    """Each timing group of a pin, with the lines around it."""
    stack = []
    group = None
    for line in lines:
        stripped = line.strip()
        if group is not None:
            group["lines"].append(line)
            group["depth"] += stripped.count("{") - stripped.count("}")
            if group["depth"] == 0:
                yield ("group", group)
                group = None
            continue
        opening = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", stripped)
        if opening and opening.group(1) == "timing" and stack and stack[-1][0] == "pin":
            group = {"pin": stack[-1][1], "indent": line[:len(line) - len(line.lstrip())],
                     "lines": [line], "depth": 1}
            continue
        if opening:
            stack.append((opening.group(1), opening.group(2)))
        elif stripped == "}" and stack:
            stack.pop()
        yield ("line", (line, list(stack)))


def arcs(model_path):
    """The arcs of the view that the block must be timed for, one a line."""
    lines = read_model(model_path)
    known = templates(lines)
    for item, content in timing_groups(lines):
        if item != "group":
            continue
        group = parse_group(content["lines"])
        pin = content["pin"]
        if group["kind"] == "rising_edge":
            loads = set()
            for table in group["tables"]:
                points = table_points(table, known)
                if points is None:
                    fail(f"{pin}: scalar {table['name']} on a clocked output")
                loads.update(points)
            print(f"output {pin} {group['related']} {','.join(sorted(loads, key=float))}")
        elif group["kind"] in CHECKS:
            print(f"check {pin} {group['related']} {CHECKS[group['kind']]}")
        elif group["kind"] in TREES:
            print(f"tree {pin}")
        else:
            # An arc class without a measurement would leave the view nominal.
            fail(f"{pin}: timing_type '{group['kind']}' has no measurement on the block")


def read_tables(path):
    tables = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if len(words) == 8 and words[0] == "arc" and words[3] in ("max", "min") \
                    and words[4] in ("rise", "fall"):
                _, port, clock, side, edge, load, arrival, slew = words
                tables[("arc", port, clock, side, edge, float(load))] = (float(arrival), float(slew))
            elif len(words) == 6 and words[0] == "check" and words[3] in ("setup", "hold") \
                    and words[4] in ("rise", "fall"):
                _, port, clock, kind, edge, value = words
                tables[("check", port, clock, kind, edge)] = float(value)
            elif len(words) == 5 and words[0] == "tree" and words[2] in ("max", "min") \
                    and words[3] in ("rise", "fall"):
                _, port, side, edge, value = words
                tables[("tree", port, side, edge)] = float(value)
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    return tables


def measured(tables, used, key, pin):
    if key not in tables:
        fail(f"{pin}: no measurement for {' '.join(str(word) for word in key)}")
    used.add(key)
    return tables[key]


def rebuild(pin, group, known, tables, used, side, indent):
    """A timing group with its tables filled from the block's figures."""
    lines = ["timing() {"] + ["  " + text for text in group["attributes"]]
    for table in group["tables"]:
        name = table["name"]
        edge = "rise" if "rise" in name else "fall"
        if group["kind"] == "rising_edge":
            points = table_points(table, known)
            slot = 1 if name.endswith("_transition") else 0
            values = [measured(tables, used, ("arc", pin, group["related"], side, edge, float(point)), pin)[slot]
                      for point in points]
        elif group["kind"] in CHECKS:
            if table["template"] != "scalar":
                fail(f"{pin}: {name} has index points, the block gives one figure")
            points = None
            values = [measured(tables, used, ("check", pin, group["related"], CHECKS[group["kind"]], edge), pin)]
        else:
            points = None
            values = [measured(tables, used, ("tree", pin, TREES[group["kind"]], edge), pin)]
        lines.append(f"  {name}({table['template']}) {{")
        if points is not None:
            lines.append(f"    index_1(\"{', '.join(points)}\");")
        lines.append(f"    values(\"{', '.join(f'{value:.5f}' for value in values)}\");")
        lines.append("  }")
    lines.append("}")
    return [indent + text for text in lines]


def views(model_path, tables_path, max_path, min_path):
    tables = read_tables(tables_path)
    lines = read_model(model_path)
    known = templates(lines)
    used = set()
    counts = {}
    measured_outputs = {key[1] for key in tables if key[0] == "arc"}

    # OpenSTA keeps only the first of two arcs between the same pins, so the
    # latest and the earliest clock-to-output go into two views of the cell,
    # read with read_liberty -max and -min. Checks and clock insertion are the
    # same in both.
    output = {"max": [], "min": []}
    for item, content in timing_groups(lines):
        if item == "group":
            group = parse_group(content["lines"])
            if group["kind"] not in ("rising_edge", *CHECKS, *TREES):
                fail(f"{content['pin']}: timing_type '{group['kind']}' has no measurement on the block")
            counts[group["kind"]] = counts.get(group["kind"], 0) + 1
            for side in output:
                output[side] += rebuild(content["pin"], group, known, tables, used, side, content["indent"])
            continue

        line, stack = content
        stripped = line.strip()

        # The measured tables hold the port net, so its pin keeps none.
        if stripped.startswith("capacitance :") and stack and stack[-1][0] == "pin" \
                and stack[-1][1] in measured_outputs:
            line = re.sub(r"capacitance : [^;]*;", "capacitance : 0.0000;", line)
        for side, label in (("max", "late"), ("min", "early")):
            text = line
            if stripped.startswith("comment ") and len(stack) == 1:
                text = re.sub(r"comment\s*:\s*\"[^\"]*\";",
                              f"comment : \"write_timing_model, every arc measured on the block with its {label} "
                              f"derates by flow/handoff.tcl\";", line)
            if side == "min" and stack and len(stack) == 1 and stripped.startswith("library"):
                text = re.sub(r"library\s*\(\s*\"?([^\")]*)\"?\s*\)", r"library (\1_min)", line)
            output[side].append(text)

    unused = sorted(set(tables) - used, key=str)
    if unused:
        fail(f"{len(unused)} measurements have no arc in the view "
             f"({', '.join(' '.join(str(word) for word in key) for key in unused[:5])})")
    for side, path in (("max", max_path), ("min", min_path)):
        with open(path, "w") as channel:
            channel.write("\n".join(output[side]))
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"model_arcs: arcs measured with OCV in {max_path} and {min_path}: {summary}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "arcs":
        arcs(sys.argv[2])
    elif len(sys.argv) == 6 and sys.argv[1] == "views":
        views(*sys.argv[2:])
    else:
        sys.exit("usage: model_arcs.py arcs MODEL.lib\n"
                 "       model_arcs.py views MODEL.lib TABLES.txt MAX.lib MIN.lib")


if __name__ == "__main__":
    main()
