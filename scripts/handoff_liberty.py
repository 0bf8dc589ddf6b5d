#!/usr/bin/env python3
"""Late and early Liberty views of tlp from the timing model of one corner."""

import argparse
import os
import re
import sys

DRIVER = "sky130_fd_sc_hd__buf_4"
CHECK_DRIVERS = ["sky130_fd_sc_hd__buf_1", "sky130_fd_sc_hd__buf_2", DRIVER,
                 "sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_16"]


class Failure(Exception):
    pass


# Text of the group that opens at START, up to its closing brace
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure(f"unbalanced group at character {start}")


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


# Delay and transition tables of a driver from A to X, by output edge
def driver_tables(text, path, driver):
    start = text.find(f'cell ("{driver}")')
    if start < 0:
        raise Failure(f"{path}: no cell {driver}")
    cell = text[start:group_end(text, start)]
    template = re.search(r'lu_table_template \("del_1_7_7"\) \{\s*variable_1 : "(\w+)";\s*variable_2 : "(\w+)";', text)
    if not template or template.groups() != ("input_net_transition", "total_output_net_capacitance"):
        raise Failure(f"{path}: unexpected axes of the delay tables")
    pin = cell.find('pin ("X")')
    timing = cell.find("timing ()", pin)
    block = cell[timing:group_end(cell, timing)]
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(r'%s \("del_1_7_7"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);' % kind,
                          block, flags=re.S)
        if not match:
            raise Failure(f"{path}: no {kind} of {driver}")
        slews, loads, values = (numbers(group) for group in match.groups())
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        tables[kind] = (slews, loads, rows)
    return tables


# Bilinear, and linear beyond the axes, as OpenSTA reads a table
def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        index = 0
        while index < len(axis) - 2 and value >= axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, x = segment(slews, slew)
    j, y = segment(loads, load)
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + x * y * rows[i + 1][j + 1] + (1 - x) * y * rows[i][j + 1])


# The model was written with the drivers of the functional constraints, and
# only the one driver with sharp input edges is taken out again
def check_drivers(path):
    with open(path) as handle:
        lines = [line for line in handle if line.startswith("set_driving_cell")]
    if not lines:
        raise Failure(f"{path}: no set_driving_cell")
    for line in lines:
        if f"-lib_cell {DRIVER} " not in line or re.search(r"-input_transition_\w+ (?!0\.0+ )", line):
            raise Failure(f"{path}: not a {DRIVER} with sharp input edges: {line.strip()[:120]}")


def read_arrivals(path):
    outputs, resets = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            try:
                if len(words) == 7 and words[1] == "output":
                    outputs[words[0]] = [None if value == "-" else float(value) for value in words[3:]]
                elif len(words) == 5 and words[1] == "reset":
                    resets[words[0], words[2]] = [None if value == "-" else float(value) for value in words[3:]]
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unread line {line.strip()}")
    if not outputs or not resets:
        raise Failure(f"{path}: no output arrivals or reset bounds")
    return outputs, resets


def shift_values(block, kind, shift):
    pattern = re.compile(r'(%s\([^)]*\)\s*\{(?:\s*index_1\([^)]*\);)?\s*values\(")([^"]*)(")' % kind)
    match = pattern.search(block)
    if not match:
        raise Failure(f"no {kind} table")
    values = ",".join(f"{value + shift:.5f}" for value in numbers(match.group(2)))
    return block[:match.start(2)] + values + block[match.end(2):]


# A scalar check made a table over the edge at the constrained pin
def slew_table(block, kind, points):
    pattern = re.compile(r'%s\(scalar\)\s*\{\s*values\("[^"]*"\);\s*\}' % kind)
    match = pattern.search(block)
    if not match:
        raise Failure(f"no scalar {kind}")
    points = sorted(points)
    if any(later[0] <= earlier[0] for earlier, later in zip(points, points[1:])):
        raise Failure(f"{kind}: drivers with the same edge at the pin")
    group = (f'{kind}(check_slew) {{\n'
             f'          index_1("{", ".join(f"{slew:.5f}" for slew, _ in points)}");\n'
             f'          values("{", ".join(f"{value:.5f}" for _, value in points)}");\n'
             '        }')
    return block[:match.start()] + group + block[match.end():]


def pins(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        yield match.group(1), match.start(), group_end(text, match.start())


def timings(pin):
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        start, end = match.start(), group_end(pin, match.start())
        block = pin[start:end]
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        related = re.search(r'related_pin : "(\w+)";', block)
        yield start, end, block, kind, related.group(1) if related else None


# Scalar checks of a model, by pin, clock, check and edge
def scalar_checks(model):
    checks = {}
    for name, start, end in pins(model):
        for _, _, block, kind, clock in timings(model[start:end]):
            for edge in ("rise", "fall"):
                match = re.search(r'%s_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\)' % edge, block)
                if match:
                    checks[name, clock, kind, edge] = float(match.group(1))
    return checks


def make_views(model, models, tables, outputs, resets):
    capacitance = {}
    for name, start, end in pins(model):
        match = re.search(r"capacitance : ([0-9.]+);", model[start:end])
        if match:
            capacitance[name] = float(match.group(1))
    checks = {driver: scalar_checks(text) for driver, text in models.items()}

    # A driver's delay and edge at a pin of the view, as OpenSTA finds them
    # for set_driving_cell with a sharp input edge. Its delay leaves out the
    # delay at no load.
    def driven(name, edge, driver=DRIVER):
        if name not in capacitance:
            raise Failure(f"pin {name} has no capacitance")
        table = tables[driver][f"cell_{edge}"]
        return lookup(table, 0.0, capacitance[name]) - lookup(table, 0.0, 0.0)

    def edge_at(name, edge, driver):
        return lookup(tables[driver][f"{edge}_transition"], 0.0, capacitance[name])

    def check_points(name, clock, kind, edge):
        points = []
        for driver in CHECK_DRIVERS:
            margin = checks[driver].get((name, clock, kind, edge))
            if margin is None:
                raise Failure(f"no {edge} check against {clock} behind {driver}")
            sign = 1 if kind == "hold_rising" else -1
            value = margin + sign * (driven(name, edge, driver) - driven(clock, "rise"))
            points.append((edge_at(name, edge, driver), value))
        return points

    # The bound was found behind the buf_4 only. Another driver moves every
    # reset end by the same arrival at the port, which the model's own reset
    # checks behind that driver give.
    def reset_points(name, clock, kind, edge, bound):
        points = []
        reference = checks[DRIVER].get((name, clock, kind, edge))
        for driver in CHECK_DRIVERS:
            margin = checks[driver].get((name, clock, kind, edge))
            if margin is None or reference is None:
                raise Failure(f"no {edge} check against {clock} behind {driver}")
            points.append((edge_at(name, edge, driver), bound + margin - reference - driven(name, edge, driver)))
        return points

    late, early = [], []
    position = 0
    seen = set()
    for name, start, end in pins(model):
        late.append(model[position:start])
        early.append(model[position:start])
        position = end
        pin = model[start:end]
        early_pin = pin
        for block_start, block_end, block, kind, clock in reversed(list(timings(pin))):
            try:
                if kind in ("setup_rising", "hold_rising") and name.startswith("rst_"):
                    if kind == "hold_rising":
                        raise Failure("reset with a hold arc")
                    bounds = resets.get((name, clock))
                    if bounds is None:
                        raise Failure(f"no bound against {clock}")
                    for edge, bound in zip(("rise", "fall"), bounds):
                        if f"{edge}_constraint" in block:
                            if bound is None:
                                raise Failure(f"no {edge} bound against {clock}")
                            block = slew_table(block, f"{edge}_constraint",
                                               reset_points(name, clock, kind, edge, bound))
                    early_block = block
                elif kind in ("setup_rising", "hold_rising"):
                    for edge in ("rise", "fall"):
                        if f"{edge}_constraint" in block:
                            block = slew_table(block, f"{edge}_constraint", check_points(name, clock, kind, edge))
                    early_block = block
                elif kind == "rising_edge":
                    if name not in outputs or None in outputs[name]:
                        raise Failure("no arrivals")
                    if name in seen:
                        raise Failure("more than one clock-to-output arc")
                    seen.add(name)
                    latest_rise, latest_fall, earliest_rise, earliest_fall = outputs[name]
                    early_block = block
                    for edge, spread in (("rise", earliest_rise - latest_rise), ("fall", earliest_fall - latest_fall)):
                        block = shift_values(block, f"cell_{edge}", -driven(clock, "rise"))
                        early_block = shift_values(early_block, f"cell_{edge}", spread - driven(clock, "rise"))
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for edge in ("rise", "fall"):
                        block = shift_values(block, f"cell_{edge}", -driven(name, edge))
                    early_block = block
                else:
                    raise Failure(f"unexpected arc {kind}")
            except Failure as error:
                raise Failure(f"pin {name}, arc {kind}: {error}")
            pin = pin[:block_start] + block + pin[block_end:]
            early_pin = early_pin[:block_start] + early_block + early_pin[block_end:]
        late.append(pin)
        early.append(early_pin)
    late.append(model[position:])
    early.append(model[position:])
    missing = sorted(set(outputs) - seen)
    if missing:
        raise Failure(f"outputs without a clock-to-output arc: {missing[:4]}")
    return "".join(late), "".join(early)


# Template of the check tables, whose points each table gives
TEMPLATE = """  lu_table_template(check_slew) {
    variable_1 : constrained_pin_transition;
    index_1("%s");
  }
""" % ", ".join(str(index + 1) for index in range(len(CHECK_DRIVERS)))


# write_timing_model leaves the constraints' derates out of the arcs: on run
# r13's layout a model written with them and one written after
# unset_timing_derate came out identical.
def note(corner, early):
    edge, reading, other = ("earliest", "-min", f"tlp_{corner}.lib") if early \
        else ("latest", "-max", f"tlp_{corner}_early.lib")
    return "\n".join([
        f"/* Timing model of tlp at {corner} in the functional mode, from the final",
        "   layout with parasitics extracted at this corner. The clock-to-output arcs",
        f"   hold the {edge} arrival at each output, for read_liberty {reading}, and",
        f"   {other} holds the other. Every arc counts from the pin, since",
        "   the chip's STA adds the delay of its own driver into the pin capacitance.",
        "   The clock arcs hold for a buf_4 at the clock pins, and the checks are",
        "   tables over the edge at the data pin, found with buf_1 to buf_16 behind",
        "   the inputs. The reset arcs hold the block's 12.5 ns bound, which ignores",
        "   clock latency. The SRAMs have a typical view only (TT 1.8 V 25 C), which",
        "   stands in at every corner, so every arc through an SRAM is an estimate",
        "   at ss and ff. The arcs carry no OCV derate: the block's own timing used",
        "   5% on cells and nets and 10% on the SRAMs, which the chip applies to",
        "   these arcs as to its own cells. */",
        ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the model and arrivals, and of the views")
    parser.add_argument("--cells", required=True, help="standard-cell Liberty of the corner")
    args = parser.parse_args()
    model_path = os.path.join(args.handoff, f"tlp_{args.corner}_model.lib")
    arrivals_path = os.path.join(args.handoff, f"tlp_{args.corner}_arrivals.txt")
    model_paths = {driver: os.path.join(args.handoff, f"tlp_{args.corner}_model_{driver}.lib")
                   for driver in CHECK_DRIVERS if driver != DRIVER}
    try:
        with open(model_path) as handle:
            model = handle.read()
        models = {DRIVER: model}
        for driver, path in model_paths.items():
            with open(path) as handle:
                models[driver] = handle.read()
        check_drivers(os.path.join(args.handoff, "tlp_func.sdc"))
        with open(args.cells) as handle:
            cells = handle.read()
        tables = {driver: driver_tables(cells, args.cells, driver) for driver in CHECK_DRIVERS}
        outputs, resets = read_arrivals(arrivals_path)
        late, early = make_views(model, models, tables, outputs, resets)
    except (Failure, OSError) as error:
        print(f"handoff_liberty: {error}")
        return 1
    anchor = late.find("  type (")
    if anchor < 0:
        print("handoff_liberty: no bus type in the model")
        return 1
    late = late[:anchor] + TEMPLATE + late[anchor:]
    early = early[:anchor] + TEMPLATE + early[anchor:]
    early = early.replace(f"library (tlp_{args.corner})", f"library (tlp_{args.corner}_early)", 1)
    for text, suffix, is_early in ((late, "", False), (early, "_early", True)):
        with open(os.path.join(args.handoff, f"tlp_{args.corner}{suffix}.lib"), "w") as handle:
            handle.write(note(args.corner, is_early) + text)
    for path in [model_path, arrivals_path, *model_paths.values()]:
        os.remove(path)
    print(f"handoff_liberty: tlp_{args.corner}.lib and tlp_{args.corner}_early.lib")
    return 0


if __name__ == "__main__":
    sys.exit(main())
