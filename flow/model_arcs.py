#!/usr/bin/env python3
"""Late and early views of a write_timing_model view, with measured clock-to-output tables."""

import re
import sys


def read_tables(path):
    tables = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if len(words) != 8 or words[0] != "arc" or words[3] not in ("max", "min") \
                    or words[4] not in ("rise", "fall"):
                sys.exit(f"model_arcs: {path} line {number} not understood: {line.strip()}")
            _, port, clock, side, edge, load, arrival, slew = words
            entry = tables.setdefault((port, clock), {}).setdefault((side, edge), {})
            entry[float(load)] = (float(arrival), float(slew))
    return tables


def table(name, loads, values):
    index = ", ".join(f"{load:.5f}" for load in loads)
    row = ", ".join(f"{value:.5f}" for value in values)
    return [f"{name}(template_1) {{", f"  index_1(\"{index}\");", f"  values(\"{row}\");", "}"]


def timing_group(port, clock, entry, side, loads, indent):
    for edge in ("rise", "fall"):
        points = entry.get((side, edge), {})
        if sorted(points) != loads:
            sys.exit(f"model_arcs: {port} from {clock}, {side} {edge}: "
                     f"measured at {sorted(points)}, the model's loads are {loads}")
    label = "latest" if side == "max" else "earliest"
    lines = [f"/* {label} path from {clock}, measured on the block */", "timing() {",
             f"  related_pin : \"{clock}\";", "  timing_type : rising_edge;"]
    for edge in ("rise", "fall"):
        points = entry[(side, edge)]
        lines += ["  " + text for text in table(f"cell_{edge}", loads, [points[load][0] for load in loads])]
        lines += ["  " + text for text in table(f"{edge}_transition", loads, [points[load][1] for load in loads])]
    lines.append("}")
    return [indent + text for text in lines]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: model_arcs.py MODEL.lib TABLES.txt MAX.lib MIN.lib")
    model_path, tables_path, max_path, min_path = sys.argv[1:]
    tables = read_tables(tables_path)
    with open(model_path) as channel:
        lines = channel.read().split("\n")

    text = "\n".join(lines)
    match = re.search(r"lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;"
                      r"\s*index_1\(\"([^\"]*)\"\)", text)
    if not match:
        sys.exit(f"model_arcs: no output load template template_1 in {model_path}")
    loads = sorted(float(value) for value in match.group(1).split(","))

    # Groups are one a line in OpenSTA's writer, closed by a line of their own.
    # OpenSTA keeps only the first of two arcs between the same pins, so the
    # latest and the earliest paths go into two views of the cell, read with
    # read_liberty -max and -min.
    output = {"max": [], "min": []}
    stack = []
    replaced = set()
    zeroed = set()
    skip = None
    for line in lines:
        stripped = line.strip()
        if skip is not None:
            skip["body"].append(stripped)
            skip["lines"].append(line)
            skip["depth"] += stripped.count("{") - stripped.count("}")
            if skip["depth"] == 0:
                body = " ".join(skip["body"])
                related = re.search(r"related_pin : \"([^\"]+)\"", body)
                kind = re.search(r"timing_type : (\w+)", body)
                key = (skip["pin"], related.group(1) if related else "")
                if kind and kind.group(1) == "rising_edge" and key in tables:
                    if key in replaced:
                        sys.exit(f"model_arcs: two rising_edge arcs on {key[0]} from {key[1]}")
                    for side in output:
                        output[side] += timing_group(key[0], key[1], tables[key], side, loads, skip["indent"])
                    replaced.add(key)
                else:
                    for side in output:
                        output[side] += skip["lines"]
                skip = None
            continue

        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", stripped)
        if group and group.group(1) == "timing" and stack and stack[-1][0] == "pin":
            skip = {"pin": stack[-1][1], "indent": line[:len(line) - len(line.lstrip())],
                    "lines": [line], "body": [stripped], "depth": 1}
            continue
        if group:
            stack.append((group.group(1), group.group(2)))
        elif stripped == "}" and stack:
            stack.pop()

        # The measured tables hold the port net, so its pin keeps none.
        if stripped.startswith("capacitance :") and stack and stack[-1][0] == "pin" \
                and any(key[0] == stack[-1][1] for key in tables):
            line = re.sub(r"capacitance : [^;]*;", "capacitance : 0.0000;", line)
            zeroed.add(stack[-1][1])
        for side, label in (("max", "latest"), ("min", "earliest")):
            text = line
            if stripped.startswith("comment ") and len(stack) == 1:
                text = re.sub(r"comment\s*:\s*\"[^\"]*\";",
                              f"comment : \"write_timing_model, clock-to-output arcs of the {label} paths "
                              f"measured on the block by flow/handoff.tcl\";", line)
            if side == "min" and group and group.group(1) == "library":
                text = re.sub(r"library\s*\(\s*\"?([^\")]*)\"?\s*\)", r"library (\1_min)", line)
            output[side].append(text)

    missing = sorted(set(tables) - replaced)
    if missing:
        sys.exit(f"model_arcs: {len(missing)} measured arcs have no rising_edge arc in the model "
                 f"({', '.join(f'{port} from {clock}' for port, clock in missing[:5])})")
    for side, path in (("max", max_path), ("min", min_path)):
        with open(path, "w") as channel:
            channel.write("\n".join(output[side]))
    print(f"model_arcs: {len(replaced)} clock-to-output arcs replaced by the latest paths in {max_path} "
          f"and the earliest in {min_path}, {len(zeroed)} output pins without capacitance")


if __name__ == "__main__":
    main()
