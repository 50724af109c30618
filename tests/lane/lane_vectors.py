#!/usr/bin/env python3
# ============================================================
# lane_vectors.py
# Requantizer lane model and test vector generator
# ============================================================

import argparse
import random
import sys

# ------------------------------------------------------------
# Constants of dequantization and requantization
# ------------------------------------------------------------

LEVEL_SCALE = [40, 45, 51, 57, 64, 72]

NORM4 = [[10, 16, 13], [11, 18, 14], [13, 20, 16],
         [14, 23, 18], [16, 25, 20], [18, 29, 23]]

NORM8 = [[20, 18, 32, 19, 25, 24], [22, 19, 35, 21, 28, 26],
         [26, 23, 42, 24, 33, 31], [28, 25, 45, 26, 35, 33],
         [32, 28, 51, 30, 40, 38], [36, 32, 58, 34, 46, 43]]

QUANT_SCALE = [26214, 23302, 20560, 18396, 16384, 14564]

AVC4 = [[13107, 11651, 10280, 9198, 8192, 7282],
        [8192, 7282, 6425, 5749, 5120, 4551],
        [10362, 9211, 8127, 7272, 6476, 5757]]

AVC8 = [[13107, 11651, 10280, 9198, 8192, 7282],
        [14797, 13153, 11605, 10384, 9248, 8221],
        [8192, 7282, 6425, 5749, 5120, 4551],
        [13926, 12379, 10923, 9773, 8704, 7737],
        [10362, 9211, 8127, 7272, 6476, 5757],
        [11010, 9787, 8635, 7726, 6881, 6117]]

# source kinds of a beat
HEVC = "hevc"
AVC = "avc"


def clip16(value):
    return min(max(value, -32768), 32767)


def reciprocal(weight):
    return min(65535, ((1 << 19) + weight // 2) // weight)


# ------------------------------------------------------------
# Model
# ------------------------------------------------------------

def dequantize(coef, weight, qs, src_hevc, tb_size, position_class, dc, chroma):
    remainder = qs % 6
    quotient = qs // 6
    rounding = True
    if src_hevc:
        scale = LEVEL_SCALE[remainder]
        exponent = tb_size + 2 + 5
    elif dc:
        scale = NORM4[remainder][0]
        exponent = 5 if chroma else 6
        rounding = not chroma
    elif tb_size == 0:
        scale = NORM4[remainder][position_class]
        exponent = 4
    else:
        scale = NORM8[remainder][position_class]
        exponent = 6
    product = coef * weight * scale
    if quotient >= exponent:
        return clip16(product << (quotient - exponent))
    offset = (1 << (exponent - quotient - 1)) if rounding else 0
    return clip16((product + offset) >> (exponent - quotient))


def requantize(dequant, recip, qt, src_hevc, tb_size, position_class, dc, intra):
    remainder = qt % 6
    if src_hevc:
        scale = QUANT_SCALE[remainder]
    elif dc:
        scale = AVC4[0][remainder]
    elif tb_size == 0:
        scale = AVC4[position_class][remainder]
    else:
        scale = AVC8[position_class][remainder]
    factor = recip * scale
    shift = 34 + qt // 6 - (tb_size + 2)
    offset = 171 if intra else 85
    magnitude = (abs(dequant) * factor + (offset << (shift - 9))) >> shift
    sign = -1 if dequant < 0 else 1
    return clip16(sign * magnitude)


def lane_level(beat, lane):
    dequant = dequantize(lane["coef"], lane["weight"], beat["qs"], beat["src_hevc"],
                         beat["tb_size"], lane["class"], lane["dc"], beat["chroma"])
    return dequant, requantize(dequant, lane["recip"], beat["qt"], beat["src_hevc"],
                               beat["tb_size"], lane["class"], lane["dc"], beat["intra"])


def self_check():
    # Flat HEVC weights at equal QPs give the level back wherever d is exact,
    # that is from QP' 36 up.
    for qp in range(36, 64):
        for tb_size in range(4):
            for coef in (-700, -3, -1, 0, 1, 2, 5, 1000):
                beat = {"qs": qp, "qt": qp, "src_hevc": 1, "tb_size": tb_size,
                        "chroma": 0, "intra": 1}
                lane = {"coef": coef, "weight": 16, "recip": reciprocal(16),
                        "class": 0, "dc": 0}
                dequant, level = lane_level(beat, lane)
                if abs(dequant) < 32767 and level != coef:
                    sys.exit(f"model self-check failed: qp {qp} size {tb_size} coef {coef} level {level}")


# ------------------------------------------------------------
# Beat generation
# ------------------------------------------------------------

CORNER_COEFS = [-32768, 32767, 0, 1, -1, 2, -2]
CORNER_WEIGHTS = [1, 255, 16]
CORNER_RECIPS = [2056, 65535, 32768]


def random_lane(rng, beat, corner_share):
    corner = rng.random() < corner_share
    if corner:
        coef = rng.choice(CORNER_COEFS)
        weight = rng.choice(CORNER_WEIGHTS)
        recip = rng.choice(CORNER_RECIPS + [reciprocal(rng.randint(8, 255))])
    else:
        magnitude_bits = rng.randint(0, 16)
        coef = max(-32768, min(32767, rng.choice([-1, 1]) * rng.randrange(0, 1 << magnitude_bits)))
        weight = rng.randint(1, 255)
        recip = rng.choice([rng.randint(2056, 65535), reciprocal(rng.randint(8, 255))])
    dc = 0
    position_class = rng.randint(0, 7)
    if not beat["src_hevc"]:
        dc = int(beat["dc_block"] and rng.random() < 0.5)
        if dc:
            position_class = 0
        elif beat["tb_size"] == 0:
            position_class = rng.randint(0, 2)
        else:
            position_class = rng.randint(0, 5)
    lane = {"coef": coef, "weight": weight, "recip": recip, "class": position_class, "dc": dc}

    # most random levels are scaled down until d stays inside 16 bits
    if not corner and rng.random() < 0.7:
        while abs(lane_level(beat, lane)[0]) >= 32767:
            lane["coef"] = int(lane["coef"] / 4)
    return lane


def random_beat(rng, lanes, corner_share, qs=None, qt=None, kind=None, tb_size=None):
    src_hevc = int(rng.random() < 0.5) if kind is None else int(kind == HEVC)
    if tb_size is None:
        tb_size = rng.randint(0, 3) if src_hevc else rng.randint(0, 1)
    beat = {
        "src_hevc": src_hevc,
        "chroma": rng.randint(0, 1),
        "tb_size": tb_size,
        "intra": rng.randint(0, 1),
        "qs": rng.randint(0, 63) if qs is None else qs,
        "qt": rng.randint(0, 75) if qt is None else qt,
        "dc_block": int(not src_hevc and rng.random() < 0.3),
    }
    count = rng.randint(1, lanes)
    beat["active"] = (1 << count) - 1
    beat["lanes"] = [random_lane(rng, beat, corner_share) for _ in range(lanes)]
    return beat


def extreme_beats(rng, lanes):
    beats = []
    for src_hevc in (0, 1):
        for tb_size in ((0, 1, 2, 3) if src_hevc else (0, 1)):
            for qs in (0, 63):
                for qt in (0, 75):
                    for coef in (-32768, 32767):
                        for weight in (1, 255):
                            for recip in (2056, 65535):
                                beat = random_beat(rng, lanes, 0.0, qs, qt,
                                                   HEVC if src_hevc else AVC, tb_size)
                                beat["active"] = (1 << lanes) - 1
                                for lane in beat["lanes"]:
                                    lane.update(coef=coef, weight=weight, recip=recip)
                                beats.append(beat)
    return beats


def kind_beats(rng, lanes, repeats):
    # every TB size, AVC class and DC rule
    beats = []
    for _ in range(repeats):
        for tb_size in range(4):
            beats.append(random_beat(rng, lanes, 0.3, kind=HEVC, tb_size=tb_size))
        for tb_size, classes in ((0, 3), (1, 6)):
            for position_class in range(classes):
                beat = random_beat(rng, lanes, 0.3, kind=AVC, tb_size=tb_size)
                beat["dc_block"] = 0
                for lane in beat["lanes"]:
                    lane.update({"class": position_class, "dc": 0})
                beats.append(beat)
        for chroma in (0, 1):
            for tb_size in (0, 1):
                beat = random_beat(rng, lanes, 0.3, kind=AVC, tb_size=tb_size)
                beat["chroma"] = chroma
                for lane in beat["lanes"]:
                    lane.update({"class": 0, "dc": 1})
                beats.append(beat)
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    self_check()
    rng = random.Random(arguments.seed)
    lanes = arguments.lanes

    beats = []
    for qs in range(64):
        for qt in range(76):
            beats.append(random_beat(rng, lanes, 0.3, qs, qt))
    beats += kind_beats(rng, lanes, 20)
    beats += extreme_beats(rng, lanes)
    beats += [random_beat(rng, lanes, 0.1) for _ in range(arguments.random)]
    rng.shuffle(beats)

    figures = {"levels": 0, "dequant_clipped": 0, "level_clipped": 0, "level_zero": 0}
    with open(arguments.output, "w") as vectors:
        for beat in beats:
            fields = [beat["active"], beat["src_hevc"], beat["chroma"], beat["tb_size"],
                      beat["intra"], beat["qs"], beat["qt"]]
            for index, lane in enumerate(beat["lanes"]):
                dequant, level = lane_level(beat, lane)
                if beat["active"] >> index & 1:
                    figures["levels"] += 1
                    figures["dequant_clipped"] += dequant in (-32768, 32767)
                    figures["level_clipped"] += level in (-32768, 32767)
                    figures["level_zero"] += level == 0
                else:
                    level = 0
                fields += [lane["coef"] & 0xffff, lane["weight"], lane["recip"],
                           lane["class"], lane["dc"], level & 0xffff]
            vectors.write(" ".join(f"{field:x}" for field in fields) + "\n")

    print(f"beats {len(beats)} " + " ".join(f"{key} {value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
