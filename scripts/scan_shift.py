#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain at once, in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOPS = {"tile": "nlc_tile", "top": "nlc_top"}

SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# Netlist export and cell models

def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}:\n" + "\n".join(tail))


def export_netlist(database, out_dir, name, liberty=()):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    script = os.path.join(out_dir, f"{name}_export.tcl")
    netlist = os.path.join(out_dir, f"{name}.v")
    with open(script, "w") as handle:
        for lib in liberty:
            handle.write(f"read_liberty {{{lib}}}\n")
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n")
        handle.write(f"write_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run_logged(["openroad", "-exit", "-no_init", "-threads", "1", script],
               os.path.join(out_dir, f"{name}_export.log"), 600)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


def netlists_from_args(args, out_dir):
    netlists = []
    for index, database in enumerate(args.db):
        netlists.append(export_netlist(database, out_dir, f"netlist{index}", args.liberty))
    for path in args.netlist:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        netlists.append(os.path.abspath(path))
    if not netlists:
        raise CheckError("no netlist and no database given")
    return netlists


def build_models(netlists, out_dir):
    models = os.path.join(out_dir, "cell_models.v")
    run_logged([sys.executable, os.path.join(ROOT, "tests/models/asap7_models.py"), "--out", models, *netlists],
               os.path.join(out_dir, "cell_models.log"), 300)
    return models


# Structural netlist reader

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.sinks = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression_bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression.strip("{} \n").split(","):
            bits += expression_bits(module, part)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1))
        return [f"1'b{d}" for d in digits.rjust(width, "0")[-width:]]
    selected = re.fullmatch(r"(\\\S+\s|\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
    if expression.startswith("\\") and not selected:
        return [identifier(expression)]
    if selected:
        name, high, low = identifier(selected.group(1)), int(selected.group(2)), selected.group(3)
        return bit_names(name, high, int(low)) if low is not None else [f"{name}[{high}]"]
    if expression in module.ranges:
        return bit_names(expression, *module.ranges[expression])
    return [expression]


def read_netlists(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += strip_comments(handle.read()) + "\n"
    modules = {}
    pattern = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
    for match in pattern.finditer(text):
        module = Module(identifier(match.group(1)))
        module.body = match.group(3)
        module.port_order = [identifier(p) for p in (match.group(2) or "").split(",") if p.strip()]
        modules[module.name] = module
    for module in modules.values():
        parse_declarations(module)
    for module in modules.values():
        parse_instances(module, modules)
    return modules


def parse_declarations(module):
    statements = module.body.split(";")
    declarations = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:signed\s*)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
    deferred = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declared = declarations.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                name = identifier(name.split("=")[0])
                if not name:
                    continue
                if high is not None:
                    module.ranges[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    module.ports[name] = kind
            continue
        deferred.append(statement)
    module.port_bits = {}
    for name, direction in module.ports.items():
        bits = bit_names(name, *module.ranges[name]) if name in module.ranges else [name]
        module.port_bits[name] = bits
    module.output_bits = {bit for name, d in module.ports.items() if d == "output" for bit in module.port_bits[name]}
    module.deferred = deferred


def parse_instances(module, modules):
    instance_pattern = re.compile(r"^(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", re.S)
    for statement in module.deferred:
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                add_instance(module, "assign", f"assign {target}", {"A": [source]}, {"Y": [target]})
            continue
        if statement.startswith(("timescale", "`", "parameter", "localparam", "defparam")):
            continue
        instance = instance_pattern.match(statement)
        if not instance:
            raise CheckError(f"{module.name}: unread statement: {statement[:120]}")
        cell, name, connections = identifier(instance.group(1)), identifier(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.\s*(\\\S+|\w+)\s*\(([^()]*)\)", connections):
            pins[identifier(pin)] = expression_bits(module, expression)
        inputs, outputs = {}, {}
        if cell in modules:
            child = modules[cell]
            for pin, bits in pins.items():
                if pin not in child.ports:
                    raise CheckError(f"{module.name}/{name}: {cell} has no port {pin}")
                child_bits = bit_names(pin, *child.ranges[pin]) if pin in child.ranges else [pin]
                if len(child_bits) != len(bits):
                    raise CheckError(f"{module.name}/{name}: {len(bits)} bits on {pin}, {len(child_bits)} expected")
                side = outputs if child.ports[pin] == "output" else inputs
                for child_bit, bit in zip(child_bits, bits):
                    side[child_bit] = [bit]
        else:
            for pin, bits in pins.items():
                side = outputs if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") else inputs
                side[pin] = bits
        add_instance(module, cell, name, inputs, outputs)


def add_instance(module, cell, name, inputs, outputs):
    index = len(module.instances)
    module.instances.append((cell, name, inputs, outputs))
    for pin, bits in inputs.items():
        for bit in bits:
            module.sinks.setdefault(bit, []).append((index, pin))


def flop_count(modules, name, memo):
    if name not in memo:
        module = modules[name]
        total = 0
        for cell, _, _, _ in module.instances:
            if cell in modules:
                total += flop_count(modules, cell, memo)
            elif ANY_FLOP.match(cell):
                total += 1
        memo[name] = total
    return memo[name]


# Chain tracing

def next_stops(modules, module, net):
    """Scan inputs, scan ports of submodules and scan outputs reached through buffers and the scan gates."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.output_bits and current.startswith("scan_out"):
            stops.append(("port", current, inverted))
        for index, pin in module.sinks.get(current, []):
            cell, name, _, outputs = module.instances[index]
            if cell in modules:
                if pin.startswith("scan_in"):
                    stops.append(("segment", index, pin, inverted))
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                pending.append((outputs["Y"][0], inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((outputs["Y"][0], inverted ^ 1))
            elif name.startswith(("scan_in_gate", "scan_out_gate")) and pin == "A":
                # the top's ANDs with scan_en, behind scan_in and ahead of scan_out
                pending.append((outputs["Y"][0], inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", index, inverted))
    return stops


def trace_chain(modules, module, start, memo):
    """Flops in shift order, inversions, and the output port that ends the chain."""
    key = (module.name, start)
    if key in memo:
        return memo[key]
    flops, inversions, net = [], 0, start
    limit = flop_count(modules, module.name, memo.setdefault("counts", {})) + 1
    while True:
        stops = next_stops(modules, module, net)
        if len(stops) != 1:
            where = f"{module.name}: after {flops[-1] if flops else start}"
            if not stops:
                raise CheckError(f"{where}: the chain reaches no scan input and no output port")
            raise CheckError(f"{where}: the chain fans out to {len(stops)} places: {stops[:4]}")
        stop = stops[0]
        inversions += stop[-1]
        if stop[0] == "port":
            memo[key] = (flops, inversions, stop[1])
            return memo[key]
        if stop[0] == "flop":
            cell, name, _, outputs = module.instances[stop[1]]
            flops.append(name)
            inversions += 1
            if "QN" not in outputs:
                raise CheckError(f"{module.name}/{name}: QN is not connected")
            net = outputs["QN"][0]
        else:
            cell, name, _, outputs = module.instances[stop[1]]
            inner, inner_inversions, end_port = trace_chain(modules, modules[cell], stop[2], memo)
            flops += [f"{name}/{flop}" for flop in inner]
            inversions += inner_inversions
            if end_port not in outputs:
                raise CheckError(f"{module.name}/{name}: {end_port} is not connected")
            net = outputs[end_port][0]
        if len(flops) > limit:
            raise CheckError(f"{module.name}: the chain from {start} loops")


def trace_all(modules, top):
    if "scan_in" not in top.port_bits or "scan_out" not in top.port_bits:
        raise CheckError(f"{top.name} has no scan_in or scan_out port")
    chains = []
    memo = {}
    for index, start in enumerate(reversed(top.port_bits["scan_in"])):
        flops, inversions, end = trace_chain(modules, top, start, memo)
        expected_end = f"scan_out[{index}]" if "scan_out" in top.ranges else "scan_out"
        if end != expected_end:
            raise CheckError(f"chain from {start} ends at {end}, not at {expected_end}")
        chains.append({"start": start, "end": end, "flops": flops, "inversions": inversions})
    return chains


# Simulation

def testbench(top, chains, cycles, pattern_file, out_file):
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name in top.port_order:
        direction = top.ports[name]
        width = ""
        if name in top.ranges:
            width = "[{}:{}] ".format(*top.ranges[name])
        if direction == "input":
            value = "1'b0" if name == "clk" else ("1'b1" if name == "scan_en" else "0")
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    scan_width = len(top.port_bits["scan_in"])
    lines += [
        f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out_file;",
        f"  {top.name} dut ({', '.join(connections)});",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    out_file = $fopen(\"{out_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      @(posedge clk);",
        "      #1 $fdisplay(out_file, \"%b\", scan_out);",
        "    end",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def first_known(values):
    for edge, value in enumerate(values, start=1):
        if value in "01":
            return edge
    return None


def find_shift(values, pattern):
    """Edge count and polarity at which the pattern appears whole, if anywhere."""
    for length in range(1, len(values)):
        window = range(length, len(values) + 1)
        for polarity in (0, 1):
            if all(values[edge - 1] == str(pattern[edge - length] ^ polarity) for edge in window):
                if len(window) >= 16:
                    return length, polarity
    return None


def judge_chain(index, chain, values, pattern):
    length = len(chain["flops"])
    polarity = chain["inversions"] % 2
    known = first_known(values)
    expected = [str(pattern[edge - length] ^ polarity) for edge in range(length, len(values) + 1)]
    observed = values[length - 1:]
    wrong = sum(1 for a, b in zip(expected, observed) if a != b)
    detail = (f"{length} flops, {chain['inversions'] - length} inverters outside the flops, "
              f"output {'inverted' if polarity else 'true'}, first known output after edge {known}, "
              f"{len(expected) - wrong} of {len(expected)} bits right")
    if known == length and wrong == 0:
        return True, f"PASS chain {index} ({chain['start']} -> {chain['end']}): {detail}"
    found = find_shift(values, pattern)
    if found:
        detail += f"; the pattern leaves after {found[0]} edges, {'inverted' if found[1] else 'true'}"
    else:
        detail += "; the pattern is not found at scan_out"
    return False, f"FAIL chain {index} ({chain['start']} -> {chain['end']}): {detail}"


def compare_report(path, chains):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    listed = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) \S+ -> \S+ (\d+) flops", line)
            if header:
                current = int(header.group(1))
                listed[current] = []
            elif line.startswith("  ") and current is not None:
                listed[current].append(line.strip().replace("\\", ""))
            else:
                raise CheckError(f"{path}: unread line: {line.strip()}")
    results = []
    for index, chain in enumerate(chains):
        names = listed.get(index)
        if names is None:
            results.append((False, f"FAIL report chain {index}: not in {path}"))
            continue
        first_difference = next((i for i, (a, b) in enumerate(zip(names, chain["flops"])) if a != b), None)
        if len(names) == len(chain["flops"]) and first_difference is None:
            results.append((True, f"PASS report chain {index}: the netlist order equals the stitch report"))
        else:
            results.append((False, f"FAIL report chain {index}: {len(names)} flops listed, {len(chain['flops'])} in the netlist, "
                                   f"first difference at position {first_difference}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--db", action="append", default=[], help="database to export, the level's own first")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="read before exporting, for macro buses")
    parser.add_argument("--chains", help="the flow's chain report, compared flop by flop")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=64, help="pattern bits checked after the longest chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    results = []
    try:
        netlists = netlists_from_args(args, args.out)
        modules = read_netlists(netlists)
        top_name = TOPS[args.level]
        if top_name not in modules:
            raise CheckError(f"no module {top_name} in {' '.join(netlists)}")
        top = modules[top_name]

        # Chains from the netlist
        chains = trace_all(modules, top)
        total = flop_count(modules, top_name, {})
        on_chains = [flop for chain in chains for flop in chain["flops"]]
        lengths = [len(chain["flops"]) for chain in chains]
        print(f"scan_shift: {top_name}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{len(on_chains)} of {total} flops on chains")
        unique = len(set(on_chains)) == len(on_chains)
        results.append((len(on_chains) == total and unique,
                        f"{'PASS' if len(on_chains) == total and unique else 'FAIL'} coverage: "
                        f"{len(on_chains)} of {total} flops on chains, {len(on_chains) - len(set(on_chains))} on two"))
        if args.chains:
            results += compare_report(args.chains, chains)

        # Patterns, one random stream per chain
        cycles = max(lengths) + args.extra
        patterns = []
        for index in range(len(chains)):
            stream = random.Random(1000 + index)
            patterns.append([stream.randint(0, 1) for _ in range(cycles)])
        pattern_file = os.path.join(args.out, "pattern.mem")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
        out_file = os.path.join(args.out, "scan_out.txt")
        bench = os.path.join(args.out, "scan_shift_tb.v")
        with open(bench, "w") as handle:
            handle.write(testbench(top, chains, cycles, pattern_file, out_file))

        # Icarus
        models = build_models(netlists, args.out)
        simulation = os.path.join(args.out, "scan_shift.vvp")
        if os.path.exists(out_file):
            os.remove(out_file)
        compile_started = time.time()
        run_logged(["iverilog", "-s", "scan_shift_tb", "-o", simulation, bench, models, *netlists],
                   os.path.join(args.out, "iverilog.log"), args.timeout)
        run_started = time.time()
        run_logged(["vvp", "-n", simulation], os.path.join(args.out, "vvp.log"), args.timeout)
        print(f"scan_shift: {cycles} shift cycles at 10 ns, compile {run_started - compile_started:.0f} s, "
              f"simulation {time.time() - run_started:.0f} s")

        with open(out_file) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
            raise CheckError(f"{out_file}: {len(rows)} rows of {cycles} expected")
        for index, chain in enumerate(chains):
            values = [row[len(chains) - 1 - index].lower() for row in rows]
            results.append(judge_chain(index, chain, values, patterns[index]))
    except CheckError as error:
        results.append((False, f"FAIL scan_shift: {error}"))

    for _, line in results:
        print(line)
    failed = sum(1 for ok, _ in results if not ok)
    print(f"scan_shift: {len(results) - failed} passed, {failed} failed, {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
