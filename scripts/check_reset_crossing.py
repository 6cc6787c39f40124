#!/usr/bin/env python3

# a register is cleared when the cone of its clear or preset pin reaches the reset port or a
# cleared register; macros start and end paths and are never cleared

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque


def fail_to_run(message):
    print(f"RESET CROSSING ERROR: {message}")
    sys.exit(2)


def liberty_cells(path):
    """Sequential cells of a Liberty file: cell -> (clock pins, clear pins, kind)."""
    text = open(path).read()
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)]
    if not starts:
        fail_to_run(f"no cell in {path}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        clocks, clears, kind = set(), set(), None
        if re.search(r'^\s*(ff|latch)\s*\(', body, re.M):
            kind = "register"
            for key in ("clocked_on", "enable"):
                for expression in re.findall(rf'^\s*{key}\s*:\s*"([^"]*)"', body, re.M):
                    clocks.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
            for key in ("clear", "preset"):
                for expression in re.findall(rf'^\s*{key}\s*:\s*"([^"]*)"', body, re.M):
                    clears.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
        elif "clock_gating_integrated_cell" in body:
            kind = "register"
            for pin in re.finditer(r'pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^{}]*(\{[^{}]*\}[^{}]*)*)', body):
                if re.search(r"clock_gate_clock_pin\s*:\s*true", pin.group(2)):
                    clocks.add(pin.group(1))
        cells[name] = (clocks, clears, kind)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--work", default="build/reset_crossing")
    args = parser.parse_args()

    for path in [args.netlist] + args.lib + args.macro_lib:
        if not os.path.isfile(path):
            fail_to_run(f"missing file {path}")

    # netlist as json
    os.makedirs(args.work, exist_ok=True)
    netlist_json = os.path.join(args.work, "netlist.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in args.lib + args.macro_lib)
    script += f"read_verilog {args.netlist}; hierarchy -check -top {args.top}; write_json {netlist_json}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail_to_run("yosys could not read the netlist:\n" + result.stderr[-2000:])
    design = json.load(open(netlist_json))
    if args.top not in design["modules"]:
        fail_to_run(f"no module {args.top}")
    top = design["modules"][args.top]

    library = {}
    for lib in args.lib:
        library.update(liberty_cells(lib))
    macros = set()
    for lib in args.macro_lib:
        macros.update(liberty_cells(lib))

    # nets
    port_bits = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            port_bits[bit] = name
    reset_bits = set(top["ports"].get(args.reset, {}).get("bits", []))
    if not reset_bits:
        fail_to_run(f"no port {args.reset}")

    drivers = {}
    loads = defaultdict(list)
    registers = {}
    for instance, cell in top["cells"].items():
        if cell["type"] in macros:
            clocks, clears, kind = set(), set(), "macro"
        elif cell["type"] in library:
            clocks, clears, kind = library[cell["type"]]
        else:
            fail_to_run(f"cell {cell['type']} of {instance} is in no Liberty file")
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                fail_to_run(f"pin {pin} of {cell['type']} has no direction")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    drivers[bit] = (instance, pin)
                else:
                    loads[bit].append((instance, pin))
        if kind is not None:
            registers[instance] = (clocks, clears)

    def input_bits(instance, pins):
        cell = top["cells"][instance]
        return [b for p in pins for b in cell["connections"].get(p, []) if not isinstance(b, str)]

    def cone(bits):
        """Register outputs and ports that reach these bits through combinational cells."""
        seen, sources, queue = set(), set(), deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits:
                sources.add(("port", port_bits[bit], bit))
            if bit not in drivers:
                continue
            instance, pin = drivers[bit]
            if instance in registers:
                sources.add(("register", instance, bit))
                continue
            cell = top["cells"][instance]
            directions = cell["port_directions"]
            queue.extend(input_bits(instance, [p for p, d in directions.items() if d == "input"]))
        return sources

    # registers that the reset clears
    cleared = set()
    clear_cones = {}
    for instance, (clocks, clears) in registers.items():
        if clears:
            clear_cones[instance] = cone(input_bits(instance, clears))
    changed = True
    while changed:
        changed = False
        for instance, sources in clear_cones.items():
            if instance in cleared:
                continue
            for kind, name, bit in sources:
                if (kind == "port" and bit in reset_bits) or (kind == "register" and name in cleared):
                    cleared.add(instance)
                    changed = True
                    break

    # forward from each cleared register to data pins of registers that it does not clear
    crossings = []
    for source in sorted(cleared):
        cell = top["cells"][source]
        start = [b for p, d in cell["port_directions"].items() if d == "output"
                 for b in cell["connections"][p] if not isinstance(b, str)]
        seen, queue = set(), deque(start)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin in loads.get(bit, []):
                if instance in registers:
                    clocks, clears = registers[instance]
                    if instance in cleared or pin in clears or pin in clocks:
                        continue
                    if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.allow):
                        continue
                    crossings.append((source, instance, pin))
                    continue
                load = top["cells"][instance]
                for out_pin, direction in load["port_directions"].items():
                    if direction == "output":
                        queue.extend(b for b in load["connections"][out_pin] if not isinstance(b, str))

    print(f"registers {len(registers)}, cleared by {args.reset} {len(cleared)}")
    for instance in sorted(cleared):
        print(f"cleared  {instance}")
    pairs = sorted(set(crossings))
    for source, target, pin in pairs:
        print(f"crossing {source} -> {target}/{pin}")
    if not cleared:
        print("RESET CROSSING FAIL: no register is cleared by the reset, so the netlist or the port is wrong")
        sys.exit(1)
    if pairs:
        print(f"RESET CROSSING FAIL: {len(pairs)} paths from registers cleared by {args.reset} to registers it does not clear")
        sys.exit(1)
    print(f"RESET CROSSING PASS: no path from the {len(cleared)} registers cleared by {args.reset} to a register it does not clear")


if __name__ == "__main__":
    main()
