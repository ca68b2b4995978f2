#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
PERIOD_PS = 10000
SETTLE_PS = 1000


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def read_chains(path):
    """Chain number to [(instance, parity)] in shift order."""
    chains = {chain: [] for chain in range(CHAINS)}
    lengths = {}
    with open(path) as handle:
        for line in handle:
            header = re.match(r"#\s*chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
            if header:
                lengths[int(header.group(1))] = int(header.group(3))
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: cannot read the line {line.strip()!r}")
            chain, order, name, parity = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
            if chain not in chains or order != len(chains[chain]) or parity not in (0, 1):
                fail(f"{path}: chain {chain} position {order} is out of order")
            chains[chain].append((name, parity))
    for chain, flops in chains.items():
        if not flops:
            fail(f"{path}: chain {chain} is empty")
        if lengths.get(chain) != len(flops):
            fail(f"{path}: chain {chain} lists {len(flops)} flops against a stated length {lengths.get(chain)}")
    return chains


def read_ports(netlist):
    """Direction and width of each port of the top module wdb."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+wdb\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"{netlist} has no module wdb")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    for name in ("clk_ck", "clk_cfg", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{netlist}: wdb has no port {name}")
    return ports


def scan_flops(netlist):
    """Instance names of every SDFH flop in the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def bench(ports, chains, stimulus, cycles, dump_cycle):
    held = {"clk_ck": "clock", "clk_cfg": "clock", "test_mode": "1'b1", "scan_en": "1'b1",
            "rst_n": "1'b1", "cfg_rst_n": "1'b1", "scan_in": "scan_in"}
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "input":
            tied = "'0" if width else "1'b0"
            connections.append(f"    .{name}({held.get(name, tied)})")
        elif name == "scan_out":
            connections.append("    .scan_out(scan_out)")
    lines = [
        "`timescale 1ps/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        "  reg [7:0] scan_in = 8'b0;",
        "  wire [7:0] scan_out;",
        f"  reg [{cycles - 1}:0] stimulus [0:{CHAINS - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  wdb dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{PERIOD_PS // 2} clock = ~clock;",
        "",
        "  initial begin",
    ]
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(stimulus[chain]))
        lines.append(f"    stimulus[{chain}] = {cycles}'b{bits};")
    lines += [
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      @(negedge clock);",
        "      for (chain = 0; chain < 8; chain = chain + 1)",
        "        scan_in[chain] = stimulus[chain][cycle];",
        "      @(posedge clock);",
        f"      #{SETTLE_PS};",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        f"      if (cycle == {dump_cycle}) begin",
    ]
    for chain, flops in chains.items():
        for order, (name, _) in enumerate(flops):
            lines.append(f"        $display(\"STATE {chain} {order} %b\", dut.{escaped(name)}.QN);")
    lines += [
        "      end",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("design", nargs="?", default="build/wdb/6_final.v",
                        help="netlist (.v) or placed database (.odb)")
    parser.add_argument("--chains", default="build/wdb/scan_chains.txt")
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.work, exist_ok=True)

    # Check the tools and inputs
    for tool in ("iverilog", "vvp") + (("openroad",) if arguments.design.endswith(".odb") else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (arguments.design, arguments.chains):
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    # Write the netlist of a database
    netlist = arguments.design
    if netlist.endswith(".odb"):
        netlist = os.path.join(arguments.work, "netlist.v")
        script = os.path.join(arguments.work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {arguments.design}\nwrite_verilog {netlist}\n")
        progress(f"writing the netlist of {arguments.design}")
        run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(arguments.work, "write_netlist.log"))

    # Read the chains and the top's ports
    chains = read_chains(arguments.chains)
    ports = read_ports(netlist)
    listed = {name for flops in chains.values() for name, _ in flops}
    present = scan_flops(netlist)
    if present - listed:
        fail(f"{len(present - listed)} scan flops of the netlist are on no chain, "
             f"for example {sorted(present - listed)[0]}")
    if listed - present:
        fail(f"{len(listed - present)} chain flops are not scan flops of the netlist, "
             f"for example {sorted(listed - present)[0]}")
    longest = max(len(flops) for flops in chains.values())
    progress(f"{netlist}: {sum(len(flops) for flops in chains.values())} flops in {CHAINS} chains, "
             f"{min(len(flops) for flops in chains.values())} to {longest} long")

    # Model the kit cells with a small clock-to-output delay. Without it,
    # flops behind deeper clock buffers would take the new value of the
    # flop before them in a zero-delay simulation.
    cells = os.path.join(arguments.work, "kit_cells.v")
    run([sys.executable, "scripts/kit_cells.py", "--clock-to-q", "10", "--netlist", netlist, cells],
        os.path.join(arguments.work, "kit_cells.log"))

    # Shift each chain's pattern in twice its longest length, and read every
    # flop once all chains are full
    cycles = 2 * longest + 16
    dump_cycle = longest + 8
    generator = random.Random(arguments.seed)
    stimulus = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in range(CHAINS)}
    testbench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(testbench, "w") as handle:
        handle.write(bench(ports, chains, stimulus, cycles, dump_cycle))

    # Compile and run
    progress(f"compiling with Icarus ({cycles} shift cycles at {PERIOD_PS // 1000} ns)")
    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    models = [os.path.join("rtl/models", name) for name in sorted(os.listdir("rtl/models")) if name.endswith(".v")]
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", testbench, cells, netlist, *models],
        os.path.join(arguments.work, "compile.log"))
    progress("shifting")
    log = os.path.join(arguments.work, "simulation.log")
    run(["vvp", "-n", simulation], log)

    # Compare scan_out and the flop states with the pattern
    outputs = {}
    states = {}
    done = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["OUT"]:
                outputs[int(fields[1])] = fields[2][::-1]
            elif fields[:1] == ["STATE"]:
                states[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields[:1] == ["DONE"]:
                done = True
    if not done or len(outputs) != cycles:
        fail(f"the simulation stopped early, see {log}")

    broken = 0
    for chain, flops in chains.items():
        length = len(flops)
        parity = length % 2
        compared = 0
        output_misses = []
        for cycle in range(length - 1, cycles):
            expected = str(stimulus[chain][cycle - length + 1] ^ parity)
            seen = outputs[cycle][chain]
            compared += 1
            if seen != expected:
                output_misses.append(f"cycle {cycle} saw {seen} for {expected}")
        state_misses = []
        for order, (name, flop_parity) in enumerate(flops):
            expected = str(stimulus[chain][dump_cycle - order] ^ flop_parity)
            seen = states.get((chain, order))
            if seen != expected:
                state_misses.append(f"{name} (position {order}) holds {seen} for {expected}")
        verdict = "flushes" if not output_misses and not state_misses else "BROKEN"
        print(f"  chain {chain}: {length:5d} flops, {compared} bits at scan_out[{chain}], "
              f"{len(output_misses)} wrong, {len(state_misses)} flops wrong, {verdict}")
        for miss in (output_misses[:3] + state_misses[:3]):
            print(f"    {miss}")
        if output_misses or state_misses:
            broken += 1
    if broken:
        fail(f"{broken} of {CHAINS} chains do not flush")
    print(f"scan_shift: PASS, {CHAINS} chains flush with the expected inversion")


if __name__ == "__main__":
    main()
