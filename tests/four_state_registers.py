import argparse
import json
import re
import sys
from pathlib import Path

ASYNC_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SYNC_RESET = {"$sdff", "$sdffe", "$sdffce"}
NO_RESET = {"$dff", "$dffe"}
FLOPS = ASYNC_RESET | SYNC_RESET | NO_RESET


def fail(message):
    print(f"REGISTERS FAIL {message}")
    sys.exit(1)


def read_design(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    modules = json.loads(path.read_text()).get("modules", {})
    if "adonara_sc" not in modules:
        fail(f"no flat adonara_sc in {path}")
    return modules["adonara_sc"]


# the register of each flop: read_slang names a flop $driver$NAME, an array word or a part of a vector
# $driver$NAME[i] or $driver$NAME[j:i], and memory_map a word $memory\NAME[i]$N
def read_registers(design):
    registers = {}
    for cell_name, cell in design["cells"].items():
        kind = cell["type"]
        if "dff" not in kind and "latch" not in kind and not kind.startswith("$mem"):
            continue
        if kind not in FLOPS:
            fail(f"cell {cell_name} of type {kind} is no flip-flop this check knows")
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        else:
            word = re.match(r"^\$memory\\(.+\[\d+\])\$\d+$", cell_name)
            if not word:
                fail(f"flop {cell_name} has no register name")
            name = word.group(1)
        if name in registers:
            fail(f"register {name} has two flops")
        registers[name] = locate(design, name, cell["connections"]["Q"])
    if not registers:
        fail("no registers in the design")
    return registers


# the bits of a register within its net, which keeps its name through opt_dff
def locate(design, name, bits):
    for net in (name, re.sub(r"\[\d+(:\d+)?\]$", "", name)):
        if net in design["netnames"]:
            net_bits = design["netnames"][net]["bits"]
            if all(bit in net_bits for bit in bits):
                return net, [net_bits.index(bit) for bit in bits]
    fail(f"register {name} has no net of its name")


# a register is reset when any of its bits is, after opt_dff has folded the reset multiplexers into the flops. A
# synchronous reset counts only when its net is named as a reset, since opt_dff folds any constant that a
# multiplexer selects, data or not.
RESET_NAME = re.compile(r"(rst|reset)[^.]*$")


def reset_kinds(design, registers):
    names = {}
    for net, value in design["netnames"].items():
        if not net.startswith("$"):
            for bit in value["bits"]:
                names.setdefault(bit, []).append(net)
    driver = {}
    for cell in design["cells"].values():
        kind = cell["type"]
        if kind in SYNC_RESET:
            reset_nets = names.get(cell["connections"]["SRST"][0], [])
            if not any(RESET_NAME.search(net) for net in reset_nets):
                kind = "$dff"
        if kind in FLOPS:
            for bit in cell["connections"]["Q"]:
                driver[bit] = kind
    kinds = {}
    for name, (net, offsets) in registers.items():
        if net not in design["netnames"]:
            fail(f"net {net} of register {name} is lost after opt_dff")
        net_bits = design["netnames"][net]["bits"]
        types = {driver[net_bits[offset]] for offset in offsets if net_bits[offset] in driver}
        if types & (ASYNC_RESET | SYNC_RESET):
            kinds[name] = "reset"
        elif types:
            kinds[name] = "none"
        else:
            kinds[name] = "constant"
    return kinds


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# a pattern with * leaves out only registers without reset, and a register with reset only when named in full
def read_datapath(path, kinds):
    if not path.is_file():
        fail(f"no datapath list {path}")
    left_out = set()
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number} has a pattern but no reason")
        regex = pattern_regex(fields[0])
        matched = [name for name in kinds if regex.match(name) and (kinds[name] != "reset" or name == fields[0])]
        if not matched:
            fail(f"{path}:{number} {fields[0]} matches no register it may leave out")
        left_out.update(matched)
    return left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", type=Path, required=True)
    parser.add_argument("--resets", type=Path, required=True)
    parser.add_argument("--datapath", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    registers = read_registers(read_design(args.registers))
    kinds = reset_kinds(read_design(args.resets), registers)
    datapath = read_datapath(args.datapath, kinds)

    # each register is checked at the end of reset and again after the release, unless the datapath list leaves
    # it out
    in_reset = [name for name in sorted(registers) if kinds[name] == "reset" or
                (kinds[name] == "none" and name not in datapath)]
    released = [name for name in in_reset if name not in datapath]
    constant = [name for name in registers if kinds[name] == "constant"]

    lines = [f"// written by tests/four_state_registers.py from {args.registers.name} and {args.resets.name}"]
    for task, names in (("check_registers_in_reset", in_reset), ("check_registers_released", released)):
        lines += [f"task {task};", "    begin"]
        for name in names:
            lines.append(f'        check_register("{name}", ^dut.{name}, {int(kinds[name] == "reset")});')
        lines += ["    end", "endtask", ""]
    lines += [
        f"localparam integer REGISTERS_IN_RESET = {len(in_reset)};",
        f"localparam integer REGISTERS_RELEASED = {len(released)};",
        f"localparam integer REGISTERS = {len(registers)};",
        f"localparam integer REGISTERS_LISTED = {len(datapath)};",
    ]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"registers: {len(registers)}, {sum(kind == 'reset' for kind in kinds.values())} with reset, "
          f"{len(in_reset)} checked in reset, {len(released)} after the release, {len(constant)} constant")


if __name__ == "__main__":
    main()
