# ============================================================
# sby_run.py
# One SymbiYosys run and its verdict
# ============================================================

import argparse
import os
import re
import subprocess
import time


def run_sby(folder, run, script):
    """Writes run.sby into folder, runs it and returns verdict, seconds and trace."""
    with open(os.path.join(folder, f"{run}.sby"), "w") as handle:
        handle.write(script)

    begin = time.time()
    result = subprocess.run(["sby", "-f", f"{run}.sby"], cwd=folder, capture_output=True, text=True)
    seconds = time.time() - begin
    log = result.stdout + result.stderr
    with open(os.path.join(folder, f"{run}.log"), "w") as handle:
        handle.write(log)

    status = re.findall(r"DONE \((\w+), rc=", log)
    verdict = status[-1] if status else "ERROR"
    covered = re.findall(r"reached cover statement .* step (\d+)", log)
    steps = re.findall(r"failed assertion .* step (\d+)", log)
    trace = f"cover in step {covered[-1]}" if covered else ""
    trace = f"trace {int(steps[-1]) + 1} steps" if steps else trace
    return verdict, seconds, trace


def job_arguments(description, jobs):
    """Parses --out, --timeout and the job names of a proof script."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=540, help="seconds for each run")
    parser.add_argument("jobs", nargs="*", default=list(jobs))
    return parser.parse_args()


def write_files(folder, files):
    """Creates folder and writes each named text into it."""
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def checked_run(folder, name, run, script, expected, widths):
    """Runs sby, prints the result line and returns 1 if the verdict is not the expected one."""
    verdict, seconds, trace = run_sby(folder, run, script)
    outcome = "as expected" if verdict == expected else "NOT AS EXPECTED"
    print(f"{name:{widths[0]}s} {run:{widths[1]}s} {verdict:8s} {outcome:16s} {seconds:6.0f} s  {trace}", flush=True)
    return 0 if verdict == expected else 1
