#!/usr/bin/env python3
"""Scan shift check of a netlist with stitched chains."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 16
FIRST_DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)\s*(,|$)", re.S)
ASSIGNMENT = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
CONSTANT = re.compile(r"^\d*'[bB][01]$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["models/fakeram7_256x32.sv", "models/fakeregfile_128x64.sv"]
MACROS = {"fakeram7_256x32", "fakeregfile_128x64"}
STARTED = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: [{time.time() - STARTED:4.0f} s] {text}", flush=True)


def net_key(text):
    """Name a net as the netlist spells it, with an escaped name kept apart from a bus bit."""
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return re.sub(r"\s+", "", text)


def plain_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_cell_ports(path):
    """Read the port order and directions of every module in a kit model file."""
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)\s*(\((.*)\))?\s*;", line)
        if found:
            current = found.group(1)
            order = [pin.strip() for pin in (found.group(3) or "").split(",") if pin.strip()]
            modules[current] = {"order": order, "pins": {}}
            continue
        if current is None:
            continue
        found = re.match(r"\s*(input|output|inout)\s+([\w\s,]+);", line)
        if found:
            for pin in found.group(2).split(","):
                modules[current]["pins"][pin.strip()] = found.group(1)
        if re.match(r"\s*endmodule", line):
            current = None
    return modules


def read_kit(cells):
    kit_ports = {}
    for name in KIT_FILES:
        path = Path(cells) / name
        if not path.is_file():
            raise CheckError(f"cell model {path} does not exist")
        kit_ports.update(read_cell_ports(path))
    return kit_ports


def read_macro_ports(path):
    text = Path(path).read_text()
    name = re.search(r"module\s+(\w+)", text).group(1)
    pins = {}
    for direction, pin in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        pins[pin] = direction
    if not pins:
        raise CheckError(f"{path}: no ports found")
    return name, pins


def tcl_unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain = int(fields[1])
        if chain in chains or not 0 <= chain < CHAINS:
            raise CheckError(f"{path}:{number}: chain {chain} is repeated or out of range")
        chains[chain] = {"clock": fields[2], "length": int(fields[3]),
                         "first": tcl_unescape(fields[4]), "last": tcl_unescape(fields[5])}
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path}: chains {missing} are missing")
    return chains


class Netlist:
    def __init__(self, path, cell_ports):
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.aliases = []
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        body = text[text.index("module"):]
        end = body.rfind("endmodule")
        if end < 0:
            raise CheckError(f"{path}: no endmodule")
        statements = body[:end].split(";")
        self.top = modules[0]
        for statement in statements[1:]:
            statement = statement.strip()
            if statement:
                self.read_statement(statement, cell_ports)

    def read_statement(self, statement, cell_ports):
        declared = FIRST_DECLARATION.match(statement)
        if declared:
            kind, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = name.strip()
                if kind == "wire":
                    continue
                if high is None:
                    self.ports[net_key(name)] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{plain_name(name)}[{bit}]"] = kind
            return
        assigned = ASSIGNMENT.match(statement)
        if assigned:
            self.aliases.append((net_key(assigned.group(2)), net_key(assigned.group(1))))
            return
        found = INSTANCE.match(statement)
        if not found:
            raise CheckError(f"cannot parse netlist statement '{' '.join(statement.split())[:120]}'")
        master, name, connections = found.groups()
        name = plain_name(name)
        if master not in cell_ports:
            raise CheckError(f"{name} is a {master}, which has no simulation model")
        directions = cell_ports[master]
        pins = {}
        matches = CONNECTION.findall(connections)
        if len(matches) != len(re.findall(r"\.\w+\s*\(", connections)):
            raise CheckError(f"cannot parse the connections of {name}")
        for pin, net, _ in matches:
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            if pin not in directions:
                raise CheckError(f"{name}: {master} has no pin {pin}")
            pins[pin] = net_key(net)
            if directions[pin] == "output":
                self.driver[pins[pin]] = (name, pin)
            elif not CONSTANT.match(net):
                self.loads[pins[pin]].append((name, pin))
        self.cells[name] = (master, pins)


def kind_of(master):
    if master.startswith("SDFH"):
        return "scan"
    if master.startswith("DFF"):
        return "flop"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


def follow_forward(netlist, net):
    """Return the scan inputs and ports reached from a net through buffers and inverters, with the inversions."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
            reached.append(("port", net, inversions))
        for source, target in netlist.aliases:
            if source == net:
                pending.append((target, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            kind = kind_of(master)
            if kind == "scan" and pin == "SI":
                reached.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (kind == "inverter")))
    return reached


def follow_back(netlist, net, through_gates):
    """Return the port that drives a net through buffers, inverters and, for clocks, clock gates."""
    inversions = 0
    for _ in range(200):
        if netlist.ports.get(net) == "input":
            return net, inversions
        alias = [source for source, target in netlist.aliases if target == net]
        if alias:
            net = alias[0]
            continue
        if net not in netlist.driver:
            return None, inversions
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        kind = kind_of(master)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = pins["A"]
        elif kind == "gate" and through_gates:
            net = pins["CLK"]
        else:
            return f"{name} ({master})", inversions
    return None, inversions


def trace_chains(netlist, expected):
    problems = []
    scan_flops = {name for name, (master, _) in netlist.cells.items() if kind_of(master) == "scan"}
    on_chain = {}
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        end = None
        while True:
            reached = follow_forward(netlist, net)
            after = f"flop {flops[-1]}" if flops else f"scan_in[{chain}]"
            if not reached:
                problems.append(f"chain {chain} is cut after {after} (stage {len(flops)})")
                break
            if len(reached) > 1:
                targets = ", ".join(item[1] for item in reached[:4])
                problems.append(f"chain {chain} forks after {after} into {targets}")
                break
            kind, target, added = reached[0]
            inversions += added
            if kind == "port":
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {chain} runs into {target}, stage {on_chain[target][1]} of chain "
                                f"{on_chain[target][0]}")
                break
            on_chain[target] = (chain, len(flops))
            flops.append(target)
            inversions += 1
            net = netlist.cells[target][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {target} has no QN connection")
                break
        if end is None:
            continue

        want = expected[chain]
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if len(flops) != want["length"]:
            problems.append(f"chain {chain} has {len(flops)} flops in the netlist, the chain file says "
                            f"{want['length']}")
        elif (inversions - want["length"]) % 2:
            problems.append(f"chain {chain} inverts {inversions} times, an odd number more than its "
                            f"{want['length']} flops")
        if flops and (flops[0] != want["first"] or flops[-1] != want["last"]):
            problems.append(f"chain {chain} runs from {flops[0]} to {flops[-1]}, the chain file says "
                            f"{want['first']} to {want['last']}")
        clocks = defaultdict(int)
        for name in flops:
            source, clock_inversions = follow_back(netlist, netlist.cells[name][1].get("CLK", ""), True)
            clocks[(source, clock_inversions % 2)] += 1
        if set(clocks) != {(want["clock"], 0)}:
            found = ", ".join(f"{count} on {source}{' inverted' if odd else ''}"
                              for (source, odd), count in clocks.items())
            problems.append(f"chain {chain} should be clocked by {want['clock']}, its flops are clocked: {found}")
        say(f"chain {chain}: {len(flops)} flops on {want['clock']}, {inversions} inversions, "
            f"{inversions - len(flops)} of them in inverters")

    # check every scan flop and its enable
    left_out = scan_flops - set(on_chain)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
    enables = defaultdict(int)
    for name in scan_flops:
        source, inversions = follow_back(netlist, netlist.cells[name][1].get("SE", ""), False)
        enables[(source, inversions % 2)] += 1
    if set(enables) != {("scan_en", 0)}:
        found = ", ".join(f"{count} from {source}{' inverted' if odd else ''}"
                          for (source, odd), count in enables.items())
        problems.append(f"scan enables do not all come from scan_en: {found}")
    plain = sum(kind_of(master) == "flop" for master, _ in netlist.cells.values())
    say(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, {plain} flops without scan")
    return problems


def write_variants(path, used, kit_ports):
    """Wrap the kit's RVT model for each other threshold voltage that the netlist uses."""
    lines = ["// Generated by scripts/scan_shift.py: other threshold voltages of the kit's RVT cell models",
             "`timescale 1ns/1ps", ""]
    for master in sorted(used):
        if master in kit_ports:
            continue
        base = re.sub(r"_(L|SL)$", "_R", master)
        if base == master or base not in kit_ports:
            raise CheckError(f"the kit has no model for {master}")
        ports = kit_ports[base]
        lines.append(f"module {master} ({', '.join(ports['order'])});")
        for pin in ports["order"]:
            lines.append(f"  {ports['pins'][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in ports["order"])
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_parameters(path, expected, margin, source):
    lengths = [expected[chain]["length"] for chain in range(CHAINS)]
    # Each SDFH stage drives its successor from QN, so a chain of n flops inverts n times.
    inversions = lengths
    lines = [f"// Generated by scripts/scan_shift.py from {source}",
             f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};",
             f"localparam int CHAIN_INVERSIONS [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};",
             f"localparam int PATTERN_LENGTH = {max(lengths) + margin};",
             f"localparam int MAX_LENGTH = {max(lengths)};", ""]
    Path(path).write_text("\n".join(lines))


def run_simulation(command, log_path, timeout, shown, show):
    """Run the simulator with a time limit, keep its log and show the lines that start with a shown prefix."""
    timed_out = threading.Event()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    timer = threading.Timer(timeout, lambda: (timed_out.set(), process.kill()))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(shown):
                show("| " + line.rstrip())
    status = process.wait()
    timer.cancel()
    if timed_out.is_set():
        raise CheckError(f"the simulation was stopped after {timeout} s")
    return status, Path(log_path).read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--margin", type=int, default=24)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        for path in [args.netlist, args.chains, args.bench, *MACRO_MODELS]:
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")

        # read the cell models and the chain order
        kit_ports = read_kit(args.cells)
        cell_ports = {module: ports["pins"] for module, ports in kit_ports.items()}
        for model in MACRO_MODELS:
            name, pins = read_macro_ports(model)
            cell_ports[name] = pins
        for master in list(cell_ports):
            if master.endswith("_R"):
                for suffix in ("_L", "_SL"):
                    cell_ports.setdefault(master[:-2] + suffix, cell_ports[master])
        expected = read_chain_file(args.chains)
        say(f"{args.chains}: {CHAINS} chains, {sum(chain['length'] for chain in expected.values())} flops")

        # trace the chains in the netlist
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist, cell_ports)
        say(f"{len(netlist.cells)} cells in {netlist.top}")
        problems = trace_chains(netlist, expected)
        for problem in problems:
            say(f"ERROR {problem}")

        # write the simulation inputs
        used = {master for master, _ in netlist.cells.values() if master not in MACROS}
        write_variants(out / "cell_variants.v", used, kit_ports)
        write_parameters(out / "scan_chains.svh", expected, args.margin, args.chains)
        files = [str(out / "cell_variants.v"), args.netlist, *MACRO_MODELS,
                 *[str(Path(args.cells) / name) for name in KIT_FILES], args.bench]
        (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(files) + "\n")

        # simulate
        command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", "scan_shift_tb"]
        say("simulating: " + " ".join(command))
        log_path = out / "simulation.log"
        status, lines = run_simulation(command, log_path, args.timeout, ("cycle", "chain", "SCAN SHIFT"), say)
        verdicts = [line.strip() for line in lines if line.startswith("SCAN SHIFT")]
        if status != 0:
            problems.append(f"the simulator exited with {status}, see {log_path}")
        if verdicts != ["SCAN SHIFT PASS"]:
            problems.append(f"the testbench did not end with SCAN SHIFT PASS alone ({verdicts or 'no verdict'})")
            if not verdicts:
                print("\n".join("  " + line for line in lines[-15:]))
    except (CheckError, OSError) as error:
        problems.append(str(error))
        say(f"ERROR {error}")

    seconds = time.time() - STARTED
    if problems:
        say(f"FAIL, {len(problems)} problems ({seconds:.0f} s)")
        for problem in problems:
            say(f"  {problem}")
        return 1
    say(f"PASS, every bit of {CHAINS} chains shifted as expected ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
