#!/usr/bin/env python3
# Kit cell models from Liberty

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

LIBRARY_GLOB = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"\b\w+_ASAP7_75t_(?:R|L|SL|SRAM)\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ModelError(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for at in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[opening + 1:at]
    raise ModelError("unbalanced braces")


def top_level(text):
    """The text of a group with its nested groups cut out."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "", text)
        if shorter == text:
            return text
        text = shorter


def attribute(text, name):
    found = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;" % name, text)
    return found.group(1).strip('"').strip() if found else None


class Library:
    def __init__(self):
        self.cells = {}
        self.read_flavours = set()

    def cell(self, name):
        flavour = FLAVOURS.get(name.rsplit("_", 1)[-1])
        if not flavour:
            raise ModelError(f"{name} is not an ASAP7 cell name")
        if flavour not in self.read_flavours:
            self.read_flavours.add(flavour)
            paths = sorted(glob.glob(os.path.expandvars(LIBRARY_GLOB.format(flavour=flavour))))
            if not paths:
                raise ModelError(f"no {flavour} Liberty under $FLOW_HOME")
            for path in paths:
                text = read(path)
                for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                    self.cells.setdefault(match.group(1), (text, match.end()))
        if name not in self.cells:
            raise ModelError(f"{name} is in no {flavour} Liberty file")
        text, start = self.cells[name]
        return group_body(text, start)


def expression(text):
    """A Liberty function in Verilog syntax."""
    text = text.strip().strip('"')
    if re.search(r"[^A-Za-z0-9_ ()!*+&|^]", text):
        raise ModelError(f"cannot translate the function {text!r}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))


def event(text):
    """The event and condition of a single-pin clock, clear or preset."""
    text = text.strip()
    found = re.fullmatch(r"(!?)\s*\(?\s*(\w+)\s*\)?", text)
    if not found:
        raise ModelError(f"cannot translate the edge {text!r}")
    if found.group(1):
        return f"negedge {found.group(2)}", f"!{found.group(2)}"
    return f"posedge {found.group(2)}", found.group(2)


def pins(body):
    found = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        text = top_level(group_body(body, match.end()))
        found.append((match.group(1), attribute(text, "direction"), text))
    return found


def complete_sum(names, on_set, care_set):
    """Every prime implicant of a small function, so that X inputs give X only where needed."""
    cubes = []
    for values in itertools.product("01-", repeat=len(names)):
        points = [point for point in itertools.product((0, 1), repeat=len(names))
                  if all(value == "-" or int(value) == bit for value, bit in zip(values, point))]
        if all(point in on_set or point not in care_set for point in points) and any(p in on_set for p in points):
            cubes.append(values)
    primes = [cube for cube in cubes if not any(
        other != cube and all(a == "-" or a == b for a, b in zip(other, cube)) for other in cubes)]
    terms = []
    for cube in primes:
        literals = [("~" if value == "0" else "") + name for name, value in zip(names, cube) if value != "-"]
        terms.append("(" + (" & ".join(literals) or "1'b1") + ")")
    return " | ".join(terms) or "1'b0"


def statetable(body, node, delay):
    """A latch from a one-node statetable."""
    match = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)", body)
    inputs = match.group(1).split()
    if match.group(2).split() != [node]:
        raise ModelError(f"statetable drives {match.group(2)}, not {node}")
    table = attribute(group_body(body, match.end()).replace("\\\n", " "), "table")
    rows = []
    for row in table.split(","):
        given, _, result = (part.split() for part in row.split(":"))
        if set("".join(given)) - set("LH-") or result[0] not in "LHN":
            raise ModelError(f"cannot translate the statetable row {row.strip()!r}")
        rows.append((given, result[0]))

    # Classify every input point by its first matching row
    on_set, open_set, every = set(), set(), set()
    for point in itertools.product((0, 1), repeat=len(inputs)):
        every.add(point)
        for given, result in rows:
            if all(level == "-" or (level == "H") == bool(bit) for level, bit in zip(given, point)):
                if result != "N":
                    open_set.add(point)
                if result == "H":
                    on_set.add(point)
                break
    enable = complete_sum(inputs, open_set, every)
    data = complete_sum(inputs, on_set, open_set)
    return [f"  reg {node};", f"  always @* if ({enable}) {node} <= {delay}{data};"]


def flop(body, delay):
    match = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    state, inverse = match.groups()
    text = top_level(group_body(body, match.end()))
    clock_event, _ = event(attribute(text, "clocked_on"))
    events = [clock_event]
    branches = []
    clear, preset = attribute(text, "clear"), attribute(text, "preset")
    both = attribute(text, "clear_preset_var1")
    if clear and preset:
        value = {"L": "1'b0", "H": "1'b1"}.get(both)
        if value is None:
            raise ModelError(f"cannot translate clear_preset_var1 {both!r}")
        branches.append((f"{event(clear)[1]} && {event(preset)[1]}", value))
    for control, value in ((clear, "1'b0"), (preset, "1'b1")):
        if control:
            control_event, condition = event(control)
            events.append(control_event)
            branches.append((condition, value))
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};",
             f"  always @({' or '.join(events)}) begin"]
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= {delay}{value};")
        keyword = "else if"
    next_state = expression(attribute(text, "next_state"))
    lines.append(f"    {'else ' if branches else ''}{state} <= {delay}{next_state};")
    lines.append("  end")
    return lines


def latch(body, delay):
    match = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    state, inverse = match.groups()
    text = top_level(group_body(body, match.end()))
    enable = expression(attribute(text, "enable"))
    data = expression(attribute(text, "data_in"))
    return [f"  reg {state};", f"  wire {inverse} = ~{state};",
            f"  always @* if ({enable}) {state} <= {delay}{data};"]


def model(library, name, delay):
    if PHYSICAL_ONLY.match(name):
        return f"module {name} ();\nendmodule\n"
    body = library.cell(name)
    ports, declarations, state, lines = [], [], [], []
    if re.search(r"\bff\s*\(", body):
        state += flop(body, delay)
    elif re.search(r"\blatch\s*\(", body):
        state += latch(body, delay)
    if re.search(r"\b(ff_bank|latch_bank)\s*\(", body):
        raise ModelError(f"{name} has a register bank")
    for pin, direction, text in pins(body):
        if direction == "internal":
            node = attribute(text, "internal_node") or pin
            state += statetable(body, node, delay)
            continue
        if direction not in ("input", "output", "inout"):
            raise ModelError(f"pin {pin} of {name} has direction {direction}")
        ports.append(pin)
        declarations.append(f"  {direction} {pin};")
        if direction == "output":
            function = attribute(text, "function") or attribute(text, "state_function")
            if function is None:
                raise ModelError(f"output {pin} of {name} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join([f"module {name} ({', '.join(ports)});", *declarations, *state, *lines,
                      "endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of ASAP7 cells from the kit's Liberty.")
    parser.add_argument("output")
    parser.add_argument("cells", nargs="*", help="cell names")
    parser.add_argument("--netlist", action="append", default=[],
                        help="also model every ASAP7 cell that this Verilog file instantiates")
    parser.add_argument("--clock-to-q", type=int, default=0, metavar="PS",
                        help="delay on register and latch outputs, in ps")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("kit_cells: FAIL, FLOW_HOME is not set")

    # Collect the cell names
    names = set(arguments.cells)
    for path in arguments.netlist:
        with open(path) as handle:
            names.update(match.group(0) for match in CELL_NAME.finditer(handle.read()))
    if not names:
        sys.exit("kit_cells: FAIL, no cells to model")
    print(f"kit_cells: modelling {len(names)} cells from the ASAP7 Liberty", flush=True)

    # Translate each cell
    delay = f"#{arguments.clock_to_q} " if arguments.clock_to_q else ""
    library = Library()
    text = ["// Generated from the ASAP7 Liberty at run time", "`timescale 1ps/1ps", ""]
    try:
        for name in sorted(names):
            text.append(model(library, name, delay))
    except ModelError as error:
        sys.exit(f"kit_cells: FAIL, {error}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"kit_cells: wrote {arguments.output}")


if __name__ == "__main__":
    main()
