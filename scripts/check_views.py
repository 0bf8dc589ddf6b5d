#!/usr/bin/env python3
"""Hand-off views against the RTL top's ports, and the abstract's met5."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Chip grid VDD tracks on met5, from the south die edge
VDD_PITCH_NM = 27200
VDD_OFFSET_NM = 8160
STRAP_WIDTH_NM = 1600
SUPPLIES = {"VDD": ("inout", None), "VSS": ("inout", None)}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def nm(text):
    return round(float(text) * 1000)


# RTL top, as yosys elaborates it. Cells that the wrappers instantiate are
# read from their Liberty as black boxes.
def rtl_ports(pdk_root):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    libs = [
        f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
        f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    ]
    with tempfile.TemporaryDirectory() as work:
        listing = os.path.join(work, "ports.txt")
        script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
        script += f"read_slang --top tlp {' '.join(files)}; tee -q -o {listing} portlist tlp"
        result = subprocess.run(["yosys", "-q", "-m", "slang", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(listing):
            raise RuntimeError(f"yosys could not read the RTL top: {result.stdout[-400:]} {result.stderr[-400:]}")
        ports = {}
        with open(listing) as handle:
            for line in handle:
                match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    ports[name] = (direction, (int(msb), int(lsb)))
    if not ports:
        raise RuntimeError("yosys listed no port of tlp")
    return ports


# Bits named NAME[INDEX] in a view, grouped into buses
def group_bits(bits, view):
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, set(), False])
        if entry[0] != direction:
            miss(f"{view}: bits of {base} differ in direction")
        if index is None:
            entry[2] = True
        else:
            entry[1].add(index)
    grouped = {}
    for base, (direction, indices, scalar) in ports.items():
        if scalar and indices:
            miss(f"{view}: {base} is both a scalar and a bus")
        grouped[base] = (direction, (max(indices), min(indices)) if indices else None, indices)
    return grouped


def compare(view, found, expected):
    for name in sorted(set(expected) - set(found)):
        miss(f"{view}: port {name} of the RTL top is missing")
    for name in sorted(set(found) - set(expected)):
        miss(f"{view}: port {name} is not in the RTL top")
    for name in sorted(set(found) & set(expected)):
        direction, bits = expected[name]
        found_direction, found_range, indices = found[name]
        if found_direction != direction:
            miss(f"{view}: {name} is {found_direction}, the RTL top has {direction}")
        if bits in (None, (0, 0)):
            if found_range not in (None, (0, 0)):
                miss(f"{view}: {name} has bits {found_range[0]} to {found_range[1]}, the RTL top has one bit")
            continue
        if found_range is None:
            miss(f"{view}: {name} is a scalar, the RTL top has [{bits[0]}:{bits[1]}]")
            continue
        if indices is not None and len(indices) != found_range[0] - found_range[1] + 1:
            miss(f"{view}: {name} has gaps in its bits")
        if (min(found_range), max(found_range)) != (min(bits), max(bits)):
            miss(f"{view}: {name} has bits {found_range[0]} to {found_range[1]}, the RTL top has [{bits[0]}:{bits[1]}]")


def read_lef(path):
    pins = {}
    pin_shapes = []
    obstructions = []
    section = None
    layer = None
    saw_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                saw_macro = True
            elif words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = None
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if words[0] == "POLYGON" or len(words) != 5:
                    raise RuntimeError(f"{path}:{number}: unread shape {line.strip()}")
                box = tuple(nm(value) for value in words[1:5])
                if section == "pin":
                    pin_shapes.append((pin, layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
                else:
                    raise RuntimeError(f"{path}:{number}: shape outside a pin or OBS")
    if not saw_macro:
        raise RuntimeError(f"{path}: no MACRO")
    for pin, direction in pins.items():
        if direction is None:
            raise RuntimeError(f"{path}: pin {pin} has no DIRECTION")
    return pins, pin_shapes, obstructions


def check_lef(path, expected):
    pins, pin_shapes, obstructions = read_lef(path)
    compare(path, group_bits(pins, path), expected)
    for layer in sorted({layer for layer, _ in obstructions}):
        if layer not in ("met1", "met2", "met3", "met4"):
            count = sum(1 for other, _ in obstructions if other == layer)
            miss(f"{path}: {count} obstructions on {layer}, only met1 to met4 may be obstructed")
    straps = 0
    for pin, layer, (x1, y1, x2, y2) in pin_shapes:
        if layer in ("via4", "met5") and pin != "VDD":
            miss(f"{path}: {pin} has a shape on {layer}, only VDD straps may lie there")
        if layer != "met5":
            continue
        straps += 1
        centre = (y1 + y2) / 2
        if (centre - VDD_OFFSET_NM) % VDD_PITCH_NM != 0 or y2 - y1 != STRAP_WIDTH_NM:
            miss(f"{path}: met5 pin of {pin} at y {y1 / 1000} to {y2 / 1000} um is not a VDD track "
                 f"({STRAP_WIDTH_NM / 1000} um wide, centred at {VDD_OFFSET_NM / 1000} um modulo {VDD_PITCH_NM / 1000} um)")
    print(f"{path}: {len(pins)} pins, {len(obstructions)} obstructions, {straps} met5 VDD pin shapes")


def read_liberty(path):
    pins = {}
    bus_types = {}
    stack = []
    current_type = None
    saw_cell = False
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                saw_cell = True
            if kind == "type":
                current_type = name
                bus_types[name] = {}
            if kind in ("pin", "bus") and [k for k, _ in stack[:-1]] == ["library", "cell"]:
                pins[name] = {"kind": kind, "bits": set()}
            if kind == "pin" and [k for k, _ in stack[:-1]] == ["library", "cell", "bus"]:
                bus = stack[-2][1]
                member = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
                if not member:
                    raise RuntimeError(f"{path}:{number}: pin {name} inside bus {bus}")
                pins[bus]["bits"].add(int(member.group(1)))
            continue
        if line.startswith("}"):
            if not stack:
                raise RuntimeError(f"{path}:{number}: unbalanced braces")
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        kind, name = stack[-1]
        if kind == "type" and current_type:
            bus_types[current_type][key] = value.strip()
        elif kind in ("pin", "bus") and name in pins and key in ("direction", "bus_type"):
            pins[name][key] = value.strip()
    if stack:
        raise RuntimeError(f"{path}: unbalanced braces")
    if not saw_cell:
        raise RuntimeError(f"{path}: no cell")
    found = {}
    for name, pin in pins.items():
        if "direction" not in pin:
            raise RuntimeError(f"{path}: {pin['kind']} {name} has no direction")
        if pin["kind"] == "bus":
            bus_type = bus_types.get(pin.get("bus_type"))
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise RuntimeError(f"{path}: bus {name} has no readable bus_type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            if pin["bits"] != set(range(min(first, last), max(first, last) + 1)):
                miss(f"{path}: bus {name} has pins for {len(pin['bits'])} of its bits {first} to {last}")
            found[name] = (pin["direction"], (max(first, last), min(first, last)), None)
        else:
            found[name] = pin["direction"]
    scalars = group_bits({name: value for name, value in found.items() if isinstance(value, str)}, path)
    scalars.update({name: value for name, value in found.items() if not isinstance(value, str)})
    return scalars


# Arcs of a Liberty view, by pin, related pin and type, each with its tables
def liberty_arcs(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, flags=re.S):
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), flags=re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", block)
            related = re.search(r'related_pin : "(\w+)";', block)
            if not kind:
                raise RuntimeError(f"{path}: an arc of {pin.group(1)} has no timing_type")
            tables = {name: [float(value) for value in values.split(",")]
                      for name, values in re.findall(r'(\w+)\([^)]*\)\s*\{[^}]*?values\("([^"]*)"\)', block)}
            arcs[pin.group(1), related.group(1) if related else None, kind.group(1)] = tables
    if not arcs:
        raise RuntimeError(f"{path}: no timing arcs")
    return arcs


# An early view is its late view with earlier clock-to-output arcs and
# nothing else changed
def check_early(late_path, early_path):
    late, early = liberty_arcs(late_path), liberty_arcs(early_path)
    if set(late) != set(early):
        miss(f"{early_path}: arcs differ from {late_path}")
        return
    wrong = []
    for key, tables in late.items():
        if set(tables) != set(early[key]):
            wrong.append(f"tables of {key[0]} {key[2]} differ")
            continue
        for name, values in tables.items():
            shifted = name in ("cell_rise", "cell_fall") and key[2] == "rising_edge"
            for late_value, early_value in zip(values, early[key][name]):
                if early_value > late_value + 1e-5 or (not shifted and abs(early_value - late_value) > 1e-5):
                    wrong.append(f"{name} of {key[0]} {key[2]} is {early_value} against {late_value}")
                    break
    if wrong:
        more = f", and {len(wrong) - 3} more" if len(wrong) > 3 else ""
        miss(f"{early_path}: against {late_path}, {'; '.join(wrong[:3])}{more}")


def read_verilog(path):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+tlp\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise RuntimeError(f"{path}: no module tlp")
    body = match.group(1)
    header = re.match(r"\s*\((.*?)\)\s*;", body, flags=re.S)
    if not header:
        raise RuntimeError(f"{path}: unread port list of tlp")
    listed = {name.strip() for name in header.group(1).split(",")}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            bits = (int(msb), int(lsb)) if msb is not None else None
            ports[name] = (direction, bits, None)
    for name in listed - set(ports):
        raise RuntimeError(f"{path}: port {name} has no declaration")
    for name in set(ports) - listed:
        raise RuntimeError(f"{path}: {name} is declared but not in the port list")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--verilog", action="append", default=[], help="netlist without supply pins")
    parser.add_argument("--verilog-power", action="append", default=[], help="netlist with supply pins")
    args = parser.parse_args()
    for paths in (args.lef, args.liberty, args.verilog, args.verilog_power):
        paths[:] = [os.path.abspath(path) for path in paths]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if not (args.lef or args.liberty or args.verilog or args.verilog_power):
        miss("no view given")
        return 1

    expected = rtl_ports(os.environ.get("PDK_ROOT", "/opt/pdk"))
    print(f"RTL top tlp: {len(expected)} ports, {sum(b[0] - b[1] + 1 for _, b in expected.values())} bits")
    with_supplies = dict(expected, **SUPPLIES)

    checks = [(path, lambda path: check_lef(path, with_supplies)) for path in args.lef]
    checks += [(path, lambda path: compare(path, read_liberty(path), expected)) for path in args.liberty]
    for path in args.liberty:
        late = re.sub(r"_early\.lib$", ".lib", path)
        if late != path and late in args.liberty:
            checks.append((path, lambda path, late=late: check_early(late, path), f"{path} against {late}"))
    checks += [(path, lambda path: compare(path, read_verilog(path), expected)) for path in args.verilog]
    checks += [(path, lambda path: compare(path, read_verilog(path), with_supplies)) for path in args.verilog_power]
    for path, check, *label in checks:
        before = len(misses)
        try:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path}: no such file")
            check(path)
        except (RuntimeError, OSError, ValueError) as error:
            miss(str(error))
        if len(misses) == before:
            print(f"ok    {label[0] if label else path}")

    early = any(label for _, _, *label in checks)
    print(f"{len(misses)} misses" if misses else
          "views match the RTL top" + (", early views match their late ones" if early else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
