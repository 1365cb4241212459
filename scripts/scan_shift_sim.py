#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report written by the stitching hook")
parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="ris_bank")
parser.add_argument("--extra-cycles", type=int, default=64)
parser.add_argument("--first-port", type=int, default=0, help="scan_in and scan_out bit of chain 0")
parser.add_argument("--clocks", default="core_clk", help="clock ports, pulsed together, separated by spaces")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CHAINS
chains = []
with open(arguments.chains) as report:
    header = report.readline().split()
    if header[:3] != ["chain", "length", "inversions"]:
        fail(f"unexpected chain report header {header}")
    for line in report:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            fail(f"unparsed chain report line: {line.rstrip()}")
        chains.append((int(fields[0]), int(fields[1]), int(fields[2])))
if not chains or [chain for chain, _, _ in chains] != list(range(len(chains))):
    fail("chain report does not number its chains 0 to N-1")

# CELL TYPES IN THE NETLIST
netlist_text = Path(arguments.netlist).read_text()
module_match = re.search(rf"^module {arguments.top}\b.*?^endmodule", netlist_text, re.S | re.M)
if module_match is None:
    fail(f"no module {arguments.top} in {arguments.netlist}")
cell_types = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", module_match.group(0), re.M))
cell_types -= {"module", "input", "output", "inout", "wire", "assign"}
if re.search(r"^\s*(?:input|output|wire)\b", netlist_text, re.M) is None:
    fail("netlist has no declarations")


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces")


cells = {}
for library in arguments.libs.split():
    text = read_text(library)
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = match.group(1)
        if name in cell_types and name not in cells:
            cells[name] = block_at(text, match.start())
missing = sorted(cell_types - set(cells))
if missing:
    fail(f"no Liberty for {', '.join(missing)}")


def groups(body, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        yield match.group(1).strip().strip('"'), block_at(body, match.start())


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_attributes(body):
    # Attributes of the group itself, with nested groups cut out.
    inner = body[body.index("{") + 1:-1]
    flat = []
    depth = 0
    for character in inner:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def verilog_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text):
        raise ValueError(f"implicit AND in {expression}")
    if re.search(r"'", text):
        raise ValueError(f"postfix negation in {expression}")
    return {"0": "1'b0", "1": "1'b1"}.get(text.strip(), text)


# CELL MODELS
# Flop outputs change 10 ps after the edge, so that zero-delay clock buffers cannot race the shifted data.
models = ["`timescale 1ns/1ps"]
for name in sorted(cells):
    body = cells[name]
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        if "[" in pin_name:
            continue  # a bit of a bus, declared with its bus below
        direction = attribute(own_attributes(pin_body), "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, attribute(own_attributes(pin_body), "function"), pin_body))
    for bus_name, bus_body in groups(body, "bus"):
        direction = attribute(own_attributes(bus_body), "direction")
        width = len(re.findall(r"\bpin\s*\(", bus_body))
        pins.append((bus_name, direction, None, f"bus {width}"))
    lines = [f"module {name} ({', '.join(pin for pin, _, _, _ in pins)});"]
    for pin, direction, _, pin_body in pins:
        width = ""
        if pin_body.startswith("bus"):
            bits = int(pin_body.split()[1])
            width = f"[{bits - 1}:0] "
        lines.append(f"  {direction} {width}{pin};")
    flops = list(groups(body, "ff"))
    gating = attribute(own_attributes(body), "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate kind {gating} has no model")
        role = {}
        for pin, direction, _, pin_body in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(pin_body, key) == "true":
                    role[key] = pin
        lines.append("  reg enabled;")
        lines.append(f"  always @* if (!{role['clock_gate_clock_pin']}) enabled = "
                     f"{role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {role['clock_gate_clock_pin']} & enabled;")
    elif flops:
        if len(flops) != 1:
            fail(f"{name}: more than one ff group")
        variables, flop_body = flops[0]
        state, inverse = (variable.strip() for variable in variables.split(","))
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            fail(f"{name}: flops with clear or preset have no model")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {clock}) {state} <= #0.01 {verilog_expression(next_state)};")
        for pin, direction, function, _ in pins:
            if direction == "output":
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
    else:
        for pin, direction, function, pin_body in pins:
            if direction != "output":
                continue
            if function is None:
                # The SRAM takes no part in shift, so its outputs are held low.
                lines.append(f"  assign {pin} = '0;")
            else:
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    models.append("\n".join(lines))
(work / "cells.v").write_text("\n\n".join(models) + "\n")

# PATTERNS
longest = max(length for _, length, _ in chains)
cycles = longest + arguments.extra_cycles
generator = random.Random(2026)
patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in chains]
with open(work / "scan_in.mem", "w") as memory:
    for cycle in range(1, cycles + 1):
        word = "".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains))))
        memory.write(word + "\n")

# TESTBENCH
# scan_in changes while the clock is low, and scan_out is sampled just before each rising edge.
ports = re.search(rf"^module {arguments.top}\s*\(([^;]*)\);", netlist_text, re.M).group(1)
port_names = [port.strip().lstrip("\\") for port in ports.split(",")]
declarations = {}
for direction, width, port in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", module_match.group(0), re.M):
    declarations[port] = (direction, width.strip())
clocks = arguments.clocks.split()
for port in clocks + ["scan_en", "scan_mode", "scan_in", "scan_out"]:
    if port not in declarations:
        fail(f"netlist has no port {port}")
chain_count = len(chains)
low_bit = arguments.first_port
high_bit = low_bit + chain_count - 1
bench = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for port in port_names:
    direction, width = declarations[port]
    bench.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {port};")
bench.append(f"  reg [{chain_count - 1}:0] pattern [1:{cycles}];")
bench.append("  integer cycle;")
bench.append("  integer trace;")
bench.append(f"  {arguments.top} dut ({', '.join(f'.{port}({port})' for port in port_names)});")
bench.append("  initial begin")
bench.append(f"    $readmemb(\"{(work / 'scan_in.mem').resolve()}\", pattern);")
bench.append(f"    trace = $fopen(\"{(work / 'scan_out.txt').resolve()}\", \"w\");")
for port in port_names:
    direction, _ = declarations[port]
    if direction == "input" and port not in ("scan_en", "scan_mode"):
        # Reset pins stay inactive, since scan mode hands them straight to the logic.
        bench.append(f"    {port} = {'1' if port.endswith('rst_n') else '0'};")
bench.append("    scan_en = 1'b1;")
bench.append("    scan_mode = 1'b1;")
bench.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
bench.append(f"      scan_in[{high_bit}:{low_bit}] = pattern[cycle];")
bench.append("      #4;")
bench.append(f"      $fdisplay(trace, \"%b\", scan_out[{high_bit}:{low_bit}]);")
bench.append("      #1;")
bench.extend(f"      {clock} = 1'b1;" for clock in clocks)
bench.append("      #5;")
bench.extend(f"      {clock} = 1'b0;" for clock in clocks)
bench.append("    end")
bench.append("    $fclose(trace);")
bench.append("    $finish;")
bench.append("  end")
bench.append("endmodule")
(work / "scan_shift_tb.v").write_text("\n".join(bench) + "\n")

# SIMULATION
build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), str(work / "scan_shift_tb.v"),
                        str(work / "cells.v"), arguments.netlist], capture_output=True, text=True)
(work / "iverilog.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stderr[-3000:])
    fail("iverilog did not compile the netlist")
run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True, timeout=3600)
(work / "vvp.log").write_text(run.stdout + run.stderr)
if run.returncode != 0:
    fail("vvp stopped with an error")

# CHECK
# Before exactly its length in cycles a chain shows the unknown start state, and after that the pattern
# of that many cycles earlier, inverted once for each flop.
trace = (work / "scan_out.txt").read_text().split()
if len(trace) != cycles or any(len(word) != chain_count for word in trace):
    fail(f"scan_out trace has {len(trace)} of {cycles} cycles")
failures = 0
print(f"{'chain':>5} {'length':>6} {'inversions':>10} {'first known':>11}  result")
for chain, length, inversions in chains:
    column = [trace[cycle - 1][chain_count - 1 - chain] for cycle in range(1, cycles + 1)]
    known = [cycle for cycle in range(1, cycles + 1) if column[cycle - 1] in "01"]
    first_known = known[0] if known else 0
    errors = 0
    for cycle in range(1, cycles + 1):
        value = column[cycle - 1]
        if cycle <= length:
            errors += value in "01"
        else:
            expected = patterns[chain][cycle - length] ^ (inversions % 2)
            errors += value != str(expected)
    result = "pass" if errors == 0 else f"FAIL {errors} cycles wrong"
    print(f"{chain:5d} {length:6d} {inversions:10d} {first_known:11d}  {result}")
    failures += errors != 0
if failures:
    fail(f"{failures} of {chain_count} chains do not shift")
print(f"Scan shift: all {chain_count} chains shift {cycles} cycles with their length and inversion")
