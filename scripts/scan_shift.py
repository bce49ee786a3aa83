#!/usr/bin/env python3
"""Shift simulation of the stitched scan chains in a gate-level netlist."""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.dont_write_bytecode = True

from scan import cells, netlist  # noqa: E402

HEADER = re.compile(r"chain (\d+) clock (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")
MEMBER = re.compile(r"  (\S+)$")
SCAN_CELL = re.compile(r"^SDFH")
TREE_BUFFER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CHAIN_CLOCKS = {**{index: "aclk" for index in range(7)}, 7: "rclk"}
SNAPSHOTS = 16
EXTRA_CYCLES = 8


class CheckError(Exception):
    pass


def plain_name(name):
    """Instance name without Verilog or database escapes."""
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, clock, port_in, port_out, length = header.groups()
            index = int(index)
            if index != len(chains) or int(port_in) != index or int(port_out) != index:
                raise CheckError(f"{path}:{number}: chain {index} out of order or on other ports")
            chains.append({"index": index, "clock": clock, "length": int(length), "members": []})
        elif member and chains:
            chains[-1]["members"].append(plain_name(member.group(1)))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def check_structure(chains, design, results):
    scan_registers = {name for name, cell in design.instances.items() if SCAN_CELL.match(cell)}
    listed = set()
    for chain in chains:
        members = chain["members"]
        problems = []
        if len(members) != chain["length"]:
            problems.append(f"header says length {chain['length']}, {len(members)} registers listed")
        missing = [name for name in members if name not in design.instances]
        if missing:
            problems.append(f"{len(missing)} not in the netlist, first {missing[0]}")
        other = [name for name in members if name in design.instances and name not in scan_registers]
        if other:
            problems.append(f"{len(other)} not SDFH cells, first {other[0]} ({design.instances[other[0]]})")
        repeated = [name for name in members if name in listed]
        if repeated or len(set(members)) != len(members):
            problems.append("a register is listed twice")
        listed.update(members)
        results.add(f"chain {chain['index']} registers", not problems, "; ".join(problems))

    unlisted = sorted(scan_registers - listed)
    results.add("every SDFH register is in a chain", not unlisted,
                f"{len(unlisted)} registers in no chain, first {unlisted[0] if unlisted else ''}")

    width = design.port_width("scan_in")
    results.add("one chain per scan_in bit", width == len(chains),
                f"scan_in has {width} bits, the file has {len(chains)} chains")


def clock_port(design, drivers, net):
    """Clock port behind a net, through tree buffers and clock gates; None if another cell drives it."""
    for _ in range(64):
        if net in ("aclk", "rclk"):
            return net
        if net not in drivers:
            return None
        name = drivers[net]
        cell = design.instances[name]
        if CLOCK_GATE.match(cell):
            net = design.pins[name].get("CLK")
        elif TREE_BUFFER.match(cell):
            net = design.pins[name].get("A")
        else:
            return None
    return None


def check_clocks(chains, design, results):
    drivers = {}
    for name, pins in design.pins.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    for chain in chains:
        want = CHAIN_CLOCKS.get(chain["index"])
        found = {}
        for name in chain["members"]:
            if name not in design.instances:
                continue
            clock = clock_port(design, drivers, design.pins[name].get("CLK"))
            found.setdefault(clock or "no clock port", []).append(name)
        others = {clock: names for clock, names in found.items() if clock != want}
        detail = ", ".join(f"{len(names)} on {clock}, first {names[0]}" for clock, names in sorted(others.items()))
        if chain["clock"] != want:
            detail = f"header says {chain['clock']}; " + detail
        results.add(f"chain {chain['index']} clock {want}",
                    want is not None and not others and chain["clock"] == want and want in found,
                    detail or f"no register traced to {want}")


def expected_out(bits, length, cycle):
    """scan_out sampled before clock edge 'cycle', None while the chain fills."""
    if cycle < length:
        return None
    return bits[cycle - length] ^ (length & 1)


def expected_state(bits, position, cycle):
    """QN of the register at 'position' from scan_in, sampled before edge 'cycle'."""
    return bits[cycle - 1 - position] ^ ((position + 1) & 1)


def write_bench(path, chains, design, cycles, snapshots, patterns, stimulus_file):
    count = len(chains)
    widest = max(1, max(len(chain["members"]) for chain in chains))
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clock = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (count - 1),
        "  wire [%d:0] scan_out;" % (count - 1),
        "",
    ]

    # tie-offs and clocks
    connections = []
    for port, direction, width in design.ports:
        if port in ("aclk", "rclk"):
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
    for clock in ("aclk", "rclk", "scan_en", "scan_in", "scan_out"):
        if design.port_width(clock) == 0:
            raise CheckError(f"netlist has no port {clock}")
    lines.append("")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")

    # register states in chain order, position 0 next to scan_in
    for chain in chains:
        k = chain["index"]
        members = chain["members"]
        if not members:
            continue
        references = [f"dut.\\{name} .QN" for name in reversed(members)]
        lines.append(f"  wire [{len(members) - 1}:0] state_{k} = {{")
        lines.append(",\n".join("    " + reference for reference in references))
        lines.append("  };")
    lines.append("")

    # stimulus rows hold scan_in, the expected scan_out and the bits to compare
    lines += [
        f"  localparam int CYCLES = {cycles};",
        f"  logic [{3 * count - 1}:0] stimulus [0:CYCLES-1];",
        f"  int mismatches [0:{count - 1}];",
        f"  int state_errors [0:{count - 1}];",
        "",
        "  always #5 clock = ~clock;",
        "",
        f"  task automatic check_state(int chain, int cycle, logic [{widest - 1}:0] seen, logic [{widest - 1}:0] expected,",
        "                             int length);",
        "    for (int position = 0; position < length; position++)",
        "      if (seen[position] !== expected[position]) begin",
        "        if (state_errors[chain] == 0)",
        "          $display(\"STATE %0d %0d %0d %b %b\", chain, cycle, position, seen[position], expected[position]);",
        "        state_errors[chain]++;",
        "      end",
        "  endtask",
        "",
        "  initial begin",
        f"    $readmemh(\"{stimulus_file}\", stimulus);",
        f"    for (int k = 0; k < {count}; k++) begin",
        "      mismatches[k] = 0;",
        "      state_errors[k] = 0;",
        "    end",
        "",
        "    // Inputs change and outputs are sampled while the clock is low.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      logic [%d:0] expected;" % (count - 1),
        "      logic [%d:0] checked;" % (count - 1),
        f"      {{scan_in, expected, checked}} = stimulus[cycle];",
        f"      for (int k = 0; k < {count}; k++)",
        "        if (checked[k] && scan_out[k] !== expected[k]) begin",
        "          if (mismatches[k] == 0)",
        "            $display(\"OUT %0d %0d %b %b\", k, cycle, scan_out[k], expected[k]);",
        "          mismatches[k]++;",
        "        end",
    ]
    for cycle in snapshots:
        calls = []
        for chain in chains:
            k = chain["index"]
            length = len(chain["members"])
            if length == 0:
                continue
            bits = patterns[k]
            value = 0
            for position in range(length):
                value |= expected_state(bits, position, cycle) << position
            calls.append(f"        check_state({k}, cycle, state_{k}, {length}'h{value:x}, {length});")
        lines.append(f"      if (cycle == {cycle}) begin")
        lines += calls
        lines.append("      end")
    lines += [
        "      @(posedge clock);",
        "      @(negedge clock);",
        "    end",
        "",
        f"    for (int k = 0; k < {count}; k++)",
        "      $display(\"CHAIN %0d %0d %0d\", k, mismatches[k], state_errors[k]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def write_stimulus(path, chains, cycles, patterns):
    count = len(chains)
    digits = (3 * count + 3) // 4
    rows = []
    for cycle in range(cycles):
        scan_in = expected = checked = 0
        for chain in chains:
            k = chain["index"]
            scan_in |= patterns[k][cycle] << k
            value = expected_out(patterns[k], chain["length"], cycle)
            if value is not None:
                expected |= value << k
                checked |= 1 << k
        rows.append(f"{(scan_in << 2 * count) | (expected << count) | checked:0{digits}x}")
    path.write_text("\n".join(rows) + "\n")


def simulate(args, chains, design, results):
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    model_file = build / "cell_models.v"
    cells.write_models(design.cell_types(), design.pinless_cells(), model_file, ROOT / "build" / "scan" / "liberty",
                       ROOT / "models")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {chain["index"]: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    first = longest + 1
    step = max(1, (cycles - first) // SNAPSHOTS)
    snapshots = sorted({min(cycles - 1, first + step * index) for index in range(SNAPSHOTS)})

    stimulus = build / "stimulus.hex"
    bench = build / "scan_shift_tb.sv"
    write_stimulus(stimulus, chains, cycles, patterns)
    write_bench(bench, chains, design, cycles, snapshots, patterns, stimulus)

    program = build / "scan_shift_tb.vvp"
    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", str(model_file),
               str(args.netlist), str(bench)]
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")

    sim_log = build / "sim.log"
    try:
        with open(sim_log, "w") as log:
            status = subprocess.run(["vvp", "-n", str(program)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation exceeded {args.timeout} s, see {sim_log}")
    if status != 0:
        raise CheckError(f"vvp ended with status {status}, see {sim_log}")

    first_out = {}
    first_state = {}
    totals = {}
    done = False
    for line in sim_log.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT":
            first_out[int(fields[1])] = fields[2:]
        elif fields[0] == "STATE":
            first_state[int(fields[1])] = fields[2:]
        elif fields[0] == "CHAIN":
            totals[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "DONE":
            done = True
    if not done or len(totals) != len(chains):
        raise CheckError(f"simulation did not finish, see {sim_log}")

    for chain in chains:
        k = chain["index"]
        out_errors, state_errors = totals[k]
        detail = ""
        if k in first_out:
            cycle, seen, wanted = first_out[k]
            detail = (f"{out_errors} of {cycles - chain['length']} bits wrong, first at cycle {cycle} "
                      f"(scan_out {seen}, expected {wanted})")
        results.add(f"chain {k} shifts through {chain['length']} registers, "
                    f"{'inverted' if chain['length'] & 1 else 'not inverted'}", out_errors == 0, detail)
        detail = ""
        if k in first_state:
            cycle, position, seen, wanted = first_state[k]
            name = chain["members"][int(position)]
            detail = (f"{state_errors} wrong states, first at cycle {cycle} position {position} "
                      f"({name}: QN {seen}, expected {wanted})")
        results.add(f"chain {k} register order", state_errors == 0 and chain["members"] != [], detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan" / "run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            print("0 passed, 1 failed")
            return 1

    results = Results()
    try:
        chains = read_chains(args.chains)
        if not args.netlist.is_file():
            raise CheckError(f"no netlist {args.netlist}")
        design = netlist.read(args.netlist)
        check_structure(chains, design, results)
        check_clocks(chains, design, results)
        simulate(args, chains, design, results)
    except (CheckError, cells.ModelError, netlist.ParseError) as error:
        results.add("scan shift check ran", False, str(error))

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
