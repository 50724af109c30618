#!/usr/bin/env python3
# ============================================================
# survivor_proofs.py
# Formal runs on lane, reader, TB map and writer survivors
# ============================================================

import os
import re
import sys

from sby_run import checked_run, job_arguments, write_files
from unit_proofs import edited, renamed

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FORMAL = os.path.join(ROOT, "tests", "formal")


def source(name):
    with open(os.path.join(ROOT, "rtl", f"{name}.sv")) as handle:
        return handle.read()


# ------------------------------------------------------------
# Clock gates and multipliers
# ------------------------------------------------------------

GATE = re.compile(r"^  *qrm_clock_gate (\w+) \(\n(.*?)\n *\);\n", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\s*\((.*)\),?\s*$")


def ungated(text):
    """Flops behind each clock gate become flops with its enable on the gate's clock.

    At zero delay the ASAP7 gate passes an edge exactly when enable or reset
    is 1 in the cycle before it, and scan_en is 0 in func.
    """
    while True:
        found = GATE.search(text)
        if not found:
            return text
        pins = dict(PIN.match(line).groups() for line in found.group(2).splitlines())
        text = text[:found.start()] + text[found.end():]
        old = f"always_ff @(posedge {pins['gated_clk']}) begin"
        new = f"always_ff @(posedge {pins['clk']}) if (({pins['enable']}) | ({pins['reset']})) begin"
        if old not in text:
            raise SystemExit(f"no flops behind {found.group(1)}")
        text = text.replace(old, new)


# Booth rows and carry-save trees are read as black boxes, and these
# models give them a free output in every cycle. The miters tie the outputs
# of the two copies wherever their inputs agree.
CUT = """module qrm_partial_products #(parameter MULTIPLICAND_WIDTH = 16, parameter DIGITS = 8,
                             parameter PRODUCT_WIDTH = 32) (
  input  [MULTIPLICAND_WIDTH-1:0]     multiplicand,
  input  [DIGITS-1:0]                 negative,
  input  [DIGITS-1:0]                 one,
  input  [DIGITS-1:0]                 two,
  output [DIGITS*PRODUCT_WIDTH-1:0]   rows
);
  assign rows = $anyseq;
endmodule

module qrm_csa_tree #(parameter ROWS = 8, parameter WIDTH = 32, parameter BOOTH_ROWS = 0,
                      parameter BOOTH_WIDTH = 0, parameter EXTRA_WIDTH = WIDTH) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:1]      carry
);
  assign sum   = $anyseq;
  assign carry = $anyseq;
endmodule
"""
CUT_MODULES = ("qrm_partial_products", "qrm_csa_tree")

# read_slang hands a black box the local parameters of its body as well,
# which the models above do not declare
CUT_UNSET = """setparam -unset ROW_WIDTH -unset LAST_ONES -unset j t:qrm_partial_products
setparam -unset LEVELS -unset l -unset COUNT -unset i -unset PREVIOUS -unset GROUPS -unset LEFTOVER -unset g t:qrm_csa_tree
"""

# ------------------------------------------------------------
# Mutants
# ------------------------------------------------------------

OUT_LIVE_REGISTER = """      live     <= '0;
      out_live <= 1'b0;
    end else begin
      live     <= {live[3:0], in_live};
      out_live <= live[4];
    end
  end
"""

OUT_LIVE_STUCK = """      live     <= '0;
    end else begin
      live     <= {live[3:0], in_live};
    end
  end

  assign out_live = 1'b1;
"""

OUT_LEVEL_MASKED = "      out_level <= live[4] ? level : 16'd0;\n"
OUT_LEVEL_OPEN = "      out_level <= level;\n"


def lane_files(control):
    original = ungated(source("qrm_lane"))
    mutant = edited(renamed(original, "qrm_lane", "lane_mutant"), OUT_LIVE_REGISTER, OUT_LIVE_STUCK)
    if control:
        mutant = edited(mutant, OUT_LEVEL_MASKED, OUT_LEVEL_OPEN)
    return {
        "lane_reference.sv": renamed(original, "qrm_lane", "lane_reference"),
        "lane_mutant.sv": mutant,
        "cut_multipliers.v": CUT,
    }


LANE_RESET_REGISTER = """  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end
"""

LANE_RESET_STUCK = "  assign lane_rst = 1'b0;\n"

# the lanes reset two cycles after rst instead of one
LANE_RESET_LATE = """  logic lane_rst_early;

  always_ff @(posedge clk) begin
    lane_rst_early <= rst;
    lane_rst       <= lane_rst_early;
  end
"""

LATENCY_CHECK = "      latency_check: assert (delivered == history[3'(edge_count - 3'(LATENCY + 1))]);\n"


def requant_files(control):
    original = edited(ungated(source("qrm_requant")), LATENCY_CHECK, "")
    mutant = renamed(original, "qrm_requant", "requant_mutant")
    mutant = edited(mutant, LANE_RESET_REGISTER, LANE_RESET_LATE if control else LANE_RESET_STUCK)
    return {
        "requant_reference.sv": renamed(original, "qrm_requant", "requant_reference"),
        "requant_mutant.sv": mutant,
        "qrm_lane.sv": ungated(source("qrm_lane")),
        "cut_multipliers.v": CUT,
    }


# The draw names bit 0 of group in the CU size select without saying which
# select, so both are run. The one of 8x8 groups reads the block to the
# right, and the one of 16x16 groups the group to the right. The control
# reads a block of the 16x16 square to the right, since bits 0 and 1 of an
# 8x8 group both stay inside its own square.
SELECT_8 = "      2'd0:    group_cu_size = {30'd0, cu_sizes[2*group +: 2]};\n"
SELECT_16 = "      2'd1:    group_cu_size = {24'd0, cu_sizes[8*group[1:0] +: 8]};\n"

READER_MUTANTS = {
    "select_8": (SELECT_8, "      2'd0:    group_cu_size = {30'd0, cu_sizes[2*{group[3:1], 1'b1} +: 2]};\n"),
    "select_16": (SELECT_16, "      2'd1:    group_cu_size = {24'd0, cu_sizes[8*{group[1], 1'b1} +: 8]};\n"),
    "select_8_bit_2": (SELECT_8,
                       "      2'd0:    group_cu_size = {30'd0, cu_sizes[2*{group[3], 1'b1, group[1:0]} +: 2]};\n"),
}


def reader_files(mutant):
    original = ungated(source("qrm_coef_reader"))
    changed = edited(renamed(original, "qrm_coef_reader", "reader_mutant"), *READER_MUTANTS[mutant])
    return {
        "reader_reference.sv": renamed(original, "qrm_coef_reader", "reader_reference"),
        "reader_mutant.sv": changed,
    }


LUMA_FIELDS = """          if (write_luma) begin
            luma_size[b] <= write_size;
            cu_size[b]   <= write_cu_size;
            intra[b]     <= write_intra;
            dc[b]        <= write_dc;
          end
"""

LUMA_FIELDS_NO_INTRA = """          if (write_luma) begin
            luma_size[b] <= write_size;
            cu_size[b]   <= write_cu_size;
            dc[b]        <= write_dc;
          end
"""

# write_luma stuck at 1 in the intra enable, in both halves
INTRA_ANY_WRITE = LUMA_FIELDS_NO_INTRA + "          intra[b] <= write_intra;\n"

# the control keeps write_luma and loses write_blocks[b] instead
CR_FIELDS = """          if (write_cr) begin
            cr_size[b] <= write_size;
          end
        end
"""
CR_FIELDS_INTRA_EVERY_BLOCK = CR_FIELDS + """        if (write & write_luma) begin
          intra[b] <= write_intra;
        end
"""


def tb_map_files(control):
    original = ungated(source("qrm_tb_map"))
    mutant = renamed(original, "qrm_tb_map", "tb_map_mutant")
    if control:
        mutant = edited(edited(mutant, LUMA_FIELDS, LUMA_FIELDS_NO_INTRA), CR_FIELDS, CR_FIELDS_INTRA_EVERY_BLOCK)
    else:
        mutant = edited(mutant, LUMA_FIELDS, INTRA_ANY_WRITE)
    return {
        "tb_map_reference.sv": renamed(original, "qrm_tb_map", "tb_map_reference"),
        "tb_map_mutant.sv": mutant,
    }


# The control drops the port's first cycle of rest after a DC block's last
# beat, so two DC blocks can follow each other at once.
READY_AFTER_DC = "                      ~(accept & pin_dc_last) & ~(in_valid & in_dc_last);\n"
READY_AFTER_DC_SHORT = "                      ~(in_valid & in_dc_last);\n"


def spacing_files(control):
    original = ungated(source("qrm_coef_writer"))
    if control:
        original = edited(original, READY_AFTER_DC, READY_AFTER_DC_SHORT)
    return {"writer_reference.sv": renamed(original, "qrm_coef_writer", "writer_reference")}


# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

LANE_SOURCES = ["lane_reference.sv", "lane_mutant.sv", "qrm_booth_recoder.sv",
                "qrm_prefix_adder.sv", "qrm_partial_products.sv", "qrm_csa_tree.sv"]

REQUANT_SOURCES = ["requant_reference.sv", "requant_mutant.sv", "qrm_lane.sv",
                   "qrm_booth_recoder.sv", "qrm_prefix_adder.sv", "qrm_partial_products.sv",
                   "qrm_csa_tree.sv"]

READER_SOURCES = ["qrm_coef_pkg.sv", "reader_reference.sv", "reader_mutant.sv"]


JOBS = {
    "lane_out_live": dict(
        title="seed 2 number 98, lane 3 out_live stuck at 1",
        files=lambda: lane_files(False), top="lane_miter",
        sources=LANE_SOURCES, cut=True,
        runs=("reach", "prove"), expected="PASS"),
    "lane_out_live_control": dict(
        title="out_live stuck at 1 with out_level no longer masked by live[4]",
        files=lambda: lane_files(True), top="lane_miter",
        sources=LANE_SOURCES, cut=True,
        runs=("bmc",), expected="FAIL"),
    "requant_lane_reset": dict(
        title="seed 3 number 106, the lanes' lane_rst stuck at 0",
        files=lambda: requant_files(False), top="requant_miter",
        sources=REQUANT_SOURCES, cut=True,
        runs=("reach", "prove"), expected="PASS"),
    "requant_lane_reset_control": dict(
        title="the lanes' reset taken one cycle later than lane_rst",
        files=lambda: requant_files(True), top="requant_miter",
        sources=REQUANT_SOURCES, cut=True,
        runs=("bmc",), expected="FAIL"),
    "reader_select_8": dict(
        title="seed 3 number 31 in the select of 8x8 groups, group[0] stuck at 1",
        files=lambda: reader_files("select_8"), top="reader_miter",
        sources=READER_SOURCES, parameters="-G WATCH_SIZE=0 -G WATCH_BIT=0",
        runs=("reach", "prove"), expected="PASS"),
    "reader_select_16": dict(
        title="seed 3 number 31 in the select of 16x16 groups, group[0] stuck at 1",
        files=lambda: reader_files("select_16"), top="reader_miter",
        sources=READER_SOURCES, parameters="-G WATCH_SIZE=1 -G WATCH_BIT=0",
        runs=("reach", "bmc"), expected="FAIL"),
    "reader_select_control": dict(
        title="group[2] stuck at 1 in the select of 8x8 groups",
        files=lambda: reader_files("select_8_bit_2"), top="reader_miter",
        sources=READER_SOURCES, parameters="-G WATCH_SIZE=0 -G WATCH_BIT=2",
        runs=("bmc",), expected="FAIL"),
    "tb_map_intra": dict(
        title="seed 3 number 95, write_luma stuck at 1 for intra",
        files=lambda: tb_map_files(False), top="tb_map_miter",
        sources=["tb_map_reference.sv", "tb_map_mutant.sv"],
        runs=("reach", "prove"), expected="PASS"),
    "tb_map_intra_control": dict(
        title="write_blocks[b] stuck at 1 for intra",
        files=lambda: tb_map_files(True), top="tb_map_miter",
        sources=["tb_map_reference.sv", "tb_map_mutant.sv"],
        runs=("bmc",), expected="FAIL"),
    "writer_dc_spacing": dict(
        title="no cycle loads both the row pass and the DC holds",
        files=lambda: spacing_files(False), top="writer_spacing",
        sources=["writer_reference.sv"],
        runs=("prove",), expected="PASS"),
    "writer_dc_spacing_control": dict(
        title="'accept & pin_dc_last' stuck at 0 in the writer's ready",
        files=lambda: spacing_files(True), top="writer_spacing",
        sources=["writer_reference.sv"],
        runs=("bmc",), expected="FAIL"),
}

RUNS = {
    "bmc":   dict(mode="bmc",   depth=20, check=0),
    "prove": dict(mode="prove", depth=2,  check=1),
    "reach": dict(mode="cover", depth=20, check=2),
}

# Flops start at zero, as in the sign-off draw's proofs.
SBY = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
{cut}read_slang --single-unit --top {top}{blackboxes} -G CHECK={check}{parameters} {sources} {miter}
{unset}prep -top {top}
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
    arguments = job_arguments("Formal runs on lane, reader, TB map and writer survivors.", JOBS)

    failed = 0
    for name in arguments.jobs:
        job = JOBS[name]
        folder = os.path.abspath(os.path.join(arguments.out, name))
        written = job["files"]()
        write_files(folder, written)
        files = [os.path.join(folder, s) if s in written else os.path.join(ROOT, "rtl", s)
                 for s in job["sources"]]
        cut = ""
        blackboxes = ""
        unset = ""
        if job.get("cut"):
            files.append(os.path.join(folder, "cut_multipliers.v"))
            cut = "read_verilog -formal cut_multipliers.v\n"
            blackboxes = "".join(f" --blackboxed-module {module}" for module in CUT_MODULES)
            unset = CUT_UNSET
        miter = f"{job['top']}.sv"
        files.append(os.path.join(FORMAL, miter))

        for run in job["runs"]:
            settings = RUNS[run]
            script = SBY.format(mode=settings["mode"], depth=settings["depth"],
                                timeout=arguments.timeout, top=job["top"], check=settings["check"],
                                cut=cut, blackboxes=blackboxes, unset=unset,
                                parameters=" " + job["parameters"] if job.get("parameters") else "",
                                sources=" ".join(job["sources"]), miter=miter,
                                files="\n".join(files))
            expected = "PASS" if settings["mode"] == "cover" else job["expected"]
            failed += checked_run(folder, name, run, script, expected, (26, 14))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
