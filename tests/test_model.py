# ============================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================

import filecmp
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.qrm_model import (  # noqa: E402
    COMP_CB, COMP_Y, DECERR, OKAY, REG_CTRL, REG_PIC_SIZE, REG_TGT_DC, REG_TGT_WEIGHT, SLVERR,
    Beat, DeltaQp, Geometry, Matrix, Model, PictureConfig, QpWord, RegisterFile,
    class8, config_writes, delta_qp, dequantize, group_mean, hadamard, read_hex, reciprocal,
    requantize, run_case, run_picture,
)

CASES = os.path.join(ROOT, "tests", "cases", "n4")

FLAT4 = Matrix([[16] * 4 for _ in range(4)])
FLAT8 = Matrix([[16] * 8 for _ in range(8)], 16)
HEVC_TABLE = [min(i, 75) for i in range(76)]


# ------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------

def test_avc_4x4_dc_position_round_trip():
    # 4 * 16 * 10 = 640, shifted left by 36 / 6 - 4 = 2
    value = dequantize(4, 16, 36, False, 2, 0, 0, False, True)
    assert value == 2560

    # T = 32768 * 13107 and S = 38, so 2560 * T / 2^38 = 3.99994 before the offset
    assert requantize(value, 32768, 36, False, 2, 0, 0, False, True) == 4
    assert requantize(value, 32768, 36, False, 2, 0, 0, False, False) == 4


def test_hevc_8x8_same_qp_keeps_level():
    # (10 * 16 * 40 + 4) >> 3 = 800
    value = dequantize(10, 16, 30, True, 3, 0, 0, False, True)
    assert value == 800
    assert requantize(value, 32768, 30, True, 3, 0, 0, False, True) == 10
    assert requantize(-value, 32768, 30, True, 3, 0, 0, False, False) == -10


def test_avc_chroma_dc_has_no_rounding():
    # 1 * 16 * 10 = 160 >> 5 = 5 at QP' 0, and -160 >> 5 = -5
    assert dequantize(1, 16, 0, False, 2, 0, 0, True, False) == 5
    assert dequantize(-1, 16, 0, False, 2, 0, 0, True, False) == -5
    # 3 * 16 * 10 = 480, (480 + 32) >> 6 = 8 for luma DC, 480 >> 5 = 15 for chroma DC
    assert dequantize(3, 16, 0, False, 2, 0, 0, True, True) == 8
    assert dequantize(3, 16, 0, False, 2, 0, 0, True, False) == 15


def test_clip_of_largest_values():
    assert dequantize(-32768, 255, 63, True, 2, 3, 3, False, True) == -32768
    assert dequantize(32767, 255, 63, False, 3, 7, 7, False, True) == 32767
    # a 4x4 TB at QP' 0 divides by 2.5, a 32x32 TB multiplies by 3.2 and clips
    assert requantize(-32768, 65535, 0, True, 2, 0, 0, False, True) == -13107
    assert requantize(-32768, 65535, 0, True, 5, 0, 0, False, True) == -32768
    assert requantize(32767, 65535, 0, True, 5, 0, 0, False, True) == 32767


def test_reciprocals():
    assert reciprocal(16) == 32768
    assert reciprocal(8) == 65535
    assert reciprocal(255) == 2056
    assert reciprocal(17) == 30840


def test_class8_positions():
    positions = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2), (4, 3), (6, 4), (3, 6))
    assert [class8(i, j) for i, j in positions] == [0, 1, 2, 3, 4, 5, 3, 4, 5]


def test_hadamard_spreads_chroma_dc():
    assert hadamard([[2, 0], [0, 0]]) == [[2, 2], [2, 2]]
    assert hadamard([[32767] * 4 for _ in range(4)])[0] == [32767, 0, 0, 0]
    assert hadamard([[-32768] * 4 for _ in range(4)])[0][0] == -32768


def test_group_mean_over_48_units():
    assert group_mean([32] * 48) == 32
    assert group_mean([30] * 24 + [35] * 24) == 33
    assert group_mean([30] * 25 + [35] * 23) == 32


def test_delta_wrap():
    assert delta_qp(36, 30, False) == 6
    assert delta_qp(63, 0, False) == -1
    assert delta_qp(0, 63, False) == 1
    assert delta_qp(0, 75, True) == 1
    assert delta_qp(63, 20, True) == -33


# ------------------------------------------------------------
# Registers
# ------------------------------------------------------------

def test_register_map_round_trip():
    config = PictureConfig(width=72, height=40, src_hevc=1, tgt_vvc=1, group_code=1,
                           ctb64=1, row_reset=1, slice_qp=70, cb_offset=-12,
                           cr_offset=5, joint_offset=12)
    source = {6: Matrix([[r * 8 + c + 1 for c in range(8)] for r in range(8)]), 12: FLAT8}
    target = {6: Matrix([[8 + r * 8 + c for c in range(8)] for r in range(8)]),
              12: Matrix(FLAT8.entries, 200)}
    registers = RegisterFile()
    for write in config_writes(config, [HEVC_TABLE] * 3, source, target):
        assert registers.write(write.address, write.data) == OKAY
    assert registers.picture() == config
    assert registers.source_weight(6, 5, 6) == 47
    assert registers.target_reciprocal(6, 3, 7) == reciprocal(39)
    assert registers.target_dc_reciprocal(12) == reciprocal(200)
    assert registers.read(0)[0] == 0x51524D04


def test_register_refusals():
    registers = RegisterFile()
    assert registers.write(REG_TGT_WEIGHT, 0x10101007) == SLVERR
    assert registers.write(REG_TGT_DC, 7) == SLVERR
    assert registers.write(REG_PIC_SIZE, (40 << 16) | 76) == SLVERR
    assert registers.write(REG_PIC_SIZE, (40 << 16) | 72) == OKAY
    assert registers.write(REG_CTRL, 1) == SLVERR
    assert registers.write(REG_PIC_SIZE, (48 << 16) | 80) == OKAY
    assert registers.write(REG_CTRL, 1) == OKAY
    assert registers.write(REG_PIC_SIZE, (48 << 16) | 80) == SLVERR
    assert registers.write(0x3000, 0) == DECERR
    assert registers.write(REG_PIC_SIZE, 0, strobe=0x7) == SLVERR
    assert registers.read(REG_TGT_WEIGHT)[1] == SLVERR


# ------------------------------------------------------------
# Whole pictures
# ------------------------------------------------------------

def two_group_picture(levels_second, lanes=4):
    """HEVC 16x8 picture, 8x8 groups and CUs, QP' 36 in both, slice QP 30."""
    config = PictureConfig(width=16, height=8, src_hevc=1, group_code=0, slice_qp=30)
    writes = config_writes(config, [HEVC_TABLE] * 3, {3: FLAT4, 4: FLAT4, 5: FLAT4, 9: FLAT8},
                           {3: FLAT4, 4: FLAT4, 5: FLAT4, 9: FLAT8})

    words = [QpWord(36, 36, 36, z, 0) for z in (0, 1, 2, 3, 4, 5, 6, 7)]
    words[-1].last = 1

    beats = []
    for cu_x, levels in ((0, [0] * 64), (2, levels_second)):
        for start in range(0, 64, 4):
            beats.append(Beat(levels[start:start + 4], start, cu_x, 0, 1, COMP_Y))
        for comp in (1, 2):
            for start in range(0, 16, 4):
                beats.append(Beat([0] * 4, start, cu_x // 2, 0, 0, comp))
    beats[-1].last = 1
    return run_picture(writes, beats, words, lanes)


def test_zero_group_keeps_predicted_qp():
    # the first group is uncoded, so the decoder keeps 30 and the second is predicted from 30, not 36
    levels, deltas = two_group_picture([100] + [0] * 63)
    assert [(d.delta, d.qp, d.coded) for d in deltas] == [(6, 36, 0), (6, 36, 1)]
    assert levels[16 + 8].levels[0] == 100


def test_beats_of_one_group():
    levels, _ = two_group_picture([1] * 64, lanes=5)
    luma = [beat for beat in levels if beat.comp == COMP_Y and beat.tb_x == 2]
    assert [beat.count for beat in luma] == [5] * 12 + [4]
    assert [beat.index for beat in luma][:3] == [0, 5, 10]
    cb = [beat for beat in levels if beat.comp == COMP_CB and beat.tb_x == 1]
    assert [beat.count for beat in cb] == [5, 5, 5, 1]
    assert [beat.last for beat in levels].count(1) == 2
    assert levels[-1].last == 1 and levels[-1].comp == 2


def tb_beats(comp, tb_x, tb_y, tb_size, cu_size, levels):
    return [Beat(levels[start:start + 4], start, tb_x, tb_y, tb_size, comp, cu_size)
            for start in range(0, len(levels), 4)]


def test_decoder_qp_per_cu():
    # HEVC 32x16, 16x16 groups, QP' 40 everywhere, slice QP 30. The left group holds
    # four 8x8 CUs of which only the third (z-order) is coded. The right group is one
    # coded 16x16 CU, so its left neighbour (15, 0) lies in the uncoded second CU.
    config = PictureConfig(width=32, height=16, src_hevc=1, group_code=1, slice_qp=30)
    slots = {3: FLAT4, 4: FLAT4, 5: FLAT4, 9: FLAT8, 10: FLAT8, 11: FLAT8, 15: FLAT8}
    writes = config_writes(config, [HEVC_TABLE] * 3, slots, slots)

    words = [QpWord(40, 40, 40, z, 0) for z in range(32)]
    words[-1].last = 1

    zero = [0] * 64
    coded = [50] + [0] * 63
    beats = []
    for number, (x, y) in enumerate(((0, 0), (2, 0), (0, 2), (2, 2))):
        beats += tb_beats(COMP_Y, x, y, 1, 0, coded if number == 2 else zero)
        beats += tb_beats(COMP_CB, x // 2, y // 2, 0, 0, [0] * 16)
        beats += tb_beats(2, x // 2, y // 2, 0, 0, [0] * 16)
    beats += tb_beats(COMP_Y, 4, 0, 2, 1, coded + [0] * 192)
    beats += tb_beats(COMP_CB, 2, 0, 1, 1, [0] * 64)
    beats += tb_beats(2, 2, 0, 1, 1, [0] * 64)
    beats[-1].last = 1

    # left: pred 30, delta 10. right: a = 30 (second CU kept pred), b = prev = 40
    # (the fourth CU follows the coded one), pred 35, delta 5
    model = Model(writes)
    model.load_qpmap(words)
    model.load_coefficients(beats)
    _, deltas = model.run()
    assert [(d.delta, d.qp, d.coded) for d in deltas] == [(10, 40, 1), (5, 40, 1)]
    assert [(g["a"], g["b"], g["pred"], g["first_coded"]) for g in model.effective_groups] == [
        (30, 30, 30, 2), (30, 40, 35, 0)]


def two_row_picture(tgt_vvc, row_reset, above_coded):
    """HEVC source 16x40 in two CTB rows of 32, 8x8 groups and CUs, slice QP 30."""
    config = PictureConfig(width=16, height=40, src_hevc=1, tgt_vvc=tgt_vvc, group_code=0,
                           row_reset=row_reset, slice_qp=30)
    slots = {3: FLAT4, 4: FLAT4, 5: FLAT4, 9: FLAT8}
    writes = config_writes(config, [HEVC_TABLE] * 3, slots, slots)

    cu_qps = {(0, 0): 20, (8, 0): 22, (0, 8): 30, (8, 8): 28, (0, 16): 16, (8, 16): 18,
              (0, 24): 9, (8, 24): 13, (0, 32): 5, (8, 32): 11}
    geometry = Geometry(config)
    words = []
    for ctb_x, ctb_y in geometry.ctb_origins():
        units = geometry.ctb_units(ctb_x, ctb_y)
        for number, (z, ux, uy) in enumerate(units):
            qp = cu_qps[ux // 2 * 8, uy // 2 * 8]
            words.append(QpWord(qp, qp, qp, z, int(number == len(units) - 1)))

    beats = []
    for region_y in (0, 32):
        for (x, y), qp in cu_qps.items():
            if y // 32 * 32 != region_y:
                continue
            coded = above_coded or (x, y) != (0, 24)
            luma = ([50] if coded else [0]) + [0] * 63
            beats += tb_beats(COMP_Y, x // 4, (y % 32) // 4, 1, 0, luma)
            beats += tb_beats(COMP_CB, x // 8, (y % 32) // 8, 0, 0, [0] * 16)
            beats += tb_beats(2, x // 8, (y % 32) // 8, 0, 0, [0] * 16)
        beats[-1].last = 1

    model = Model(writes)
    model.load_qpmap(words)
    model.load_coefficients(beats)
    model.check_cu_qp()
    _, deltas = model.run()
    return deltas


def test_first_group_of_ctb_row():
    # Predictions of the first CTB row are 30, 20, 21, 26, 29, 22, 17 and 14. The
    # group at (0, 32) follows (8, 24), whose CU ends at 13, and sits below the CU
    # at (0, 24), which ends at 9. HEVC predicts it from 13, VVC from 9.
    deltas = two_row_picture(1, 0, True)
    assert [d.delta for d in deltas] == [-10, 2, 9, 2, -13, -4, -8, -1, -4, 6]
    assert [d.qp for d in deltas][8] == 5
    assert [d.delta for d in two_row_picture(0, 0, True)][8:] == [-8, 6]


@pytest.mark.parametrize("tgt_vvc, row_reset, above_coded, expected", [
    (1, 1, True, [-4, 6]),     # VVC ignores the slice QP of prev at (0, 32)
    (0, 1, True, [-25, 6]),    # HEVC predicts from the slice QP 30
    (1, 0, False, [-12, 6]),   # (0, 24) is uncoded and keeps its prediction 17
    (0, 0, False, [-8, 6]),
])
def test_first_group_of_ctb_row_cases(tgt_vvc, row_reset, above_coded, expected):
    assert [d.delta for d in two_row_picture(tgt_vvc, row_reset, above_coded)][8:] == expected


# ------------------------------------------------------------
# Committed cases
# ------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(os.listdir(CASES)) if os.path.isdir(CASES) else [])
def test_committed_case_matches_model(name):
    directory = os.path.join(CASES, name)
    levels, deltas = run_case(directory, 4)
    assert [beat.pack() for beat in levels] == read_hex(os.path.join(directory, "level.hex"))
    assert [delta.pack() for delta in deltas] == read_hex(os.path.join(directory, "dqp.hex"))


@pytest.mark.parametrize("name", ["row_above_vvc", "row_above_vvc_reset"])
def test_row_above_case(name):
    # the group at (0, 32) is the ninth in coding order
    words = read_hex(os.path.join(CASES, name, "dqp.hex"))
    delta = DeltaQp.unpack(words[8])
    assert (delta.delta, delta.qp, delta.coded) == (-4, 5, 1)


def test_generator_reproduces_smoke(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "tests"))
    import gen_cases

    spec = next(case for case in gen_cases.CASES if case.name == "smoke")
    gen_cases.write_case(spec, 4, str(tmp_path))
    for name in ("config.hex", "coef.hex", "qpmap.hex", "level.hex", "dqp.hex", "info.txt"):
        fresh = tmp_path / "n4" / "smoke" / name
        assert filecmp.cmp(fresh, os.path.join(CASES, "smoke", name), shallow=False)
