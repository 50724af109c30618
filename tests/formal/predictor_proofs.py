#!/usr/bin/env python3
# ============================================================
# predictor_proofs.py
# Formal runs on predictor mutants against the original
# ============================================================

import os
import re
import sys

from sby_run import checked_run, job_arguments, write_files

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "qrm_predictor.sv")
MITER = os.path.join(ROOT, "tests", "formal", "predictor_miter.sv")

# ------------------------------------------------------------
# Mutants
# ------------------------------------------------------------

# Each mutant is the change that the sign-off draw makes, written as an
# edit of a copy of the predictor. A mutant inside the entry loop is
# limited to its own entry with a test of the loop index.
MAP_RUNS = ("reach", "map_induction", "ports_induction")

MUTANTS = {
    "entry28_mask4": dict(
        title="mask_held[4] stuck at 0 in the in_square test of entry 28",
        old="  assign in_square   = ((6'(e) ^ base_held) & mask_held) == 6'd0;\n",
        new="  assign in_square   = ((6'(e) ^ base_held) & mask_held & ((e == 28) ? 6'b101111 : 6'b111111)) == 6'd0;\n",
        watch=28,
        runs=MAP_RUNS,
    ),
    "entry12_start": dict(
        title="'local_index >= effective_start' stuck at 1 in entry 12",
        old="        if (effective_coded & (local_index >= effective_start)) begin\n",
        new="        if (effective_coded & ((local_index >= effective_start) | (e == 12))) begin\n",
        watch=12,
        runs=MAP_RUNS,
    ),
    "entry23_local": dict(
        title="mask_held[0] stuck at 1 in the local_index of entry 23",
        old="  assign local_index = 4'(e) & ~mask_held[3:0];\n",
        new="  assign local_index = 4'(e) & ~(mask_held[3:0] | ((e == 23) ? 4'b0001 : 4'b0000));\n",
        watch=23,
        runs=MAP_RUNS,
    ),
    "left_held_read": dict(
        title="'state == READ' inverted as the load condition of left_held",
        old="      left_held  <= left_qp;\n",
        new="",
        extra="  always_ff @(posedge clk) begin\n"
              "    if (!(state == READ)) begin\n"
              "      left_held <= left_qp;\n"
              "    end\n"
              "  end\n\n",
        held=True,
        runs=("reach", "ports_induction"),
    ),
}

# A map entry that is never written changes the delta QP of the group to
# its right, and a left_held loaded in PREDICT holds the previous group's
# neighbour. Every run of these must fail.
CONTROL = {
    "entry1_unwritten": dict(
        title="entry 1 never written",
        old="  assign in_square   = ((6'(e) ^ base_held) & mask_held) == 6'd0;\n",
        new="  assign in_square   = (((6'(e) ^ base_held) & mask_held) == 6'd0) & (e != 1);\n",
        watch=1,
        runs=("ports_bmc", "map_bmc"),
    ),
    "left_held_predict": dict(
        title="left_held loaded in PREDICT instead of READ",
        old="      left_held  <= left_qp;\n",
        new="",
        extra="  always_ff @(posedge clk) begin\n"
              "    if (state == PREDICT) begin\n"
              "      left_held <= left_qp;\n"
              "    end\n"
              "  end\n\n",
        held=True,
        runs=("ports_bmc", "ports_deep_induction"),
    ),
}

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# CHECK 0 is a BMC of the ports, CHECK 1 the map lemma on the reference
# (a stale entry is never read for a prediction) with its order
# invariants, CHECK 2 the ports by k-induction with every register tied
# between the copies, and CHECK 3 a cover of the mutant's difference.
# The deep induction checks its base case to 12 steps, so that a fault
# shows as a trace and not as an undecided step.
RUNS = {
    "ports_bmc":            dict(mode="bmc",   depth=16, check=0),
    "map_bmc":              dict(mode="bmc",   depth=16, check=1),
    "reach":                dict(mode="cover", depth=20, check=3),
    "map_induction":        dict(mode="prove", depth=2,  check=1),
    "ports_induction":      dict(mode="prove", depth=2,  check=2),
    "ports_deep_induction": dict(mode="prove", depth=12, check=2),
}
ENGINE = "smtbmc yices"

# The map and the record queue are mapped to flops before the solvers see
# them, because as SMT arrays a step of the 64-entry map took a minute or
# more in yices. setundef follows memory_map so that those flops also
# start at zero.
SBY = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_slang --single-unit --top predictor_miter -G CHECK={check} -G WATCH={watch} -G HELD={held} qrm_pkg.sv predictor_reference.sv predictor_mutant.sv entry_select.sv predictor_miter.sv
prep -top predictor_miter
flatten
memory_map
opt -fast
setundef -undriven -init -zero
async2sync
dffunmap

[files]
{root}/rtl/qrm_pkg.sv
{folder}/predictor_reference.sv
{folder}/predictor_mutant.sv
{folder}/entry_select.sv
{miter}
"""

# ------------------------------------------------------------
# Copies of the predictor
# ------------------------------------------------------------


def copy(text, name, mutant=None):
    text = text.replace("module qrm_predictor", f"module {name}", 1)
    if mutant:
        if text.count(mutant["old"]) != 1:
            raise SystemExit(f"mutant text not found once: {mutant['old'].strip()}")
        text = text.replace(mutant["old"], mutant["new"])
        if "extra" in mutant:
            marker = ("\n  // ------------------------------------------------------------\n"
                      "  // Decoder QP\n")
            text = text.replace(marker, "\n" + mutant["extra"] + marker.lstrip("\n"), 1)
    return text


def entry_select(text, name):
    """Write enable and QP select of every map entry, from the held square."""
    square = re.search(r"^\s*assign in_square\s*=\s*(.*);$", text, re.M).group(1)
    local = re.search(r"^\s*assign local_index\s*=\s*(.*);$", text, re.M).group(1)
    select = re.search(r"if \(emit & in_square\) begin\n\s*if \((.*)\) begin", text).group(1)
    return (f"module {name} (\n"
            "  input  logic [5:0]  base_held,\n"
            "  input  logic [5:0]  mask_held,\n"
            "  input  logic        effective_coded,\n"
            "  input  logic [3:0]  effective_start,\n"
            "  output logic [63:0] square,\n"
            "  output logic [63:0] select\n"
            ");\n\n"
            "  for (genvar e = 0; e < 64; e++) begin : g_entry\n"
            "    logic [3:0] local_index;\n"
            f"    assign local_index = {local};\n"
            f"    assign square[e]   = {square};\n"
            f"    assign select[e]   = {select};\n"
            "  end\n\n"
            "endmodule\n")


def prepare(folder, name, mutant, original):
    changed = copy(original, "predictor_mutant", mutant)
    files = {
        "predictor_reference.sv": copy(original, "predictor_reference"),
        "predictor_mutant.sv": changed,
        "entry_select.sv": entry_select(original, "entry_select_reference") + "\n" +
                           entry_select(changed, "entry_select_mutant"),
    }
    write_files(folder, files)

# ------------------------------------------------------------
# Main
# ------------------------------------------------------------


def main():
    arguments = job_arguments("Formal runs on predictor mutants.", list(CONTROL) + list(MUTANTS))

    with open(SOURCE) as handle:
        original = handle.read()
    everything = {**CONTROL, **MUTANTS}
    failed = 0
    for name in arguments.jobs:
        mutant = everything[name]
        folder = os.path.abspath(os.path.join(arguments.out, name))
        prepare(folder, name, mutant, original)

        expected = "FAIL" if name in CONTROL else "PASS"
        for run in mutant["runs"]:
            settings = RUNS[run]
            script = SBY.format(mode=settings["mode"], depth=settings["depth"],
                                timeout=arguments.timeout, engine=ENGINE,
                                check=settings["check"], watch=mutant.get("watch", -1),
                                held=1 if mutant.get("held") else 0,
                                root=ROOT, folder=folder, miter=MITER)
            failed += checked_run(folder, name, run, script, expected, (17, 21))
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
