#!/usr/bin/env python3
# ============================================================
# unit_proofs.py
# Formal runs on the divider and predictor gate mutants
# ============================================================

import os
import sys

from sby_run import checked_run, job_arguments, write_files

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FORMAL = os.path.join(ROOT, "tests", "formal")

# ------------------------------------------------------------
# Copies
# ------------------------------------------------------------

DIVIDER_DATAPATH = """    end else if (active & ~last) begin
      shift <= {shift[DIVIDEND_WIDTH-2:0], fits};
      if (fits) begin"""

# ~last of the partial enable stuck at 1, the shift enable unchanged
DIVIDER_MUTANT = """    end else if (active) begin
      if (~last) begin
        shift <= {shift[DIVIDEND_WIDTH-2:0], fits};
      end
      if (fits) begin"""


def renamed(text, old, new):
    if text.count(f"module {old}") != 1:
        raise SystemExit(f"module {old} not found once")
    return text.replace(f"module {old}", f"module {new}", 1)


def edited(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"text not found once: {old.strip().splitlines()[0]}")
    return text.replace(old, new)


def divider_files():
    with open(os.path.join(ROOT, "rtl", "qrm_serial_divider.sv")) as handle:
        original = handle.read()
    mutant = edited(renamed(original, "qrm_serial_divider", "divider_mutant"), DIVIDER_DATAPATH, DIVIDER_MUTANT)
    return {"divider_reference.sv": renamed(original, "qrm_serial_divider", "divider_reference"),
            "divider_mutant.sv": mutant}


def predictor_files():
    with open(os.path.join(ROOT, "rtl", "qrm_predictor.sv")) as handle:
        original = handle.read()
    gated = renamed(original, "qrm_predictor", "predictor_gated")
    gated = edited(gated, "  input  logic            start,\n",
                   "  input  logic            start,\n  input  logic            gate_open,\n")
    count = gated.count("always_ff @(posedge clk) begin")
    gated = gated.replace("always_ff @(posedge clk) begin", "always_ff @(posedge clk) if (gate_open) begin")
    if count < 5:
        raise SystemExit("predictor flops not found")
    return {"predictor_gated.sv": gated,
            "predictor_free.sv": renamed(original, "qrm_predictor", "predictor_free")}

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# Both dividers of the design, the reciprocal's in qrm_config and the
# group mean's in qrm_group_mapper, are proved at their own widths.
JOBS = {
    "divider_20_8": dict(files=divider_files, top="divider_miter",
                         parameters="-G DIVIDEND_WIDTH=20 -G DIVISOR_WIDTH=8",
                         sources=["divider_reference.sv", "divider_mutant.sv"],
                         runs=("prove", "remainder")),
    "divider_12_7": dict(files=divider_files, top="divider_miter",
                         parameters="-G DIVIDEND_WIDTH=12 -G DIVISOR_WIDTH=7",
                         sources=["divider_reference.sv", "divider_mutant.sv"],
                         runs=("prove", "remainder")),
    "predictor_gate": dict(files=predictor_files, top="predictor_gate_miter", parameters="",
                           sources=["qrm_pkg.sv", "predictor_gated.sv", "predictor_free.sv"],
                           runs=("prove", "reach")),
}

# The divider's remainder check is a BMC that must fail. A cover of the
# same difference in smtbmc took minutes for each step past step 11.
RUNS = {
    "prove": dict(mode="prove", depth=2, check=0, engine="smtbmc yices", expected="PASS"),
    "reach": dict(mode="cover", depth=30, check=1, engine="smtbmc yices", expected="PASS"),
    "remainder": dict(mode="bmc", depth=30, check=1, engine="abc bmc3", expected="FAIL"),
}

SBY = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_slang --single-unit --top {top} {parameters} -G CHECK={check} {sources} {miter}
prep -top {top}
flatten
memory_map
opt -fast
setundef -undriven -init -zero
async2sync
dffunmap

[files]
{files}
"""

# ------------------------------------------------------------
# Main
# ------------------------------------------------------------


def main():
    arguments = job_arguments("Formal runs on the divider and predictor gate mutants.", JOBS)

    failed = 0
    for name in arguments.jobs:
        job = JOBS[name]
        folder = os.path.abspath(os.path.join(arguments.out, name))
        write_files(folder, job["files"]())
        miter = f"{job['top']}.sv"
        files = [os.path.join(ROOT, "rtl", "qrm_pkg.sv")] if "qrm_pkg.sv" in job["sources"] else []
        files += [os.path.join(folder, source) for source in job["sources"] if source != "qrm_pkg.sv"]
        files.append(os.path.join(FORMAL, miter))

        for run in job["runs"]:
            settings = RUNS[run]
            script = SBY.format(mode=settings["mode"], depth=settings["depth"],
                                timeout=arguments.timeout, engine=settings["engine"],
                                top=job["top"],
                                parameters=job["parameters"], check=settings["check"],
                                sources=" ".join(job["sources"]), miter=miter,
                                files="\n".join(files))
            failed += checked_run(folder, name, run, script, settings["expected"], (15, 10))
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
