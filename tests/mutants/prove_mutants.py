#!/usr/bin/env python3
"""Mutant equivalence proofs."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def run(command, log, cwd, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def copy_sources(proof, folder, mutated):
    # Put the gate's RTL in a folder named rtl, so that the RTL assertions of both copies match one pattern.
    edit = proof["edit"]
    paths = []
    for source in proof["sources"]:
        if mutated and source.startswith("rtl/"):
            target = folder / "gate" / source
            target.parent.mkdir(parents=True, exist_ok=True)
            text = (ROOT / source).read_text()
            if source == edit["file"]:
                found = text.count(edit["old"])
                if found != 1:
                    raise RuntimeError(f"{edit['file']}: the mutant's text is found {found} times, not once")
                text = text.replace(edit["old"], edit["new"])
            target.write_text(text)
            paths.append(str(target))
        else:
            paths.append(str(ROOT / source))
    if edit["file"] not in proof["sources"]:
        raise RuntimeError(f"{edit['file']} is not among the sources")
    return paths


def netlist_script(proof, paths, name, equivalent):
    top = proof["top"]
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    lines = [f"read_slang --top {top} {parameters} {' '.join(paths)}",
             f"hierarchy -top {top}",
             "proc"]
    # Drop the RTL's own assertions, and in a control also the wrapper's, so that only outputs are judged.
    lines.append("chformal -remove a:src=*/rtl/*" if equivalent else "chformal -remove")
    lines.append("flatten")
    for wire in proof.get("cut", []) + proof.get("keep", []):
        lines.append(f"select -assert-min 1 w:{wire}")
    if proof.get("cut"):
        lines.append("expose -input " + " ".join(f"w:{wire}" for wire in proof["cut"]))
    if proof.get("keep"):
        lines.append("expose " + " ".join(f"w:{wire}" for wire in proof["keep"]))
    # Map memories to registers, so that their words are compared too, and give undefined bits one value.
    # The induction knows one clock only, so every register must be a plain flip-flop on clk.
    lines += ["opt_clean",
              "memory_map",
              "opt_clean",
              "setundef -zero",
              "select -assert-none t:$*ff* t:$*latch* %u t:$dff %d",
              "select -assert-none t:$dff %x:+[CLK] w:* %i w:clk %d",
              f"rename {top} {name}",
              f"write_rtlil {name}.il"]
    return "\n".join(lines) + "\n"


def miter_script(proof):
    apart = " ".join(f"*/w:{pattern} %d" for pattern in proof.get("apart", []))
    return ("read_rtlil gold.il\n"
            "read_rtlil gate.il\n"
            f"expose -dff -shared gold/* gate/* %% {apart}\n"
            "zinit -all gold gate\n"
            "miter -equiv -flatten -make_assert gold gate miter\n"
            "hierarchy -top miter\n"
            "write_rtlil miter.il\n")


def sby_file(proof, equivalent):
    mode = "prove" if equivalent else "bmc"
    return (f"[options]\nmode {mode}\ndepth {proof['depth']}\n\n"
            "[engines]\nsmtbmc yices\n\n"
            "[script]\nread_rtlil miter.il\nprep -top miter\n\n"
            "[files]\nmiter.il\n")


def prove(proof, out, timeout):
    name = proof["name"]
    expect = proof["expect"]
    if expect not in ("equivalent", "differs"):
        return f"unknown expectation {expect}"
    equivalent = expect == "equivalent"
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # build both copies and the miter
    for copy, mutated in (("gold", False), ("gate", True)):
        paths = copy_sources(proof, folder, mutated)
        (folder / f"{copy}.ys").write_text(netlist_script(proof, paths, copy, equivalent))
        status = run(["yosys", "-q", "-l", f"{copy}.log", f"{copy}.ys"], folder / f"{copy}.out", folder, timeout)
        if status != 0:
            return f"yosys failed on the {copy} copy, see {folder / (copy + '.log')}"
    (folder / "miter.ys").write_text(miter_script(proof))
    status = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], folder / "miter.out", folder, timeout)
    if status != 0:
        return f"yosys failed on the miter, see {folder / 'miter.log'}"

    # the shared registers must have been found, or the induction has nothing to start from
    exposed = [line for line in (folder / "miter.log").read_text().splitlines() if line.startswith("New module port: gold/")]
    if not exposed:
        return "no shared register was exposed"

    # prove or search
    (folder / "proof.sby").write_text(sby_file(proof, equivalent))
    status = run(["sby", "-f", "proof.sby"], folder / "sby.out", folder, timeout)
    if status is None:
        return f"timed out after {timeout} s"
    summary = (folder / "proof" / "status").read_text().split()[0] if (folder / "proof" / "status").exists() else "ERROR"
    text = (folder / "sby.out").read_text()
    if equivalent:
        if summary == "PASS" and "successful proof by k-induction" in text:
            return None
        return f"not proved ({summary}), see {folder / 'sby.out'}"
    # A control must fail in the base case on an output of the miter, not on a missing proof.
    if summary == "FAIL" and re.search(r"failed assertion miter\S*create_miter_equiv", text):
        return None
    return f"no counterexample ({summary}), see {folder / 'sby.out'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=str(ROOT / "tests/mutants/proofs.toml"))
    parser.add_argument("--out", default=str(ROOT / "build/mutants"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    proofs = tomllib.loads(pathlib.Path(args.config).read_text())["proof"]
    if args.only:
        proofs = [proof for proof in proofs if proof["name"] in args.only]
        if not proofs:
            print("no proof matches", args.only)
            return 1
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # run the proofs, each on one solver thread
    def attempt(proof):
        start = time.time()
        try:
            problem = prove(proof, out, args.timeout)
        except (OSError, RuntimeError, KeyError) as error:
            problem = f"cannot run: {error}"
        return problem, time.time() - start

    for proof in proofs:
        print(f"{proof['name']}: {proof['mutant']}, expected {proof['expect']}", flush=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(attempt, proof): proof for proof in proofs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]["name"]
            problem, seconds = future.result()
            if problem:
                failed += 1
                print(f"{name}: FAIL after {seconds:.0f} s: {problem}", flush=True)
            else:
                print(f"{name}: PASS after {seconds:.0f} s", flush=True)
    print(f"{len(proofs) - failed} of {len(proofs)} mutant proofs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
