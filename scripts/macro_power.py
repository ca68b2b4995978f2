#!/usr/bin/env python3
# Macro power by pin

import json
import os
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"macro_power: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


# Read the clock pins' energy per edge in pJ from a macro's Liberty
def clock_energy(library):
    text = read(library)
    energy = {}
    for pin in ("rclk", "wclk"):
        found = re.search(r"pin\(%s\)\s*\{(.*?)\n    \}" % pin, text, re.S)
        if not found:
            fail(f"{library} has no pin {pin}")
        edges = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]*)\"\)", found.group(1))
            if not table:
                fail(f"{library} has no {edge} on {pin}")
            values = {float(value) for value in table.group(1).split(",")}
            if len(values) != 1:
                fail(f"{library} gives {pin} an energy that depends on slew, which is not handled")
            edges[edge] = values.pop()
        energy[pin] = edges
    return energy


# Read the pin activities: toggles per second and the share of time high
def activities(path):
    table = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = pattern.fullmatch(line)
        if not found:
            fail(f"{path}:{number} cannot be parsed: {line}")
        table[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not table:
        fail(f"{path} holds no activity")
    return table


def main():
    run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/wdb")
    limits = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/wdb.limits.toml")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    print(f"macro_power: reading {run}")

    # Figures of the run
    report = json.loads(read(run / "report.json"))
    try:
        figures = report["checks"]["power"]["figures"]
        window_ns = figures["workload_ns"]["value"]
        macro_mw = figures["macro_power_mw"]["value"]
        total_mw = figures["power_mw"]["value"]
    except KeyError as missing:
        fail(f"{run / 'report.json'} has no power figure {missing}")
    added = tomllib.loads(read(limits)).get("power", {}).get("macro_mw", {})
    activity = activities(run / "activity/activity.tcl")
    clock = activity.get("clk_ck")
    if clock is None:
        fail("no activity on clk_ck")
    frequency = clock[0] / 2.0
    cycles = window_ns * 1e-9 * frequency
    print(f"macro_power: workload {window_ns:.1f} ns, clk_ck {frequency / 1e6:.1f} MHz, {cycles:.0f} cycles")

    # Each macro's power from the run's instance table
    macros = {}
    for number, line in enumerate(read(run / "power/instances.tsv").splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"power/instances.tsv:{number} cannot be parsed")
        if fields[1].startswith("fakeregfile"):
            macros[fields[0]] = (fields[1], *[float(field) * 1e3 for field in fields[2:5]])
    if not macros:
        fail("power/instances.tsv lists no macro")
    energies = {cell: clock_energy(kit / f"{cell}.lib") for cell in {entry[0] for entry in macros.values()}}

    print()
    print(f"{'macro':46} {'clock':>6} {'other':>6} {'leak':>6} {'added':>6} "
          f"{'read':>6} {'write':>6} {'rclk':>6} {'wclk':>6} {'gated':>6}")
    print(f"{'':46} {'mW':>6} {'mW':>6} {'mW':>6} {'mW':>6} {'cycles':>6} {'cycles':>6} "
          f"{'edges':>6} {'edges':>6} {'mW':>6}")
    totals = dict.fromkeys(("clock", "other", "leakage", "added", "gated", "reads", "writes"), 0.0)
    for name in sorted(macros):
        cell, internal, switching, leakage = macros[name]
        clock_mw = 0.0
        gated_mw = 0.0
        edges = {}
        enabled = {}
        for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            for needed in (pin, enable):
                if f"{name}.{needed}" not in activity:
                    fail(f"no activity on {name}.{needed}")
            rate = activity[f"{name}.{pin}"][0]
            per_edge = sum(energies[cell][pin].values()) / 2.0
            clock_mw += rate * per_edge * 1e-9
            share = activity[f"{name}.{enable}"][1]
            enabled[pin] = share * cycles
            edges[pin] = rate * window_ns * 1e-9
            gated_mw += 2.0 * frequency * share * per_edge * 1e-9
        other = internal - clock_mw + switching
        if cell not in added:
            fail(f"the specification's limits give {cell} no macro_mw")
        extra = float(added[cell])
        print(f"{name:46} {clock_mw:6.2f} {other:6.3f} {leakage:6.3f} {extra:6.2f} "
              f"{enabled['rclk']:6.0f} {enabled['wclk']:6.0f} {edges['rclk']:6.0f} {edges['wclk']:6.0f} {gated_mw:6.2f}")
        for key, value in (("clock", clock_mw), ("other", other), ("leakage", leakage), ("added", extra),
                           ("gated", gated_mw), ("reads", enabled["rclk"]), ("writes", enabled["wclk"])):
            totals[key] += value

    # Totals and the macro power with every port clocked only when enabled
    summed = totals["clock"] + totals["other"] + totals["leakage"] + totals["added"]
    predicted = totals["gated"] + totals["other"] + totals["leakage"] + totals["added"]
    print()
    print(f"macro_power: {len(macros)} macros, clock pins {totals['clock']:.2f} mW, other pins {totals['other']:.2f} mW, "
          f"leakage {totals['leakage']:.2f} mW, added by the limits {totals['added']:.2f} mW")
    print(f"macro_power: sum {summed:.2f} mW against the run's macro power {macro_mw:.2f} mW (total {total_mw:.2f} mW)")
    print(f"macro_power: enabled port cycles, reads {totals['reads']:.0f}, writes {totals['writes']:.0f}, "
          f"of {2 * len(macros) * cycles:.0f} port cycles")
    print(f"macro_power: clock pins gated by their enables {totals['gated']:.2f} mW, "
          f"macro power {predicted:.2f} mW")
    if abs(summed - macro_mw) > 0.01 * macro_mw:
        fail(f"the pins sum to {summed:.2f} mW, more than 1% from the run's {macro_mw:.2f} mW")
    print("macro_power: done")


main()
