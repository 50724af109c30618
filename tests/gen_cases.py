#!/usr/bin/env python3
# ============================================================
# gen_cases.py
# Seeded generator of Rivoli-QRM test cases
# ============================================================

import argparse
import functools
import math
import os
import random
import shutil
import sys
import zlib
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.qrm_model import (  # noqa: E402
    AVC4, AVC8, COMP_CB, COMP_CR, COMP_JOINT, COMP_Y,
    INTER_OFFSET, INTRA_OFFSET, KIND_AC, KIND_CHROMA_DC, KIND_LUMA_DC, KIND_PLAIN,
    QUANT_SCALE, TABLE_ENTRIES, Beat, Geometry, Matrix, Model, PictureConfig, QpWord,
    chroma_qp, class4, class8, config_writes, dequantize, group_mean, reciprocal, run_case,
    slot_of, weight_position, write_hex, z_square,
)

BASE_SEED = 0x51524D

# ------------------------------------------------------------
# Chroma QP mappings
# ------------------------------------------------------------

HEVC_CHROMA = (29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37)
AVC_CHROMA  = (29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37,
               38, 38, 38, 39, 39, 39, 39)


def hevc_chroma(qpi):
    if qpi < 30:
        return qpi
    if qpi <= 42:
        return HEVC_CHROMA[qpi - 30]
    return qpi - 6


def avc_chroma(qpi):
    return qpi if qpi < 30 else AVC_CHROMA[qpi - 30]


def hevc_table():
    """HEVC chroma mapping in QP' units, indexed by QP'Y plus offset."""
    return [hevc_chroma(index - 12) + 12 for index in range(TABLE_ENTRIES)]


def vvc_table(rng):
    """A monotone sequence table of the kind a VVC encoder signals."""
    start = rng.randint(20, 44)
    rate = rng.uniform(0.55, 0.95)
    table = []
    value = 0
    for index in range(TABLE_ENTRIES):
        if index <= start:
            value = index
        elif rng.random() < rate:
            value += 1
        table.append(min(value, 75))
    return table


def source_chroma_qps(qp_y, src_hevc, cb_offset, cr_offset):
    mapping = hevc_chroma if src_hevc else avc_chroma
    top = 57 if src_hevc else 51
    result = []
    for offset in (cb_offset, cr_offset):
        qpi = min(max(qp_y - 12 + offset, -12), top)
        result.append(mapping(qpi) + 12)
    return result


# ------------------------------------------------------------
# Scaling matrices
# ------------------------------------------------------------

def make_matrix(rng, style, side, low, with_dc, choices=None):
    if style == "flat":
        entries = [[16] * side for _ in range(side)]
        return Matrix(entries, 16 if with_dc else 0)

    if style == "smooth":
        slope = rng.uniform(0.3, 3.0)
        bias = rng.randint(-4, 4)
        entries = []
        for row in range(side):
            line = []
            for column in range(side):
                frequency = (row + column) * 8 / side
                line.append(min(255, max(low, round(16 + bias + slope * frequency ** 1.6))))
            entries.append(line)
        dc = min(255, max(low, 16 + rng.randint(-4, 4)))
        return Matrix(entries, dc if with_dc else 0)

    if style == "random":
        entries = [[rng.randint(low, 255) for _ in range(side)] for _ in range(side)]
        return Matrix(entries, rng.randint(low, 255) if with_dc else 0)

    if style == "choices":
        entries = [[rng.choice(choices) for _ in range(side)] for _ in range(side)]
        return Matrix(entries, rng.choice(choices) if with_dc else 0)

    # extreme: the end values of the range dominate
    choices = (low, low, 255, 255, low + 1, 254, 16)
    entries = [[rng.choice(choices) for _ in range(side)] for _ in range(side)]
    entries[0][0] = low
    entries[side - 1][side - 1] = 255
    return Matrix(entries, rng.choice((low, 255)) if with_dc else 0)


# ------------------------------------------------------------
# Case description
# ------------------------------------------------------------

@dataclass
class Profile:
    density: float
    large: float
    extreme: float


PROFILES = {
    "sparse":  Profile(0.15, 0.01, 0.001),
    "normal":  Profile(0.35, 0.02, 0.003),
    "heavy":   Profile(0.60, 0.10, 0.020),
    "extreme": Profile(0.70, 0.30, 0.300),
}

EXTREME_LEVELS = (32767, -32768, -32767, 32766)


@dataclass
class CaseSpec:
    name: str
    info: str
    src_hevc: int
    tgt_vvc: int
    width: int
    height: int
    group: int
    ctb: int
    row_reset: int = 0
    slice_qp: int = None
    offsets: str = "zero"
    qp_mode: str = "mixed"
    qp_range: tuple = (22, 50)
    chroma_identity: bool = False
    identity_tables: bool = False
    source_weights: str = "smooth"
    target_weights: str = "smooth"
    cu_range: tuple = (8, 64)
    cu_split: float = 0.5
    tb_range: tuple = (4, 32)
    tb_split: float = 0.35
    avc_types: tuple = (0.3, 0.4, 0.3)
    zero_cu: float = 0.1
    pattern: str = None
    zero_tb: float = 0.25
    profile: str = "normal"
    dc_extreme: float = 0.0
    joint: float = 0.0
    full_beats: bool = False
    target_choices: tuple = None
    source_choices: tuple = None
    intra_share: float = 0.5
    qp_sequence: tuple = None
    group_qps: tuple = None
    factor_step: int = 0
    tune: str = None
    seed: int = 0
    content_seed: int = None


# ------------------------------------------------------------
# Picture content
# ------------------------------------------------------------

@dataclass
class Tb:
    comp: int
    kind: int
    x: int
    y: int
    size: int
    cu_size: int
    intra: int
    levels: list = field(default_factory=list)
    owner: tuple = None


class Content:
    def __init__(self, spec):
        self.spec = spec
        seed = spec.content_seed if spec.content_seed is not None else spec.seed
        self.rng = random.Random(BASE_SEED * 1000 + seed)
        self.config = self.make_config()
        self.cus = self.make_cus()
        self.qp = self.make_qps()
        if spec.pattern:
            self.apply_pattern()
        if spec.group_qps:
            self.fix_group_qps()
        self.tbs = []
        for cu in self.cus:
            self.tbs += self.make_tbs(cu)
        if spec.factor_step:
            self.tune_levels()
        if spec.tune:
            self.tune_positions(TUNINGS[spec.tune])

    # ---- registers and tables ----

    def make_config(self):
        spec = self.spec
        rng = self.rng
        if spec.offsets == "random":
            offsets = [rng.randint(-12, 12) for _ in range(3)]
        elif spec.offsets == "high":
            offsets = [12, 12, 12]
        else:
            offsets = [0, 0, 0]
        top = 75 if spec.tgt_vvc else 63
        slice_qp = spec.slice_qp if spec.slice_qp is not None else rng.randint(20, min(top, 50))
        config = PictureConfig(
            width=spec.width,
            height=spec.height,
            src_hevc=spec.src_hevc,
            tgt_vvc=spec.tgt_vvc,
            group_code=int(math.log2(spec.group)) - 3,
            ctb64=int(spec.ctb == 64),
            row_reset=spec.row_reset,
            slice_qp=slice_qp,
            cb_offset=offsets[0],
            cr_offset=offsets[1],
            joint_offset=offsets[2],
        )
        if spec.identity_tables:
            self.tables = [list(range(TABLE_ENTRIES)) for _ in range(3)]
        elif spec.tgt_vvc:
            self.tables = [vvc_table(rng) for _ in range(3)]
        else:
            self.tables = [hevc_table() for _ in range(3)]
        self.source_offsets = (0, 0)
        if spec.offsets == "random":
            self.source_offsets = (rng.randint(-12, 12), rng.randint(-12, 12))
        return config

    # ---- coding units ----

    def make_cus(self):
        spec = self.spec
        geometry = Geometry(self.config)
        cus = []
        for ctb_x, ctb_y in geometry.ctb_origins():
            if spec.src_hevc:
                self.split_cu(ctb_x, ctb_y, spec.ctb, cus)
            else:
                for dx, dy in z_square(spec.ctb // 16):
                    x = ctb_x + 16 * dx
                    y = ctb_y + 16 * dy
                    if x < spec.width and y < spec.height:
                        cus.append(self.new_cu(x, y, 16))
        return cus

    def split_cu(self, x, y, size, cus):
        spec = self.spec
        if x >= spec.width or y >= spec.height:
            return
        outside = x + size > spec.width or y + size > spec.height
        minimum, maximum = spec.cu_range
        split = size > maximum or outside or (size > minimum and self.rng.random() < spec.cu_split)
        if size > 8 and split:
            half = size // 2
            for dx, dy in z_square(2):
                self.split_cu(x + half * dx, y + half * dy, half, cus)
            return
        cus.append(self.new_cu(x, y, size))

    def new_cu(self, x, y, size):
        rng = self.rng
        spec = self.spec
        cu = {"x": x, "y": y, "size": size, "intra": int(rng.random() < spec.intra_share),
              "zero": rng.random() < spec.zero_cu}
        if not spec.src_hevc:
            roll = rng.random()
            first, second, _ = spec.avc_types
            cu["type"] = "i16" if roll < first else ("t4" if roll < first + second else "t8")
            if cu["type"] == "i16":
                cu["intra"] = 1
        return cu

    def effective_groups(self):
        """CUs of each effective group, in coding order."""
        group = self.spec.group
        result = []
        key = None
        for cu in self.cus:
            if cu["size"] > group:
                this = (cu["x"], cu["y"], cu["size"])
            else:
                this = (cu["x"] // group * group, cu["y"] // group * group, group)
            if this != key:
                result.append([])
                key = this
            result[-1].append(cu)
        return result

    def apply_pattern(self):
        """Uncoded groups between coded ones, or coded groups whose first CUs are uncoded."""
        rng = self.rng
        groups = self.effective_groups()
        for number, cus in enumerate(groups):
            for cu in cus:
                cu["zero"] = False
            if self.spec.pattern == "alternate":
                coded = number in (0, len(groups) - 1) or rng.random() < 0.5
                for cu in cus:
                    cu["zero"] = not coded
                cus[0]["strong"] = coded
            elif len(cus) > 1:
                first = rng.randint(1, len(cus) - 1)
                for cu in cus[:first]:
                    cu["zero"] = True
                cus[first]["strong"] = True
            else:
                cus[0]["strong"] = True

    # ---- source QPs ----

    def make_qps(self):
        spec = self.spec
        rng = self.rng
        low, high = spec.qp_range
        shared = rng.randint(low, high)
        qp = {}
        for number, cu in enumerate(self.cus):
            if spec.qp_mode == "uniform":
                qp_y = shared
            elif spec.qp_mode == "sequence":
                qp_y = spec.qp_sequence[number % len(spec.qp_sequence)]
            elif spec.qp_mode == "extreme":
                qp_y = rng.choice((low, low, high, high, rng.randint(low, high)))
            else:
                qp_y = rng.randint(low, high)
            if spec.chroma_identity:
                qp_cb = qp_cr = qp_y
            else:
                qp_cb, qp_cr = source_chroma_qps(qp_y, spec.src_hevc, *self.source_offsets)
            cu["qp"] = qp_y
            for y in range(cu["y"], cu["y"] + cu["size"], 4):
                for x in range(cu["x"], cu["x"] + cu["size"], 4):
                    qp[x // 4, y // 4] = (qp_y, qp_cb, qp_cr)
        return qp

    def fix_group_qps(self):
        """One QP for every CU of each listed group, coded from its first CU."""
        spec = self.spec
        group = spec.group
        for group_x, group_y, qp_y in spec.group_qps:
            cus = [cu for cu in self.cus
                   if cu["x"] // group * group == group_x and cu["y"] // group * group == group_y]
            assert cus and all(cu["size"] <= group for cu in cus)
            if spec.chroma_identity:
                qp_cb = qp_cr = qp_y
            else:
                qp_cb, qp_cr = source_chroma_qps(qp_y, spec.src_hevc, *self.source_offsets)
            for cu in cus:
                cu["qp"] = qp_y
                cu["zero"] = False
                for y in range(cu["y"], cu["y"] + cu["size"], 4):
                    for x in range(cu["x"], cu["x"] + cu["size"], 4):
                        self.qp[x // 4, y // 4] = (qp_y, qp_cb, qp_cr)
            cus[0]["strong"] = True

    # ---- transform blocks ----

    def make_tbs(self, cu):
        tbs = []
        if self.spec.src_hevc:
            size = min(cu["size"], 32)
            for y in range(cu["y"], cu["y"] + cu["size"], size):
                for x in range(cu["x"], cu["x"] + cu["size"], size):
                    self.split_tb(cu, x, y, size, tbs)
        else:
            self.macroblock_tbs(cu, tbs)
        for tb in tbs:
            tb.owner = (cu["x"], cu["y"])
        if cu.get("strong"):
            first = tbs[0]
            first.levels[0] = self.rng.choice((-1, 1)) * self.rng.randint(300, 1000)
        return tbs

    def split_tb(self, cu, x, y, size, tbs):
        spec = self.spec
        minimum, maximum = spec.tb_range
        split = size > maximum or (size > minimum and self.rng.random() < spec.tb_split)
        if split and size > 4:
            half = size // 2
            for dx, dy in z_square(2):
                self.split_tb(cu, x + half * dx, y + half * dy, half, tbs)
            if size == 8:
                self.chroma_tbs(cu, x, y, 4, tbs)
            return
        tbs.append(self.plain_tb(cu, COMP_Y, x, y, size))
        if size >= 8:
            self.chroma_tbs(cu, x, y, size // 2, tbs)

    def chroma_tbs(self, cu, x, y, size, tbs):
        joint = self.spec.tgt_vvc and self.rng.random() < self.spec.joint
        first = self.plain_tb(cu, COMP_JOINT if joint else COMP_CB, x // 2, y // 2, size)
        second = self.plain_tb(cu, COMP_CR, x // 2, y // 2, size, zero=joint)
        tbs += [first, second]

    def plain_tb(self, cu, comp, x, y, size, zero=False, kind=KIND_PLAIN):
        """A TB at sample (x, y) of its own component."""
        zero = zero or cu["zero"] or self.rng.random() < self.spec.zero_tb
        tb = Tb(comp, kind, x, y, size, int(math.log2(cu["size"])) - 3, cu["intra"])
        tb.levels = self.tb_levels(size, zero)
        if kind == KIND_AC and self.rng.random() < 0.5:
            tb.levels[0] = self.rng.choice((1, -3, 100, -32768, 32767))
        return tb

    def macroblock_tbs(self, cu, tbs):
        x = cu["x"]
        y = cu["y"]
        if cu["type"] == "i16":
            dc = Tb(COMP_Y, KIND_LUMA_DC, x, y, 16, 1, 1)
            dc.levels = self.dc_levels(16, cu["zero"])
            tbs.append(dc)
            for dx, dy in z_square(4):
                tbs.append(self.plain_tb(cu, COMP_Y, x + 4 * dx, y + 4 * dy, 4, kind=KIND_AC))
        else:
            size = 4 if cu["type"] == "t4" else 8
            for dx, dy in z_square(16 // size):
                tbs.append(self.plain_tb(cu, COMP_Y, x + size * dx, y + size * dy, size))

        for comp in (COMP_CB, COMP_CR):
            dc = Tb(comp, KIND_CHROMA_DC, x // 2, y // 2, 8, 1, cu["intra"])
            dc.levels = self.dc_levels(4, cu["zero"])
            tbs.append(dc)
            for dx, dy in z_square(2):
                tbs.append(self.plain_tb(cu, comp, x // 2 + 4 * dx, y // 2 + 4 * dy, 4, kind=KIND_AC))

    # ---- levels ----

    def draw_level(self, frequency):
        rng = self.rng
        profile = PROFILES[self.spec.profile]
        if rng.random() >= profile.density * (1.0 - 0.8 * frequency):
            return 0
        roll = rng.random()
        if roll < profile.extreme:
            return rng.choice(EXTREME_LEVELS)
        if roll < profile.extreme + profile.large:
            magnitude = int(2 ** rng.uniform(5, 15))
        else:
            magnitude = 1 + int(rng.expovariate(0.6))
        return magnitude if rng.random() < 0.5 else -magnitude

    def tb_levels(self, size, zero):
        """Levels in TB index order: units in z-order, rows top to bottom."""
        levels = []
        for ux, uy in z_square(size // 4):
            for k in range(4):
                for j in range(4):
                    if zero:
                        levels.append(0)
                        continue
                    frequency = (4 * ux + j + 4 * uy + k) / (2 * size)
                    levels.append(self.draw_level(frequency))
        return levels

    def tune_levels(self):
        """Levels whose target level moves when T = R Q is off by factor_step.

        Rows alternate between a step up and a step down, so every lane sees
        both. Only one target weight, flat source weights and one QP' for
        every component are handled. A TB size with no such level keeps its
        levels.
        """
        spec = self.spec
        assert spec.src_hevc and spec.qp_mode == "uniform" and spec.chroma_identity
        assert spec.source_weights == "flat" and len(spec.target_choices) == 1
        assert not spec.tgt_vvc and spec.offsets == "zero"
        qp = spec.qp_range[0]
        weight = spec.target_choices[0]
        for tb in self.tbs:
            tb_log2 = int(math.log2(tb.size))
            for number in range(len(tb.levels)):
                direction = 1 if number // 4 % 2 == 0 else -1
                choices = sensitive_levels(qp, tb_log2, tb.comp == COMP_Y, tb.intra,
                                           direction * spec.factor_step, weight)
                if choices:
                    level = self.rng.choice(choices)
                    tb.levels[number] = level if self.rng.random() < 0.5 else -level

    def tune_positions(self, search):
        """Levels drawn from what search offers at each position.

        Positions for which search offers nothing keep their drawn levels.
        """
        spec = self.spec
        config = self.config
        geometry = Geometry(config)
        sources = matrices(self, True)
        targets = matrices(self, False)
        offsets = (config.cb_offset, config.cr_offset, config.joint_offset)
        for tb in self.tbs:
            if tb.kind in (KIND_LUMA_DC, KIND_CHROMA_DC):
                continue
            luma = tb.comp == COMP_Y
            scale = 1 if luma else 2
            plane = 0 if luma else (2 if tb.comp == COMP_CR else 1)
            tb_log2 = int(math.log2(tb.size))
            slot = slot_of(tb_log2, tb.comp, tb.intra)

            for number, (ux, uy) in enumerate(z_square(tb.size // 4)):
                luma_x = (tb.x + 4 * ux) * scale
                luma_y = (tb.y + 4 * uy) * scale
                qs = self.qp[luma_x // 4, luma_y // 4][plane]
                group_x = luma_x // spec.group * spec.group
                group_y = luma_y // spec.group * spec.group
                units = geometry.luma_units_of_group(group_x, group_y)
                qt = group_mean([self.qp[unit][0] for unit in units])
                if not luma:
                    qt = chroma_qp(self.tables[tb.comp - 1], qt, offsets[tb.comp - 1], config.tgt_vvc)

                for k in range(4):
                    for j in range(4):
                        position = 16 * number + 4 * k + j
                        if tb.kind == KIND_AC and position == 0:
                            continue
                        entry = weight_position(tb_log2, 4 * ux + j, 4 * uy + k)
                        if entry is None:
                            weight = sources[slot].dc
                            target = targets[slot].dc
                        else:
                            weight = sources[slot].entries[entry[0]][entry[1]]
                            target = targets[slot].entries[entry[0]][entry[1]]
                        choices = search(weight, qs, spec.src_hevc, tb_log2, k % 4, j % 4, luma,
                                         reciprocal(target), qt, tb.intra)
                        if choices:
                            tb.levels[position] = self.rng.choice(choices)

    def dc_levels(self, count, zero):
        if zero:
            return [0] * count
        if self.rng.random() < self.spec.dc_extreme:
            pattern = self.rng.choice(("same", "first", "mixed"))
            if pattern == "same":
                value = self.rng.choice(EXTREME_LEVELS)
                return [value] * count
            if pattern == "first":
                return [self.rng.choice(EXTREME_LEVELS)] + [0] * (count - 1)
            return [self.rng.choice(EXTREME_LEVELS + (0,)) for _ in range(count)]
        return [self.draw_level(index / count) for index in range(count)]


@functools.lru_cache(maxsize=None)
def sensitive_levels(qp, tb_log2, luma, intra, step, weight):
    """Positive HEVC levels whose target level changes with T + step.

    The source weight is 16 and every target weight is the one given.
    """
    factor = reciprocal(weight) * QUANT_SCALE[qp % 6]
    shift = 34 + qp // 6 - tb_log2
    offset = (INTRA_OFFSET if intra else INTER_OFFSET) << (shift - 9)
    found = []
    for level in range(1, 32768):
        magnitude = abs(dequantize(level, 16, qp, 1, tb_log2, 1, 1, False, luma))
        exact = (magnitude * factor + offset) >> shift
        moved = (magnitude * (factor + step) + offset) >> shift
        if exact != moved and max(exact, moved) <= 32767:
            found.append(level)
    return tuple(found)


def source_level(value, weight, qs, src_hevc, tb_log2, i, j, luma):
    """A level that dequantizes to exactly value, or None."""
    low = -32768
    high = 32767
    while low < high:
        middle = (low + high) // 2
        if dequantize(middle, weight, qs, src_hevc, tb_log2, i, j, False, luma) < value:
            low = middle + 1
        else:
            high = middle
    if dequantize(low, weight, qs, src_hevc, tb_log2, i, j, False, luma) != value:
        return None
    return low


def quantizer(src_hevc, tb_log2, i, j, recip, qt, intra):
    """T, S and o of the target quantizer at one position."""
    if src_hevc:
        scale = QUANT_SCALE[qt % 6]
    elif tb_log2 == 2:
        scale = AVC4[class4(i, j)][qt % 6]
    else:
        scale = AVC8[class8(i, j)][qt % 6]
    return recip * scale, 34 + qt // 6 - tb_log2, INTRA_OFFSET if intra else INTER_OFFSET


def signed_levels(magnitudes, weight, qs, src_hevc, tb_log2, i, j, luma):
    found = []
    for magnitude in magnitudes:
        for sign in (1, -1):
            level = source_level(sign * magnitude, weight, qs, src_hevc, tb_log2, i, j, luma)
            if level is not None:
                found.append(level)
    return tuple(found)


@functools.lru_cache(maxsize=None)
def tie_levels(weight, qs, src_hevc, tb_log2, i, j, luma, recip, qt, intra):
    """Levels of both signs for which |d| T + (o << (S - 9)) is a multiple of 2^S.

    At such a tie the bits below the level in the lanes' final sum are all
    zero for a positive d and all one for a negative d, so a product bit or
    a low carry that is off by any amount moves the level. A tie needs |d| T
    to hold exactly S - 9 factors of two, and its odd part is then fixed
    modulo 512. i and j need only be the position modulo 4.
    """
    factor, shift, offset = quantizer(src_hevc, tb_log2, i, j, recip, qt, intra)

    twos = (factor & -factor).bit_length() - 1
    spare = shift - 9 - twos
    if spare < 0:
        return ()
    odd = (-offset * pow(factor >> twos, -1, 512)) % 512

    magnitudes = []
    for magnitude in range(odd << spare, 32768, 512 << spare):
        if (magnitude * factor + (offset << (shift - 9))) >> shift > 32767:
            break
        magnitudes.append(magnitude)
    return signed_levels(magnitudes, weight, qs, src_hevc, tb_log2, i, j, luma)


NEAR_TIE_BITS = 14


@functools.lru_cache(maxsize=None)
def near_tie_magnitudes(factor, shift, offset):
    window = 1 << (shift - NEAR_TIE_BITS)
    mask = (1 << shift) - 1
    step = factor & mask
    remainder = (offset << (shift - 9)) & mask
    top = min(32767, ((32768 << shift) - (offset << (shift - 9)) - 1) // factor)
    found = []
    for magnitude in range(1, top + 1):
        remainder = (remainder + step) & mask
        if remainder < window or remainder > mask - window:
            found.append(magnitude)
    return tuple(found)


@functools.lru_cache(maxsize=None)
def near_tie_levels(weight, qs, src_hevc, tb_log2, i, j, luma, recip, qt, intra):
    """Levels of both signs within 2^(S - NEAR_TIE_BITS) of a rounding step.

    Any target weight has such levels, and the step is then crossed by an
    error of 2^30 or more in the lanes' final sum.
    """
    factor, shift, offset = quantizer(src_hevc, tb_log2, i, j, recip, qt, intra)
    magnitudes = near_tie_magnitudes(factor, shift, offset)
    return signed_levels(magnitudes, weight, qs, src_hevc, tb_log2, i, j, luma)


@functools.lru_cache(maxsize=None)
def carry_products(weight):
    return tuple(level for level in range(-32768, 0) if (level * weight) % (1 << 14) < 16)


@functools.lru_cache(maxsize=None)
def carry_levels(weight, qs, src_hevc, tb_log2, i, j, luma, recip, qt, intra):
    """Negative levels whose product c w lies less than 16 above a multiple of 2^14.

    The carry-save form of such a product carries from its low bits far
    into the sign bits. Levels whose d clips are left out, since the clip
    would hide a wrong product.
    """
    return tuple(level for level in carry_products(weight)
                 if dequantize(level, weight, qs, src_hevc, tb_log2, i, j, False, luma) > -32768)


# The level is bits 62:44 of the lanes' final sum, so a wrong bit 14 + b
# of the top row of the d T' multiply moves it only when the sum lies
# within 2^(14 + b) of a step. Below 8192 in magnitude the top digit of d
# is 0, and that row is all zeros for d > 0 and all ones for d < 0.
LOW_ROW_BIT = 14


@functools.lru_cache(maxsize=None)
def below_step_magnitudes(factor, shift, offset):
    aligned = 44 - shift
    window = 1 << max(LOW_ROW_BIT - aligned, 0)
    mask = (1 << shift) - 1
    found = []
    for magnitude in range(1, 8192):
        if (-(magnitude * factor + (offset << (shift - 9)))) & mask <= window:
            found.append(magnitude)
    return tuple(found)


@functools.lru_cache(maxsize=None)
def below_step_levels(weight, qs, src_hevc, tb_log2, i, j, luma, recip, qt, intra):
    """Levels of both signs whose |d| T + (o << (S - 9)) lies just below a multiple of 2^S.

    The distance must be at most 2^(14 - (44 - S)), so that a wrong bit 0 of
    the top row of the d T' multiply already crosses the step, upwards for
    d > 0 and downwards for d < 0. Only |d| below 8192 is searched. Few
    weights and QPs have such a d, hence the fixed choices of the case.
    """
    factor, shift, offset = quantizer(src_hevc, tb_log2, i, j, recip, qt, intra)
    magnitudes = below_step_magnitudes(factor, shift, offset)
    return signed_levels(magnitudes, weight, qs, src_hevc, tb_log2, i, j, luma)


TUNINGS = {"ties": tie_levels, "near_ties": near_tie_levels, "carries": carry_levels,
           "below_step": below_step_levels}


# ------------------------------------------------------------
# Streams
# ------------------------------------------------------------

def region_of(tb, luma):
    scale = 1 if luma else 2
    return (tb.x * scale // 32 * 32, tb.y * scale // 32 * 32)


def order_region(rng, tbs, avc):
    """Random TB order. AVC macroblocks come whole, each DC block ahead of its AC blocks."""
    if not avc:
        order = list(tbs)
        rng.shuffle(order)
        return order

    by_owner = {}
    for tb in tbs:
        by_owner.setdefault(tb.owner, []).append(tb)
    macroblocks = list(by_owner.values())
    rng.shuffle(macroblocks)

    order = []
    for macroblock in macroblocks:
        rng.shuffle(macroblock)
        for dc in [tb for tb in macroblock if tb.kind in (KIND_LUMA_DC, KIND_CHROMA_DC)]:
            macroblock.remove(dc)
            first = min(index for index, tb in enumerate(macroblock)
                        if tb.kind == KIND_AC and tb.comp == dc.comp)
            macroblock.insert(first, dc)
        order += macroblock
    return order


def tb_beats(rng, tb, region, lanes, full):
    scale = 1 if tb.comp == COMP_Y else 2
    tb_x = (tb.x - region[0] // scale) // 4
    tb_y = (tb.y - region[1] // scale) // 4
    tb_size = int(math.log2(tb.size)) - 2
    beats = []
    position = 0
    while position < len(tb.levels):
        count = lanes if full else rng.randint(1, lanes)
        levels = tb.levels[position:position + count]
        beats.append(Beat(levels=levels, index=position, tb_x=tb_x, tb_y=tb_y,
                          tb_size=tb_size, comp=tb.comp, cu_size=tb.cu_size,
                          intra=tb.intra, kind=tb.kind))
        position += len(levels)
    return beats


def coefficient_stream(content, lanes):
    spec = content.spec
    geometry = Geometry(content.config)
    by_region = {}
    for tb in content.tbs:
        by_region.setdefault(region_of(tb, tb.comp == COMP_Y), []).append(tb)

    order_rng = random.Random(BASE_SEED * 1000 + spec.seed + 1)
    beat_rng = random.Random(BASE_SEED * 1000 + spec.seed + 100 * lanes)
    beats = []
    for region in geometry.regions():
        region_beats = []
        for tb in order_region(order_rng, by_region.pop(region), not spec.src_hevc):
            region_beats += tb_beats(beat_rng, tb, region, lanes, spec.full_beats)
        region_beats[-1].last = 1
        beats += region_beats
    assert not by_region
    return beats


def qpmap_stream(content):
    geometry = Geometry(content.config)
    words = []
    for ctb_x, ctb_y in geometry.ctb_origins():
        units = geometry.ctb_units(ctb_x, ctb_y)
        for number, (z, ux, uy) in enumerate(units):
            qp_y, qp_cb, qp_cr = content.qp[ux, uy]
            words.append(QpWord(qp_y, qp_cb, qp_cr, z, int(number == len(units) - 1)))
    return words


def matrices(content, source):
    spec = content.spec
    rng = random.Random(BASE_SEED * 1000 + spec.seed + (2 if source else 3))
    style = spec.source_weights if source else spec.target_weights
    low = 1 if source else 8
    slots = set()
    for tb in content.tbs:
        if tb.kind in (KIND_PLAIN, KIND_AC):
            slots.add(slot_of(int(math.log2(tb.size)), tb.comp, tb.intra))
    result = {}
    for slot in sorted(slots):
        side = 4 if slot < 6 else 8
        result[slot] = make_matrix(rng, style, side, low, slot >= 12,
                                   spec.source_choices if source else spec.target_choices)
    return result


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

HEVC = 1
AVC = 0
VVC = 1

CASES = [
    CaseSpec("smoke", "Smallest HEVC to HEVC picture, one CTB, flat matrices, one QP",
             HEVC, 0, 32, 32, 16, 32, qp_mode="uniform", qp_range=(34, 34),
             source_weights="flat", target_weights="flat", slice_qp=34),
    CaseSpec("pair_avc_hevc", "AVC to HEVC pair, mixed QPs, smooth matrices",
             AVC, 0, 64, 48, 16, 32, offsets="random"),
    CaseSpec("pair_avc_vvc", "AVC to VVC pair, 8x8 groups inside macroblocks, CTB 64",
             AVC, VVC, 64, 48, 8, 64, offsets="random"),
    CaseSpec("pair_hevc_hevc", "HEVC to HEVC pair, CTB 64, 16x16 groups",
             HEVC, 0, 64, 48, 16, 64, offsets="random"),
    CaseSpec("pair_hevc_vvc", "HEVC to VVC pair, CTB 32, 32x32 groups",
             HEVC, VVC, 64, 48, 32, 32, offsets="random"),
    CaseSpec("group8", "8x8 groups with CUs of 8 and 16",
             HEVC, 0, 64, 32, 8, 32, cu_range=(8, 16)),
    CaseSpec("group16", "16x16 groups, AVC source",
             AVC, VVC, 64, 32, 16, 32),
    CaseSpec("group32", "32x32 groups averaging many CU QPs",
             HEVC, VVC, 64, 32, 32, 64, cu_range=(8, 16), cu_split=0.7),
    CaseSpec("group32_avc", "32x32 groups over AVC macroblocks",
             AVC, 0, 64, 32, 32, 32),
    CaseSpec("edge_72x40_uniform", "Right and bottom edges 8 past a CTB, one QP",
             HEVC, 0, 72, 40, 32, 64, qp_mode="uniform"),
    CaseSpec("edge_72x40_mixed", "Right and bottom edges 8 past a CTB, mixed QPs",
             HEVC, VVC, 72, 40, 16, 32, cu_range=(8, 16)),
    CaseSpec("edge_40x56_mean48", "Bottom 32x32 groups with 48 units and mixed QPs",
             HEVC, 0, 40, 56, 32, 32, cu_range=(8, 8)),
    CaseSpec("edge_avc_80x48_mixed", "AVC edges 16 past a CTB, mixed QPs",
             AVC, 0, 80, 48, 16, 64),
    CaseSpec("edge_avc_48x48_uniform", "AVC edges 16 past a CTB, one QP",
             AVC, VVC, 48, 48, 8, 32, qp_mode="uniform"),
    CaseSpec("tb32_group8", "32x32 and 16x16 TBs over 8x8 groups",
             HEVC, 0, 64, 32, 8, 32, cu_range=(32, 32), tb_range=(16, 32), tb_split=0.4),
    CaseSpec("tb32_group16", "32x32 and 16x16 TBs over 16x16 groups",
             HEVC, VVC, 64, 32, 16, 32, cu_range=(32, 32), tb_range=(16, 32), tb_split=0.3),
    CaseSpec("cu64_group8", "One 64x64 CU over 8x8 groups in four regions",
             HEVC, 0, 64, 64, 8, 64, cu_range=(32, 64), cu_split=0.4, zero_cu=0.3),
    CaseSpec("cu32_group16_vvc", "CUs larger than 16x16 groups, VVC target",
             HEVC, VVC, 64, 32, 16, 32, cu_range=(16, 32), cu_split=0.3, zero_cu=0.3),
    CaseSpec("late_coded_cu_hevc", "Groups of several CUs whose first coded CU is not the first",
             HEVC, 0, 64, 64, 16, 32, cu_range=(8, 16), cu_split=0.8, pattern="late", zero_tb=0.3),
    CaseSpec("late_coded_cu_vvc", "Groups of several CUs whose first coded CU is not the first",
             HEVC, VVC, 64, 64, 32, 32, cu_range=(8, 16), cu_split=0.8, pattern="late"),
    CaseSpec("zero_groups_hevc", "All-zero groups between coded groups, HEVC target",
             HEVC, 0, 64, 32, 8, 32, cu_range=(8, 16), pattern="alternate", zero_tb=0.2),
    CaseSpec("zero_groups_vvc", "All-zero groups between coded groups, VVC target",
             HEVC, VVC, 64, 32, 16, 32, cu_range=(8, 16), pattern="alternate", zero_tb=0.2),
    CaseSpec("zero_groups_avc_vvc", "All-zero macroblocks between coded ones, AVC to VVC",
             AVC, VVC, 64, 32, 16, 32, pattern="alternate"),
    CaseSpec("avc_dc_max_hevc", "Intra16x16 and chroma DC blocks with the largest levels",
             AVC, 0, 64, 32, 16, 32, avc_types=(1.0, 0.0, 0.0), dc_extreme=0.8,
             qp_mode="extreme", qp_range=(0, 63), zero_tb=0.5, chroma_identity=True),
    CaseSpec("avc_dc_max_vvc", "Intra16x16 and chroma DC blocks with the largest levels",
             AVC, VVC, 32, 32, 8, 64, avc_types=(0.75, 0.25, 0.0), dc_extreme=0.8,
             qp_mode="mixed", qp_range=(0, 40), zero_tb=0.5),
    CaseSpec("extreme_qp_low", "Source QP 0 and 1 with slice QP 63, so deltas wrap",
             HEVC, 0, 32, 32, 8, 32, qp_mode="extreme", qp_range=(0, 1), slice_qp=63,
             profile="extreme", chroma_identity=True, tb_range=(8, 32), cu_range=(8, 16)),
    CaseSpec("extreme_qp_low_vvc", "Source QP 0 and 1 with slice QP 75, so deltas wrap",
             HEVC, VVC, 32, 32, 8, 32, qp_mode="extreme", qp_range=(0, 1), slice_qp=75,
             profile="heavy", chroma_identity=True, offsets="random", cu_range=(8, 16)),
    CaseSpec("extreme_qp_low_avc", "AVC source QP 0 and 1",
             AVC, 0, 32, 32, 8, 32, qp_mode="extreme", qp_range=(0, 1), slice_qp=0,
             profile="extreme", chroma_identity=True),
    CaseSpec("extreme_qp_high", "Source QP 62 and 63, VVC chroma QPs up to 75",
             HEVC, VVC, 32, 32, 8, 32, qp_mode="extreme", qp_range=(62, 63), slice_qp=75,
             offsets="high", profile="extreme", chroma_identity=True, identity_tables=True,
             cu_range=(8, 16)),
    CaseSpec("extreme_qp_high_avc", "AVC source QP 62 and 63, slice QP 0",
             AVC, 0, 32, 32, 16, 32, qp_mode="extreme", qp_range=(62, 63), slice_qp=0,
             offsets="high", profile="extreme", chroma_identity=True),
    CaseSpec("clip_output", "Large TBs at target QP' up to 5 with weight 8, so levels clip",
             HEVC, 0, 64, 64, 16, 32, qp_range=(0, 5), cu_range=(32, 32), tb_range=(16, 32),
             source_weights="smooth", target_weights="extreme", profile="extreme"),
    CaseSpec("extreme_weights_hevc", "Source weights 1 and 255, target weights 8 and 255",
             HEVC, 0, 64, 32, 16, 32, source_weights="extreme", target_weights="extreme",
             profile="heavy", qp_range=(4, 30)),
    CaseSpec("extreme_weights_avc", "Source weights 1 and 255, target weights 8 and 255",
             AVC, VVC, 32, 32, 8, 32, source_weights="extreme", target_weights="extreme",
             profile="heavy", qp_range=(4, 30)),
    CaseSpec("extreme_levels", "Levels of 32767, -32767 and -32768 at every QP",
             HEVC, VVC, 32, 32, 16, 32, profile="extreme", qp_mode="mixed", qp_range=(0, 63),
             source_weights="random", target_weights="random", cu_range=(8, 16)),
    CaseSpec("random_weights", "Random matrices and random chroma offsets",
             HEVC, 0, 64, 32, 16, 64, source_weights="random", target_weights="random",
             offsets="random", qp_range=(0, 63)),
    CaseSpec("row_reset_on", "Three CTB rows with ctb_row_reset set",
             HEVC, 0, 40, 72, 16, 32, row_reset=1, seed=900),
    CaseSpec("row_reset_off", "Same picture as row_reset_on with ctb_row_reset clear",
             HEVC, 0, 40, 72, 16, 32, row_reset=0, seed=900),
    CaseSpec("row_reset_vvc", "Two CTB rows of 64 with ctb_row_reset set, VVC target",
             AVC, VVC, 32, 80, 16, 64, row_reset=1),
    # The group at (0, 32) follows (48, 16) at QP' 13 and lies below (0, 16)
    # at QP' 9, so only the VVC prediction from the CU above gives delta -4.
    CaseSpec("row_above_vvc", "First group of each CTB row predicted from the CU above",
             HEVC, VVC, 64, 96, 16, 32, slice_qp=70, qp_range=(5, 20), cu_range=(8, 16),
             group_qps=((0, 16, 9), (48, 16, 13), (0, 32, 5)), seed=901),
    CaseSpec("row_above_vvc_reset", "Same picture as row_above_vvc with ctb_row_reset set",
             HEVC, VVC, 64, 96, 16, 32, row_reset=1, slice_qp=70, qp_range=(5, 20),
             cu_range=(8, 16), group_qps=((0, 16, 9), (48, 16, 13), (0, 32, 5)), seed=901),
    CaseSpec("row_above_cu64_vvc", "CUs of 32x32 and 64x64 over three CTB rows of 64, VVC target",
             HEVC, VVC, 128, 192, 8, 64, cu_range=(32, 64), cu_split=0.4, zero_cu=0.3),
    CaseSpec("joint_cbcr", "Joint Cb-Cr TBs in the Cb places, VVC target",
             HEVC, VVC, 64, 32, 8, 32, joint=0.6, offsets="random", cu_range=(8, 16),
             profile="heavy"),
    CaseSpec("ctb64_group8", "8x8 CUs and groups over two CTBs of 64, coded and uncoded groups",
             HEVC, 0, 128, 64, 8, 64, cu_range=(8, 8), pattern="alternate", zero_tb=0.2),
    CaseSpec("ctb64_group16_vvc", "16x16 groups over a whole CTB of 64, late first coded CU",
             HEVC, VVC, 64, 64, 16, 64, cu_range=(8, 16), cu_split=0.8, pattern="late",
             zero_tb=0.3),
    CaseSpec("ctb64_group32", "32x32 groups over a whole CTB of 64, late first coded CU",
             HEVC, 0, 64, 64, 32, 64, cu_range=(8, 16), cu_split=0.8, pattern="late",
             zero_tb=0.3),
    CaseSpec("delta_wrap_hevc", "Deltas of 31, 32, -32 and -33 around the HEVC wrap",
             HEVC, 0, 64, 128, 32, 32, cu_range=(32, 32), pattern="late", slice_qp=32,
             qp_mode="sequence", qp_sequence=(63, 31, 63, 30, 63, 32, 0, 33)),
    CaseSpec("delta_wrap_vvc", "Deltas of 38, -37, -38 and -39 around the VVC wrap",
             HEVC, VVC, 64, 128, 32, 32, cu_range=(32, 32), pattern="late", slice_qp=25,
             qp_mode="sequence", qp_sequence=(63, 25, 63, 26, 63, 24, 62, 0)),
    CaseSpec("delta_wrap_vvc_row", "Deltas of 37, 38, -38 and -39 in one CTB row, VVC target",
             HEVC, VVC, 256, 32, 32, 32, cu_range=(32, 32), pattern="late", slice_qp=25,
             qp_mode="sequence", qp_sequence=(62, 25, 63, 25, 0, 39, 0, 38)),
    # At QP' 3 (Q = 18396) the reciprocals of these weights carry out of bit
    # 15 of the lanes' R times Q adder and propagate through bits 16 to 18.
    CaseSpec("factor_carry", "Target weights and QP' where R times Q carries far",
             HEVC, 0, 64, 32, 16, 32, qp_mode="uniform", qp_range=(3, 3), chroma_identity=True,
             target_weights="choices", target_choices=(12, 28, 36, 152, 252),
             tb_range=(8, 32), profile="heavy"),
    # Weight 23 is used because the reciprocal 32768 of weight 16 leaves too
    # few levels whose rounding a step of 32 can move.
    CaseSpec("factor_step", "Levels whose target level moves if R times Q is off by 32",
             HEVC, 0, 64, 32, 16, 32, qp_mode="uniform", qp_range=(2, 2), chroma_identity=True,
             source_weights="flat", target_weights="choices", target_choices=(23,),
             cu_range=(32, 32), tb_range=(32, 32), factor_step=32),
    # Exact ties need a power-of-two reciprocal and a QP' whose scale leaves
    # |d| T with S - 9 factors of two, hence the low QPs and target weights.
    CaseSpec("rounding_ties_vvc", "Levels at exact ties of the deadzone rounding, large TBs",
             HEVC, VVC, 32, 32, 16, 32, qp_mode="sequence", qp_sequence=(2, 8, 14, 1, 3, 5, 7, 9),
             chroma_identity=True, identity_tables=True, source_weights="flat",
             target_weights="choices", target_choices=(16, 32, 64, 128),
             cu_range=(16, 32), tb_range=(16, 32), zero_cu=0.0, zero_tb=0.0, tune="ties"),
    CaseSpec("rounding_ties_hevc", "Levels at exact ties of the deadzone rounding, all TB sizes",
             HEVC, 0, 32, 32, 8, 32, qp_mode="sequence", qp_sequence=(2, 8, 14, 1, 3, 5, 7, 9),
             chroma_identity=True, source_weights="smooth",
             target_weights="choices", target_choices=(16, 32, 64, 128),
             cu_range=(8, 32), tb_range=(4, 32), zero_cu=0.0, zero_tb=0.0, tune="ties"),
    CaseSpec("rounding_near_ties", "Levels next to a rounding step, random target weights",
             HEVC, VVC, 32, 32, 16, 32, qp_range=(0, 12), offsets="random", source_weights="flat",
             target_weights="random", cu_range=(16, 32), tb_range=(16, 32), zero_cu=0.0, zero_tb=0.0,
             tune="near_ties"),
    # Low QPs and large TBs keep d unclipped, so a wrong c times w shows.
    CaseSpec("weighted_carries", "Negative products c w just above a multiple of 2^14",
             HEVC, 0, 32, 32, 16, 32, qp_range=(0, 5), source_weights="random",
             cu_range=(16, 32), tb_range=(16, 32), zero_cu=0.0, zero_tb=0.0, tune="carries"),
    # AVC 4x4 class 2 at QP' 43 with target weight 48 has |d| = 4557 at
    # 427 below a step of 2^39, found by a search over weights and QPs. The
    # group of four macroblocks at QP' 5, 55, 55 and 55 has the mean 43,
    # and QP' 5 with source weight 1 reaches d = 4557 exactly.
    CaseSpec("product_low_bits", "Sums just below a rounding step, so low product bits show",
             AVC, 0, 32, 32, 32, 32, qp_mode="sequence", qp_sequence=(5, 55, 55, 55),
             avc_types=(0.0, 1.0, 0.0), intra_share=0.0, source_weights="choices",
             source_choices=(1,), target_weights="choices", target_choices=(48,),
             zero_cu=0.0, zero_tb=0.0, tune="below_step"),
    CaseSpec("workload", "Sustained workload, full beats, realistic levels",
             HEVC, VVC, 160, 128, 16, 64, full_beats=True, profile="normal",
             cu_range=(8, 32), tb_split=0.3, zero_tb=0.3, offsets="random"),
    # Both pictures of a handover run under one configuration, so their
    # matrices are flat and their registers equal.
    CaseSpec("handover_a", "First of two pictures sent without a gap, full beats",
             HEVC, 0, 32, 32, 16, 32, full_beats=True, slice_qp=32,
             source_weights="flat", target_weights="flat"),
    CaseSpec("handover_b", "Second of two pictures sent without a gap, full beats",
             HEVC, 0, 32, 32, 16, 32, full_beats=True, slice_qp=32,
             source_weights="flat", target_weights="flat"),
    CaseSpec("long_tb32", "Long picture of 32x32 TBs for the rate at every lane count",
             HEVC, 0, 256, 128, 32, 32, full_beats=True, cu_range=(32, 32), tb_range=(32, 32)),
]

# Seeds follow the case name, so adding a case leaves the others unchanged.
for case in CASES:
    if case.seed == 0:
        case.seed = zlib.crc32(case.name.encode()) % 100000


# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

def write_case(spec, lanes, root):
    content = Content(spec)
    writes = config_writes(content.config, content.tables,
                           matrices(content, True), matrices(content, False))
    beats = coefficient_stream(content, lanes)
    words = qpmap_stream(content)

    model = Model(writes, lanes)
    model.load_qpmap(words)
    model.load_coefficients(beats)
    model.check_cu_qp()
    levels, deltas = model.run()

    directory = os.path.join(root, f"n{lanes}", spec.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    write_hex(os.path.join(directory, "config.hex"), [w.pack() for w in writes], 64)
    write_hex(os.path.join(directory, "coef.hex"), [b.pack() for b in beats], 128)
    write_hex(os.path.join(directory, "qpmap.hex"), [w.pack() for w in words], 64)
    write_hex(os.path.join(directory, "level.hex"), [b.pack() for b in levels], 128)
    write_hex(os.path.join(directory, "dqp.hex"), [d.pack() for d in deltas], 64)

    config = content.config
    coefficients = sum(beat.count for beat in levels)
    pair = ("HEVC" if config.src_hevc else "AVC") + " to " + ("VVC" if config.tgt_vvc else "HEVC")
    with open(os.path.join(directory, "info.txt"), "w") as handle:
        handle.write(f"{spec.info}. {pair}, {config.width}x{config.height}, group {config.group}, "
                     f"CTB {config.ctb}, ctb_row_reset {config.row_reset}, {coefficients} coefficients, "
                     f"{len(deltas)} delta QPs. Generated by tests/gen_cases.py, seed {spec.seed}.\n")

    # read back through the files to check the record layouts
    again = run_case(directory, lanes)
    assert [b.pack() for b in again[0]] == [b.pack() for b in levels]
    assert [d.pack() for d in again[1]] == [d.pack() for d in deltas]
    return coefficients, len(beats), len(levels), deltas


def main():
    parser = argparse.ArgumentParser(description="Generate the Rivoli-QRM test cases.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5, 6])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="+", default=None)
    arguments = parser.parse_args()

    for lanes in arguments.lanes:
        for spec in CASES:
            if arguments.only and spec.name not in arguments.only:
                continue
            coefficients, beats_in, beats_out, deltas = write_case(spec, lanes, arguments.out)
            coded = sum(d.coded for d in deltas)
            print(f"n{lanes} {spec.name:24s} {coefficients:6d} coefficients "
                  f"{beats_in:5d} beats in {beats_out:5d} out {len(deltas):4d} dqp {coded:4d} coded")


if __name__ == "__main__":
    main()
