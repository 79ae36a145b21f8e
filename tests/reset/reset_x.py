#!/usr/bin/env python3
"""Four-state reset simulation."""

import argparse
import json
import os
import re
import shlex
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

STARTED = time.time()


def say(text):
    print(f"reset_x: [{time.time() - STARTED:4.0f} s] {text}", flush=True)


def rtl_sources(design, replacements):
    sources = json.loads(Path(design).read_text())["files"]
    for item in replacements:
        original, copy = item.split("=", 1)
        if original not in sources:
            raise scan_shift.CheckError(f"{original} is not a source of {design}")
        sources[sources.index(original)] = copy
        say(f"{copy} stands in for {original}")
    return [*sources, *sorted(str(path) for path in Path("models").glob("*.sv"))]


def netlist_sources(netlist, cells, out):
    if not Path(netlist).is_file():
        raise scan_shift.CheckError(f"{netlist} does not exist")
    kit_ports = scan_shift.read_kit(cells)
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", Path(netlist).read_text(), re.M))
    say(f"{netlist}: {len(used)} cell types")
    scan_shift.write_variants(out / "cell_variants.v", used, kit_ports)
    return [str(out / "cell_variants.v"), netlist, *scan_shift.MACRO_MODELS,
            *[str(Path(cells) / name) for name in scan_shift.KIT_FILES]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of an RTL file")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--bench", default="tests/reset/reset_x_tb.sv")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    problems = []
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        # list the sources
        if args.netlist:
            files = netlist_sources(args.netlist, args.cells, out)
        else:
            files = rtl_sources(args.design, args.replace)
        files.append(args.bench)
        for path in files:
            if not Path(path).is_file():
                raise scan_shift.CheckError(f"{path} does not exist")
        (out / "files.f").write_text("\n".join(files) + "\n")

        # simulate
        command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", "reset_x_tb"]
        say("simulating: " + " ".join(command))
        log_path = out / "simulation.log"
        status, lines = scan_shift.run_simulation(command, log_path, args.timeout,
                                                  ("phase", "unknown", "output", "events", "RESET X"), say)
        verdicts = [line.strip() for line in lines if line.startswith("RESET X")]
        if status != 0:
            problems.append(f"the simulator exited with {status}, see {log_path}")
        if verdicts != ["RESET X PASS"]:
            problems.append(f"the testbench did not end with RESET X PASS alone ({verdicts or 'no verdict'})")
            if not verdicts:
                print("\n".join("  " + line for line in lines[-15:]))
    except (scan_shift.CheckError, OSError, ValueError, KeyError) as error:
        problems.append(str(error))
        say(f"ERROR {error}")

    seconds = time.time() - STARTED
    if problems:
        say(f"FAIL, {len(problems)} problems ({seconds:.0f} s)")
        for problem in problems:
            say(f"  {problem}")
        return 1
    say(f"PASS, no control output unknown after reset ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
