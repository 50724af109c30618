#!/usr/bin/env python3
# ============================================================
# predictor_proofs.py
# Unbounded proofs of predictor mutants against the original
# ============================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "qrm_predictor.sv")

# Each mutant is the change that the sign-off draw makes, written as an
# edit of a copy of the predictor. A mutant inside the entry loop is
# limited to its own entry with a test of the loop index.
MUTANTS = {
    "entry28_mask4": (
        "mask_held[4] stuck at 0 in the in_square test of entry 28",
        "  assign in_square   = ((6'(e) ^ base_held) & mask_held) == 6'd0;\n",
        "  assign in_square   = ((6'(e) ^ base_held) & mask_held & ((e == 28) ? 6'b101111 : 6'b111111)) == 6'd0;\n",
    ),
    "entry12_start": (
        "'local_index >= effective_start' stuck at 1 in entry 12",
        "        if (effective_coded & (local_index >= effective_start)) begin\n",
        "        if (effective_coded & ((local_index >= effective_start) | (e == 12))) begin\n",
    ),
    "entry23_local": (
        "mask_held[0] stuck at 1 in the local_index of entry 23",
        "  assign local_index = 4'(e) & ~mask_held[3:0];\n",
        "  assign local_index = 4'(e) & ~(mask_held[3:0] | ((e == 23) ? 4'b0001 : 4'b0000));\n",
    ),
    "left_held_read": (
        "'state == READ' inverted as the load condition of left_held",
        "      left_held  <= left_qp;\n",
        "",
        "  always_ff @(posedge clk) begin\n"
        "    if (!(state == READ)) begin\n"
        "      left_held <= left_qp;\n"
        "    end\n"
        "  end\n\n",
    ),
}

# A map entry that is never written changes the delta QP of the group to
# its right, so this proof must fail. It shows that the record order still
# lets such a group through.
CONTROL = {
    "entry1_unwritten": (
        "entry 1 never written, expected to fail",
        "  assign in_square   = ((6'(e) ^ base_held) & mask_held) == 6'd0;\n",
        "  assign in_square   = (((6'(e) ^ base_held) & mask_held) == 6'd0) & (e != 1);\n",
    ),
}

SBY = """[options]
mode prove
timeout {timeout}

[engines]
abc pdr

[script]
read_slang --single-unit --top predictor_miter qrm_pkg.sv predictor_reference.sv predictor_mutant.sv predictor_miter.sv
prep -top predictor_miter
flatten
setundef -undriven -init -zero
async2sync
dffunmap

[files]
{root}/rtl/qrm_pkg.sv
{folder}/predictor_reference.sv
{folder}/predictor_mutant.sv
{root}/tests/formal/predictor_miter.sv
"""


def copy(text, name, change=None):
    """The predictor under another name, with its record count as a port."""
    text = text.replace("module qrm_predictor", f"module {name}", 1)
    text = text.replace("  output logic            finished\n);",
                        "  output logic            finished,\n  output logic [2:0]      probe_count\n);", 1)
    text = text.replace("\nendmodule", "\n  assign probe_count = record_count;\n\nendmodule", 1)
    if change:
        _, old, new, *extra = change
        if text.count(old) != 1:
            raise SystemExit(f"mutant text not found once: {old.strip()}")
        text = text.replace(old, new)
        if extra:
            text = text.replace("\n  // ------------------------------------------------------------\n"
                                "  // Decoder QP\n", "\n" + extra[0] +
                                "  // ------------------------------------------------------------\n"
                                "  // Decoder QP\n", 1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove predictor mutants equivalent at the predictor's ports.")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS) + list(CONTROL))
    arguments = parser.parse_args()

    with open(SOURCE) as handle:
        original = handle.read()
    failed = 0
    for name in arguments.mutants:
        folder = os.path.abspath(os.path.join(arguments.out, name))
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "predictor_reference.sv"), "w") as handle:
            handle.write(copy(original, "predictor_reference"))
        with open(os.path.join(folder, "predictor_mutant.sv"), "w") as handle:
            handle.write(copy(original, "predictor_mutant", {**MUTANTS, **CONTROL}[name]))
        job = os.path.join(folder, "proof.sby")
        with open(job, "w") as handle:
            handle.write(SBY.format(root=ROOT, folder=folder, timeout=arguments.timeout))

        result = subprocess.run(["sby", "-f", job],
                                cwd=folder, capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(folder, "proof.log"), "w") as handle:
            handle.write(log)
        status = re.findall(r"DONE \((\w+),", log)
        verdict = status[-1] if status else "ERROR"
        expected = "FAIL" if name in CONTROL else "PASS"
        if verdict != expected:
            failed += 1
        print(f"{name:16s} {verdict:8s} {({**MUTANTS, **CONTROL})[name][0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
