#!/usr/bin/env python3
# ============================================================
# product_row_check.py
# Cases that observe the top row of the k multiply
# ============================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import model.qrm_model as qrm  # noqa: E402

LEVEL_SCALE = qrm.LEVEL_SCALE
ROW_BITS = 24
PRODUCT_BITS = 47
MASK34 = (1 << 34) - 1
MASK63 = (1 << 63) - 1

# ------------------------------------------------------------
# Lane arithmetic of stage 1 to 3
# ------------------------------------------------------------

# The k multiply is u_scaled_rows in qrm_lane. Its top Booth digit is bit 9
# of k 2^(s % 4), so the top row is either 0 or c w itself, placed at bit 10
# of the sum y'. A row bit that is wrong moves y' by 2^(10 + bit).


def scaled_sum(level, weight, qs, tb_log2):
    """Top row digit, c w and y' of an HEVC coefficient, as the lane forms them."""
    shift = 10 + qs // 6 - (tb_log2 + 5)
    coarse = shift >> 2
    fine = (LEVEL_SCALE[qs % 6] << (shift & 3)) & 0x3FF
    top_digit = (fine >> 9) & 1
    product = level * weight * fine
    rounding = (1 << (9 - 4 * coarse)) if shift < 10 else 0
    bound = 1 << (25 - 4 * coarse)
    return top_digit, level * weight, coarse, (product + rounding + bound) & MASK34


def dequantized(total, coarse):
    """d from the 34-bit sum y', with the range test and clip of stage 3."""
    signed_total = total - (1 << 34) if total >> 33 else total
    if (total >> (26 - 4 * coarse)) != 0:
        return -32768 if signed_total < 0 else 32767
    window = (total << (4 * coarse)) >> 10 & 0xFFFF
    value = window ^ 0x8000
    return value - 0x10000 if value & 0x8000 else value


# ------------------------------------------------------------
# Coefficients with their lanes
# ------------------------------------------------------------

class LaneModel(qrm.Model):
    """The reference model, recording the arguments of every coefficient."""

    def __init__(self, writes, lanes):
        super().__init__(writes, lanes)
        self.records = []
        self.captured = None
        self.by_unit = {}

    def unit_levels(self, plane, ux, uy, qts):
        self.captured = []
        result = super().unit_levels(plane, ux, uy, qts)
        self.by_unit[plane, ux, uy] = self.captured
        self.captured = None
        return result

    def form_beats(self, keys, outputs):
        segment = []
        for position, key in enumerate(keys):
            segment.append(key)
            unit = self.units[key]
            following = self.units[keys[position + 1]] if position + 1 < len(keys) else None
            if following is not None and following.block is unit.block:
                continue
            coefficients = [entry for member in segment for entry in self.by_unit[member]]
            for offset, entry in enumerate(coefficients):
                self.records.append((offset % self.lanes,) + entry)
            segment = []
        return super().form_beats(keys, outputs)


def install_recorder(lane_model):
    dequantize = qrm.dequantize
    requantize = qrm.requantize
    pending = {}

    def record_dequantize(level, weight, qs, src_hevc, tb_log2, i, j, dc, luma):
        value = dequantize(level, weight, qs, src_hevc, tb_log2, i, j, dc, luma)
        pending["source"] = (level, weight, qs, src_hevc, tb_log2)
        return value

    def record_requantize(value, recip, qt, src_hevc, tb_log2, i, j, dc, intra):
        result = requantize(value, recip, qt, src_hevc, tb_log2, i, j, dc, intra)
        if lane_model.captured is not None:
            lane_model.captured.append(pending["source"] + (value, recip, qt, i, j, dc, intra, result))
        return result

    qrm.dequantize = record_dequantize
    qrm.requantize = record_requantize
    return dequantize, requantize


def case_coefficients(directory, lanes):
    writes = [qrm.ConfigWrite.unpack(w) for w in qrm.read_hex(f"{directory}/config.hex")]
    beats = [qrm.Beat.unpack(w) for w in qrm.read_hex(f"{directory}/coef.hex")]
    words = [qrm.QpWord.unpack(w) for w in qrm.read_hex(f"{directory}/qpmap.hex")]
    lane_model = LaneModel(writes, lanes)
    saved = install_recorder(lane_model)
    try:
        lane_model.load_qpmap(words)
        lane_model.load_coefficients(beats)
        lane_model.run()
    finally:
        qrm.dequantize, qrm.requantize = saved
    return lane_model.records


# ------------------------------------------------------------
# Observation of each row bit
# ------------------------------------------------------------

def product_level(value, recip, qt, src_hevc, tb_log2, i, j, dc, intra):
    """Top row of the d T' multiply and the level, as stages 4 and 5 form them."""
    if src_hevc:
        scale = qrm.QUANT_SCALE[qt % 6]
    elif dc or tb_log2 == 2:
        scale = qrm.AVC4[0 if dc else qrm.class4(i, j)][qt % 6]
    else:
        scale = qrm.AVC8[qrm.class8(i, j)][qt % 6]
    factor = (recip * scale) << (12 - qt // 6 + tb_log2 - 2)
    offset = qrm.INTRA_OFFSET if intra else qrm.INTER_OFFSET
    digits = value & 0xFFFF
    negative = digits >> 15
    high = (digits >> 14) & 1
    low = (digits >> 13) & 1
    if high ^ low:
        selected = factor
    elif negative ^ high:
        selected = factor << 1
    else:
        selected = 0
    row = selected ^ (((1 << 48) - 1) if negative else 0)
    if value >= 0:
        total = value * factor + (offset << 35)
    else:
        total = value * factor + ((512 - offset) << 35) - 1
    return row, total & MASK63


def sum_level(total):
    wide = total >> 44
    wide = wide - (1 << 19) if wide >> 18 else wide
    return qrm.clip16(wide)


def observe_product(records, seen):
    """Marks (lane, bit, stuck value) for bits of the top row of the d T' multiply."""
    for record in records:
        lane, level, weight, qs, src_hevc, tb_log2, value, recip, qt, i, j, dc, intra, result = record
        row, total = product_level(value, recip, qt, src_hevc, tb_log2, i, j, dc, intra)
        if sum_level(total) != result:
            raise AssertionError(f"final sum gives {sum_level(total)}, model {result}")
        for bit in range(PRODUCT_BITS):
            actual = (row >> bit) & 1
            stuck = 1 - actual
            if sum_level((total + (stuck - actual) * (1 << (14 + bit))) & MASK63) != result:
                seen.add((lane, bit, stuck))


def observe(records, requantize, seen):
    """Marks (lane, bit, stuck value) for every row bit whose fault moves a level."""
    for record in records:
        lane, level, weight, qs, src_hevc, tb_log2, value, recip, qt, i, j, dc, intra, result = record
        if not src_hevc:
            continue
        top_digit, weighted, coarse, total = scaled_sum(level, weight, qs, tb_log2)
        if dequantized(total, coarse) != value:
            raise AssertionError(f"lane sum gives {dequantized(total, coarse)}, model {value}")
        if not top_digit:
            continue
        for bit in range(ROW_BITS):
            actual = (weighted >> bit) & 1
            stuck = 1 - actual
            moved = dequantized((total + (stuck - actual) * (1 << (10 + bit))) & MASK34, coarse)
            if requantize(moved, recip, qt, src_hevc, tb_log2, i, j, dc, intra) != result:
                seen.add((lane, bit, stuck))


def report(title, total, lanes, width, low_bits):
    print()
    print(title)
    print("lane  stuck  row bits observed")
    missing = 0
    for lane in range(lanes):
        for stuck in (0, 1):
            bits = [bit for bit in range(width) if (lane, bit, stuck) in total]
            missing += sum(1 for bit in range(low_bits) if (lane, bit, stuck) not in total)
            text = ",".join(str(bit) for bit in bits) or "none"
            print(f"{lane:4d}  {stuck:5d}  {text}")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Top-row bits of the lane multipliers that the cases observe.")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--bits", type=int, default=13, help="low row bits that must be observed")
    parser.add_argument("cases", nargs="*", help="case names; default every case")
    arguments = parser.parse_args()

    root = os.path.join(ROOT, "tests", "cases", f"n{arguments.lanes}")
    names = arguments.cases or sorted(os.listdir(root))
    requantize = qrm.requantize
    scale_seen = set()
    product_seen = set()
    print("case                     k row  d T' row  (of 8 x row bits)")
    for name in names:
        records = case_coefficients(os.path.join(root, name), arguments.lanes)
        scale = set()
        product = set()
        observe(records, requantize, scale)
        observe_product(records, product)
        low = {fault for fault in product if fault[1] < arguments.bits}
        scale_seen |= scale
        product_seen |= product
        print(f"{name:24s} {len(scale):5d}  {len(product):8d}  low bits {len(low)}")

    missing = report("k multiply (u_scaled_rows), top row", scale_seen, arguments.lanes, ROW_BITS,
                     arguments.bits)
    missing += report("d T' multiply (u_product_rows), top row", product_seen, arguments.lanes,
                      PRODUCT_BITS, arguments.bits)
    print()
    if missing:
        print(f"ROW CHECK FAIL: {missing} faults on top-row bits 0 to {arguments.bits - 1} are not observed")
        return 1
    print(f"ROW CHECK PASS: every fault on top-row bits 0 to {arguments.bits - 1} is observed in every lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
