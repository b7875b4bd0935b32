#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            sys.exit(f"STEP FAULTS ERROR: {path}:{number}: expected fault, run and step text")
        name, run, text = fields
        cases.append((name, run.replace(",", " "), text))
    if not cases:
        sys.exit(f"STEP FAULTS ERROR: {path} lists no fault")
    return cases


def build(folder, design, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for item in ("rtl", "tb", "models"):
        shutil.copytree(item, os.path.join(folder, item))
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--silent", "-d", folder, "-i", patch],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}"

    # DEFINES AND FILES
    # Both the design's and the bench's defines, as the sign-off command's bench build takes them.
    defines = dict(design.get("defines", {}))
    defines.update(design["bench"].get("defines", {}))
    with open(os.path.join(folder, "files.f"), "w") as out:
        for name, value in defines.items():
            out.write(f"+define+{name}={value}\n")
        for include in design.get("inc", []) + design["bench"].get("inc", []):
            out.write(f"+incdir+{include}\n")
        for path in sorted(glob.glob("models/*.v")) + design["files"] + design["bench"]["files"]:
            out.write(path + "\n")

    # An unoptimized build takes about a minute, against many minutes for the bench's large initial block.
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(["verilator", "--binary", "--timing", "-j", "1", "--build-jobs", "1",
                                 "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal",
                                 "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"], "-f", "files.f",
                                 "--Mdir", "obj", "-o", "bench", "-MAKEFLAGS",
                                 "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return f"build failed, see {folder}/build.log"
    return None


def run_bench(folder, plusargs, period, seconds):
    log_path = os.path.join(folder, "run_" + re.sub(r"[^a-z0-9]+", "_", plusargs.lower()).strip("_") + ".log")
    try:
        result = subprocess.run([os.path.join(folder, "obj", "bench")] + plusargs.split() + [f"+period_ns={period}"],
                                capture_output=True, text=True, timeout=seconds)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nSTEP FAULTS: time-out\n"
    open(log_path, "w").write(output)
    verdicts = [line for line in output.splitlines() if re.match(r"^BENCH (PASS|FAIL)", line)]
    return (verdicts[0] if verdicts else "no verdict"), log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--faults", required=True, help="folder of the fault patches")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    cases = read_cases(args.cases)
    period = design["clocks"][0]["period_ns"]
    seconds = 10 * int(design["bench"].get("seconds", 60))
    listed = {" ".join(entry.split()) for entry in design["bench"]["plusargs"]}
    for name, run, _ in cases:
        if run not in listed:
            sys.exit(f"STEP FAULTS ERROR: run '{run}' of {name} is not a bench run of {args.design}")
        if not os.path.isfile(os.path.join(args.faults, name + ".patch")):
            sys.exit(f"STEP FAULTS ERROR: {args.faults}/{name}.patch does not exist")

    def one(item):
        name, patch, runs = item
        start = time.time()
        folder = os.path.join(args.out, name)
        error = build(folder, design, patch)
        if error:
            return name, [(run, "no verdict: " + error, None) for run in runs], time.time() - start
        results = []
        for run in runs:
            verdict, log_path = run_bench(folder, run, period, seconds)
            results.append((run, verdict, log_path))
        return name, results, time.time() - start

    # CASES SIDE BY SIDE
    began = time.time()
    os.makedirs(args.out, exist_ok=True)
    clean_runs = sorted({run for _, run, _ in cases})
    items = [("clean", None, clean_runs)]
    items += [(name, os.path.abspath(os.path.join(args.faults, name + ".patch")), [run]) for name, run, _ in cases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = {name: (results, spent) for name, results, spent in pool.map(one, items)}

    # VERDICTS
    # A fault is caught only by a failure of the run that the table names, with the text of the step under test.
    failures = 0
    for run, verdict, _ in outcomes["clean"][0]:
        status = "PASS" if verdict == "BENCH PASS" else "FAIL"
        failures += status == "FAIL"
        print(f"{status} clean {run}: {verdict}")
    for name, run, text in cases:
        (_, verdict, _), = outcomes[name][0]
        if verdict.startswith("BENCH FAIL") and re.search(text, verdict):
            status = "PASS"
        else:
            status = "FAIL"
            failures += 1
        print(f"{status} {name} {run}: {verdict}")
        if status == "FAIL":
            print(f"  expected a failure of the step under test, matching '{text}'")
    for name, (_, spent) in outcomes.items():
        print(f"time {name} {spent:.0f} s")
    print(f"step faults: {len(cases)} faults, {failures} failed, {time.time() - began:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
