# ============================================================
# qrm_model.py
# Bit-exact reference model of Rivoli-QRM
# ============================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------
# Constants
# ------------------------------------------------------------

LEVEL_SCALE = (40, 45, 51, 57, 64, 72)

NORM4 = (
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
)

NORM8 = (
    (20, 18, 32, 19, 25, 24),
    (22, 19, 35, 21, 28, 26),
    (26, 23, 42, 24, 33, 31),
    (28, 25, 45, 26, 35, 33),
    (32, 28, 51, 30, 40, 38),
    (36, 32, 58, 34, 46, 43),
)

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)

AVC4 = (
    (13107, 11651, 10280, 9198, 8192, 7282),
    (8192, 7282, 6425, 5749, 5120, 4551),
    (10362, 9211, 8127, 7272, 6476, 5757),
)

AVC8 = (
    (13107, 11651, 10280, 9198, 8192, 7282),
    (14797, 13153, 11605, 10384, 9248, 8221),
    (8192, 7282, 6425, 5749, 5120, 4551),
    (13926, 12379, 10923, 9773, 8704, 7737),
    (10362, 9211, 8127, 7272, 6476, 5757),
    (11010, 9787, 8635, 7726, 6881, 6117),
)

INTRA_OFFSET = 171
INTER_OFFSET = 85

TABLE_ENTRIES = 76
ID_VALUE      = 0x51524D

# component codes
COMP_Y     = 0
COMP_CB    = 1
COMP_CR    = 2
COMP_JOINT = 3

# coefficient kinds
KIND_PLAIN     = 0
KIND_LUMA_DC   = 1
KIND_CHROMA_DC = 2
KIND_AC        = 3

# register offsets
REG_ID            = 0x0000
REG_CTRL          = 0x0004
REG_STATUS        = 0x0008
REG_PIC_SIZE      = 0x0010
REG_PIC_CFG       = 0x0014
REG_SLICE_QP      = 0x0018
REG_CHROMA_OFFSET = 0x001C
REG_CB_TABLE      = 0x0100
REG_CR_TABLE      = 0x0150
REG_JOINT_TABLE   = 0x01A0
REG_SRC_WEIGHT    = 0x1000
REG_SRC_DC        = 0x1600
REG_TGT_WEIGHT    = 0x2000
REG_TGT_DC        = 0x2600

TABLE_WORDS = 19
SLOTS       = 24
DC_WORD     = 192

OKAY   = 0
SLVERR = 2
DECERR = 3


class StreamError(Exception):
    pass


# ------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------

def clip16(value):
    return min(max(value, -32768), 32767)


def reciprocal(weight):
    return min(65535, ((1 << 19) + weight // 2) // weight)


def class4(i, j):
    if i % 2 == 0 and j % 2 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    return 2


def class8(i, j):
    if i % 4 == 0 and j % 4 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    if i % 4 == 2 and j % 4 == 2:
        return 2
    if (i % 4 == 0 and j % 2 == 1) or (j % 4 == 0 and i % 2 == 1):
        return 3
    if (i % 4 == 0 and j % 4 == 2) or (j % 4 == 0 and i % 4 == 2):
        return 4
    return 5


def scale_shift(x, qs, b, rounding):
    if qs // 6 >= b:
        return clip16(x << (qs // 6 - b))
    shift = b - qs // 6
    r = (1 << (shift - 1)) if rounding else 0
    return clip16((x + r) >> shift)


def dequantize(level, weight, qs, src_hevc, tb_log2, i, j, dc, luma):
    """Source scaling of one level at row i, column j of its TB."""
    if src_hevc:
        k = LEVEL_SCALE[qs % 6]
        return scale_shift(level * weight * k, qs, tb_log2 + 5, True)

    if dc and luma:
        return scale_shift(level * weight * NORM4[qs % 6][0], qs, 6, True)
    if dc:
        return scale_shift(level * weight * NORM4[qs % 6][0], qs, 5, False)
    if tb_log2 == 2:
        return scale_shift(level * weight * NORM4[qs % 6][class4(i, j)], qs, 4, True)
    return scale_shift(level * weight * NORM8[qs % 6][class8(i, j)], qs, 6, True)


def requantize(value, recip, qt, src_hevc, tb_log2, i, j, dc, intra):
    """Target forward quantizer of one dequantized value."""
    if src_hevc:
        q = QUANT_SCALE[qt % 6]
    elif dc or tb_log2 == 2:
        q = AVC4[0 if dc else class4(i, j)][qt % 6]
    else:
        q = AVC8[class8(i, j)][qt % 6]

    t = recip * q
    s = 34 + qt // 6 - tb_log2
    o = INTRA_OFFSET if intra else INTER_OFFSET
    m = (abs(value) * t + (o << (s - 9))) >> s
    if value < 0:
        m = -m
    return clip16(m)


def hadamard(block):
    """Inverse Hadamard f = H c H of a 2x2 or 4x4 DC block, clipped."""
    if len(block) == 4:
        h = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))
    else:
        h = ((1, 1), (1, -1))
    size = len(block)
    left = [[sum(h[r][m] * block[m][c] for m in range(size)) for c in range(size)] for r in range(size)]
    full = [[sum(left[r][m] * h[m][c] for m in range(size)) for c in range(size)] for r in range(size)]
    return [[clip16(v) for v in row] for row in full]


def group_mean(values):
    n = len(values)
    return (sum(values) + n // 2) // n


def chroma_qp(table, qp_group, offset, tgt_vvc):
    if tgt_vvc:
        return min(max(table[min(max(qp_group, 0), 75)] + offset, 0), 75)
    return table[min(max(qp_group + offset, 0), 69)]


def delta_qp(qp, pred, tgt_vvc):
    if tgt_vvc:
        return ((qp - pred + 38) % 76) - 38
    return ((qp - pred + 32) % 64) - 32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------
# Z-order
# ------------------------------------------------------------

def z_to_xy(z):
    x = 0
    y = 0
    for bit in range(8):
        x |= ((z >> (2 * bit)) & 1) << bit
        y |= ((z >> (2 * bit + 1)) & 1) << bit
    return x, y


def z_square(side):
    return [z_to_xy(z) for z in range(side * side)]


# ------------------------------------------------------------
# Records
# ------------------------------------------------------------

@dataclass
class Beat:
    levels: list
    index: int = 0
    tb_x: int = 0
    tb_y: int = 0
    tb_size: int = 0
    comp: int = 0
    cu_size: int = 0
    intra: int = 0
    kind: int = 0
    last: int = 0

    @property
    def count(self):
        return len(self.levels)

    def pack(self):
        word = 0
        for lane, level in enumerate(self.levels):
            word |= (level & 0xFFFF) << (16 * lane)
        word |= self.count << 96
        word |= self.index << 99
        word |= self.tb_x << 109
        word |= self.tb_y << 112
        word |= self.tb_size << 115
        word |= self.cu_size << 117
        word |= self.comp << 119
        word |= self.intra << 121
        word |= self.kind << 122
        word |= self.last << 124
        return word

    @classmethod
    def unpack(cls, word):
        count = (word >> 96) & 7
        levels = [to_signed(word >> (16 * lane), 16) for lane in range(count)]
        return cls(
            levels=levels,
            index=(word >> 99) & 0x3FF,
            tb_x=(word >> 109) & 7,
            tb_y=(word >> 112) & 7,
            tb_size=(word >> 115) & 3,
            cu_size=(word >> 117) & 3,
            comp=(word >> 119) & 3,
            intra=(word >> 121) & 1,
            kind=(word >> 122) & 3,
            last=(word >> 124) & 1,
        )


@dataclass
class QpWord:
    qp_y: int
    qp_cb: int
    qp_cr: int
    unit: int
    last: int = 0

    def pack(self):
        data = self.qp_y | (self.qp_cb << 6) | (self.qp_cr << 12)
        return data | (self.unit << 32) | (self.last << 40)

    @classmethod
    def unpack(cls, word):
        return cls(
            qp_y=word & 0x3F,
            qp_cb=(word >> 6) & 0x3F,
            qp_cr=(word >> 12) & 0x3F,
            unit=(word >> 32) & 0xFF,
            last=(word >> 40) & 1,
        )


@dataclass
class DeltaQp:
    delta: int
    qp: int
    coded: int

    def pack(self):
        return (self.delta & 0x7F) | (self.qp << 8) | (self.coded << 16)

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word, 7), (word >> 8) & 0x7F, (word >> 16) & 1)


@dataclass
class ConfigWrite:
    address: int
    data: int

    def pack(self):
        return (self.address << 32) | self.data

    @classmethod
    def unpack(cls, word):
        return cls((word >> 32) & 0xFFFF, word & 0xFFFFFFFF)


def write_hex(path, words, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise StreamError(f"{path}: {len(words)} records, header says {count}")
    return words


# ------------------------------------------------------------
# Picture configuration
# ------------------------------------------------------------

@dataclass
class PictureConfig:
    width: int = 0
    height: int = 0
    src_hevc: int = 0
    tgt_vvc: int = 0
    group_code: int = 0
    ctb64: int = 0
    row_reset: int = 0
    slice_qp: int = 0
    cb_offset: int = 0
    cr_offset: int = 0
    joint_offset: int = 0

    @property
    def group(self):
        return 8 << self.group_code

    @property
    def ctb(self):
        return 64 if self.ctb64 else 32

    def pic_size_word(self):
        return self.width | (self.height << 16)

    def pic_cfg_word(self):
        return (self.src_hevc
                | (self.tgt_vvc << 1)
                | (self.group_code << 2)
                | (self.ctb64 << 4)
                | (self.row_reset << 5))

    def offset_word(self):
        return ((self.cb_offset & 0x1F)
                | ((self.cr_offset & 0x1F) << 8)
                | ((self.joint_offset & 0x1F) << 16))


@dataclass
class Matrix:
    """One scaling-list slot: 4x4 or 8x8 base entries and a DC value."""
    entries: list
    dc: int = 0


def slot_number(size, matrix_id):
    return 6 * size + matrix_id


def slot_of(tb_log2, comp, intra):
    matrix_id = (0 if intra else 3) + (COMP_CB if comp == COMP_JOINT else comp)
    return slot_number(tb_log2 - 2, matrix_id)


def table_writes(base, table):
    writes = []
    for k in range(TABLE_WORDS):
        word = 0
        for j in range(4):
            word |= table[4 * k + j] << (8 * j)
        writes.append(ConfigWrite(base + 4 * k, word))
    return writes


def matrix_writes(weight_base, dc_base, slot, matrix):
    """Row words of one slot, each even row right before its odd row."""
    writes = []
    side = len(matrix.entries)
    for pair in range(0, side, 2):
        for column in range(0, side, 4):
            for row in (pair, pair + 1):
                word = 0
                for j in range(4):
                    word |= matrix.entries[row][column + j] << (8 * j)
                writes.append(ConfigWrite(weight_base + 64 * slot + 8 * row + column, word))
    if slot >= 12:
        writes.append(ConfigWrite(dc_base + 4 * slot, matrix.dc))
    return writes


def config_writes(config, tables, source_matrices, target_matrices):
    """Configuration writes of one picture: tables, matrices, picture registers.

    tables is (cb, cr, joint). The matrix arguments map slot numbers to Matrix.
    """
    writes = []

    # chroma tables
    for base, table in zip((REG_CB_TABLE, REG_CR_TABLE, REG_JOINT_TABLE), tables):
        writes += table_writes(base, table)

    # scaling matrices
    for slot in sorted(source_matrices):
        writes += matrix_writes(REG_SRC_WEIGHT, REG_SRC_DC, slot, source_matrices[slot])
    for slot in sorted(target_matrices):
        writes += matrix_writes(REG_TGT_WEIGHT, REG_TGT_DC, slot, target_matrices[slot])

    # picture registers
    writes.append(ConfigWrite(REG_PIC_CFG, config.pic_cfg_word()))
    writes.append(ConfigWrite(REG_PIC_SIZE, config.pic_size_word()))
    writes.append(ConfigWrite(REG_SLICE_QP, config.slice_qp))
    writes.append(ConfigWrite(REG_CHROMA_OFFSET, config.offset_word()))
    return writes


# ------------------------------------------------------------
# Register file
# ------------------------------------------------------------

class RegisterFile:
    """Register map and matrix memories as seen through AXI4-Lite."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.running = False
        self.pic_size = 0
        self.pic_cfg = 0
        self.slice_qp = 0
        self.chroma_offset = 0
        self.tables = [[0] * TABLE_ENTRIES for _ in range(3)]
        self.source_sram = [0] * 256
        self.recip_sram = [[0] * 256, [0] * 256]
        self.held_row = 0

    # ---- writes ----

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        if strobe != 0xF:
            return SLVERR
        if address in (REG_ID, REG_STATUS):
            return SLVERR
        if address == REG_CTRL:
            if self.running:
                return SLVERR
            if data & 1:
                if not self.start_allowed():
                    return SLVERR
                self.running = True
            return OKAY

        handler = self.decode(address)
        if handler is None:
            return DECERR
        if self.running:
            return SLVERR
        return handler(address, data)

    def start_allowed(self):
        width = self.pic_size & 0x3FFF
        height = (self.pic_size >> 16) & 0x3FFF
        if width == 0 or height == 0:
            return False
        if not self.pic_cfg & 1 and (width % 16 or height % 16):
            return False
        if not self.pic_cfg & 2 and self.slice_qp > 63:
            return False
        return True

    def decode(self, address):
        if address == REG_PIC_SIZE:
            return self.write_pic_size
        if address == REG_PIC_CFG:
            return self.write_pic_cfg
        if address == REG_SLICE_QP:
            return self.write_slice_qp
        if address == REG_CHROMA_OFFSET:
            return self.write_chroma_offset
        for base in (REG_CB_TABLE, REG_CR_TABLE, REG_JOINT_TABLE):
            if base <= address < base + 4 * TABLE_WORDS:
                return self.write_table
        if REG_SRC_WEIGHT <= address < REG_SRC_WEIGHT + 64 * SLOTS:
            return self.write_source_weight
        if REG_SRC_DC <= address < REG_SRC_DC + 4 * SLOTS:
            return self.write_source_dc
        if REG_TGT_WEIGHT <= address < REG_TGT_WEIGHT + 64 * SLOTS:
            return self.write_target_weight
        if REG_TGT_DC <= address < REG_TGT_DC + 4 * SLOTS:
            return self.write_target_dc
        return None

    def write_pic_size(self, address, data):
        for value in (data & 0x3FFF, (data >> 16) & 0x3FFF):
            if value < 8 or value > 8192 or value % 8:
                return SLVERR
        self.pic_size = data & 0x3FFF3FFF
        return OKAY

    def write_pic_cfg(self, address, data):
        if (data >> 2) & 3 == 3:
            return SLVERR
        self.pic_cfg = data & 0x3F
        return OKAY

    def write_slice_qp(self, address, data):
        if data & 0x7F > 75:
            return SLVERR
        self.slice_qp = data & 0x7F
        return OKAY

    def write_chroma_offset(self, address, data):
        for shift in (0, 8, 16):
            if abs(to_signed(data >> shift, 5)) > 12:
                return SLVERR
        self.chroma_offset = data & 0x1F1F1F
        return OKAY

    def write_table(self, address, data):
        entries = [(data >> (8 * j)) & 0x7F for j in range(4)]
        if max(entries) >= TABLE_ENTRIES:
            return SLVERR
        table = min(2, (address - REG_CB_TABLE) // 0x50)
        k = (address - REG_CB_TABLE - 0x50 * table) // 4
        for j in range(4):
            self.tables[table][4 * k + j] = entries[j]
        return OKAY

    def write_source_weight(self, address, data):
        entries = [(data >> (8 * j)) & 0xFF for j in range(4)]
        if min(entries) < 1:
            return SLVERR
        offset = address - REG_SRC_WEIGHT
        slot = offset // 64
        row = (offset % 64) // 8
        column = offset % 8

        # The even row waits in the block and goes to the SRAM with the odd row.
        if row % 2 == 0:
            self.held_row = data
            return OKAY
        quadrant = (row // 4) * 2 + column // 4
        half = (row % 4) // 2
        self.source_sram[8 * slot + 2 * quadrant + half] = self.held_row | (data << 32)
        return OKAY

    def write_source_dc(self, address, data):
        if data & 0xFF < 1:
            return SLVERR
        slot = (address - REG_SRC_DC) // 4
        self.source_sram[DC_WORD + slot] = data & 0xFF
        return OKAY

    def write_target_weight(self, address, data):
        entries = [(data >> (8 * j)) & 0xFF for j in range(4)]
        if min(entries) < 8:
            return SLVERR
        offset = address - REG_TGT_WEIGHT
        slot = offset // 64
        row = (offset % 64) // 8
        column = offset % 8
        word = 0
        for j in range(4):
            word |= reciprocal(entries[j]) << (16 * j)
        self.recip_sram[row % 2][8 * slot + 2 * (row // 2) + column // 4] = word
        return OKAY

    def write_target_dc(self, address, data):
        if data & 0xFF < 8:
            return SLVERR
        slot = (address - REG_TGT_DC) // 4
        self.recip_sram[1][DC_WORD + slot] = reciprocal(data & 0xFF)
        return OKAY

    # ---- reads ----

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return (ID_VALUE << 8) | self.lanes, OKAY
        if address == REG_STATUS:
            return int(self.running), OKAY
        if address == REG_PIC_SIZE:
            return self.pic_size, OKAY
        if address == REG_PIC_CFG:
            return self.pic_cfg, OKAY
        if address == REG_SLICE_QP:
            return self.slice_qp, OKAY
        if address == REG_CHROMA_OFFSET:
            return self.chroma_offset, OKAY
        for table, base in enumerate((REG_CB_TABLE, REG_CR_TABLE, REG_JOINT_TABLE)):
            if base <= address < base + 4 * TABLE_WORDS:
                k = (address - base) // 4
                word = 0
                for j in range(4):
                    word |= self.tables[table][4 * k + j] << (8 * j)
                return word, OKAY
        if address == REG_CTRL or self.decode(address) is not None:
            return 0, SLVERR
        return 0, DECERR

    # ---- decoded state ----

    def picture(self):
        return PictureConfig(
            width=self.pic_size & 0x3FFF,
            height=(self.pic_size >> 16) & 0x3FFF,
            src_hevc=self.pic_cfg & 1,
            tgt_vvc=(self.pic_cfg >> 1) & 1,
            group_code=(self.pic_cfg >> 2) & 3,
            ctb64=(self.pic_cfg >> 4) & 1,
            row_reset=(self.pic_cfg >> 5) & 1,
            slice_qp=self.slice_qp,
            cb_offset=to_signed(self.chroma_offset, 5),
            cr_offset=to_signed(self.chroma_offset >> 8, 5),
            joint_offset=to_signed(self.chroma_offset >> 16, 5),
        )

    def source_weight(self, slot, row, column):
        quadrant = (row // 4) * 2 + column // 4
        half = (row % 4) // 2
        word = self.source_sram[8 * slot + 2 * quadrant + half]
        return (word >> (8 * (4 * (row % 2) + column % 4))) & 0xFF

    def source_dc(self, slot):
        return self.source_sram[DC_WORD + slot] & 0xFF

    def target_reciprocal(self, slot, row, column):
        word = self.recip_sram[row % 2][8 * slot + 2 * (row // 2) + column // 4]
        return (word >> (16 * (column % 4))) & 0xFFFF

    def target_dc_reciprocal(self, slot):
        return self.recip_sram[1][DC_WORD + slot] & 0xFFFF


def weight_position(tb_log2, x, y):
    """Base-matrix entry of position (x, y) in a TB, or None for the DC value."""
    if tb_log2 >= 4 and x == 0 and y == 0:
        return None
    if tb_log2 == 2:
        return y, x
    step = 1 << (tb_log2 - 3)
    return y // step, x // step


# ------------------------------------------------------------
# Picture geometry
# ------------------------------------------------------------

class Geometry:
    def __init__(self, config):
        self.width = config.width
        self.height = config.height
        self.ctb = config.ctb
        self.group = config.group

    def luma_inside(self, x, y):
        return x < self.width and y < self.height

    def ctb_origins(self):
        for y in range(0, self.height, self.ctb):
            for x in range(0, self.width, self.ctb):
                yield x, y

    def ctb_units(self, ctb_x, ctb_y):
        """(z-index, luma unit x, luma unit y) of every in-picture unit of a CTB."""
        units = []
        for z, (dx, dy) in enumerate(z_square(self.ctb // 4)):
            x = ctb_x + 4 * dx
            y = ctb_y + 4 * dy
            if self.luma_inside(x, y):
                units.append((z, x // 4, y // 4))
        return units

    def regions(self):
        for ctb_x, ctb_y in self.ctb_origins():
            for dx, dy in z_square(self.ctb // 32):
                x = ctb_x + 32 * dx
                y = ctb_y + 32 * dy
                if self.luma_inside(x, y):
                    yield x, y

    def groups(self, region_x, region_y):
        for dx, dy in z_square(32 // self.group):
            x = region_x + self.group * dx
            y = region_y + self.group * dy
            if self.luma_inside(x, y):
                yield x, y

    def group_units(self, group_x, group_y):
        """Canonical (plane, unit x, unit y) list of a group."""
        units = []
        for dx, dy in z_square(self.group // 4):
            x = group_x + 4 * dx
            y = group_y + 4 * dy
            if self.luma_inside(x, y):
                units.append((0, x // 4, y // 4))
        for plane in (1, 2):
            for dx, dy in z_square(self.group // 8):
                x = group_x + 8 * dx
                y = group_y + 8 * dy
                if self.luma_inside(x, y):
                    units.append((plane, x // 8, y // 8))
        return units

    def luma_units_of_group(self, group_x, group_y):
        units = []
        for dy in range(0, self.group, 4):
            for dx in range(0, self.group, 4):
                if self.luma_inside(group_x + dx, group_y + dy):
                    units.append(((group_x + dx) // 4, (group_y + dy) // 4))
        return units


# ------------------------------------------------------------
# Coefficient stream parsing
# ------------------------------------------------------------

@dataclass
class Block:
    """One TB or DC block of the coefficient stream, placed in the picture."""
    comp: int
    kind: int
    tb_x: int
    tb_y: int
    tb_size: int
    cu_size: int
    intra: int
    plane: int
    origin_x: int
    origin_y: int
    levels: list = field(default_factory=list)

    @property
    def side(self):
        return 1 << self.tb_size

    @property
    def log2(self):
        return self.tb_size + 2

    def expected_levels(self):
        if self.kind == KIND_LUMA_DC:
            return 16
        if self.kind == KIND_CHROMA_DC:
            return 4
        return 16 * self.side * self.side


def split_regions(beats, region_count):
    regions = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            regions.append(current)
            current = []
    if current:
        raise StreamError("beats after the last coef_last")
    if len(regions) != region_count:
        raise StreamError(f"{len(regions)} regions in the stream, picture has {region_count}")
    return regions


def parse_blocks(beats, region_x, region_y, lanes):
    blocks = []
    block = None
    for beat in beats:
        if not 1 <= beat.count <= lanes:
            raise StreamError(f"beat count {beat.count}")
        sideband = (beat.comp, beat.kind, beat.tb_x, beat.tb_y, beat.tb_size, beat.cu_size, beat.intra)

        if block is None or len(block.levels) == block.expected_levels():
            if beat.index != 0:
                raise StreamError(f"TB starts at index {beat.index}")
            plane = 0 if beat.comp == COMP_Y else (2 if beat.comp == COMP_CR else 1)
            scale = 4 if plane == 0 else 8
            block = Block(*sideband, plane=plane,
                          origin_x=region_x // scale + beat.tb_x,
                          origin_y=region_y // scale + beat.tb_y)
            blocks.append(block)
        elif sideband != (block.comp, block.kind, block.tb_x, block.tb_y, block.tb_size,
                          block.cu_size, block.intra):
            raise StreamError("sideband changes inside a TB")
        elif beat.index != len(block.levels):
            raise StreamError(f"index {beat.index} after {len(block.levels)} levels")

        block.levels += beat.levels
        if len(block.levels) > block.expected_levels():
            raise StreamError("TB longer than its size")

    if block is not None and len(block.levels) != block.expected_levels():
        raise StreamError("region ends inside a TB")
    return blocks


@dataclass
class Unit:
    block: Block
    number: int
    levels: list


# ------------------------------------------------------------
# Reference model
# ------------------------------------------------------------

class Model:
    def __init__(self, writes, lanes=4):
        self.lanes = lanes
        self.registers = RegisterFile(lanes)
        for write in writes:
            response = self.registers.write(write.address, write.data)
            if response != OKAY:
                raise StreamError(f"write 0x{write.address:04x} = 0x{write.data:08x} refused ({response})")
        self.config = self.registers.picture()
        self.geometry = Geometry(self.config)

    # ---- QP map ----

    def load_qpmap(self, words):
        geometry = self.geometry
        self.qp = {}
        position = 0
        for ctb_x, ctb_y in geometry.ctb_origins():
            units = geometry.ctb_units(ctb_x, ctb_y)
            for number, (z, ux, uy) in enumerate(units):
                if position >= len(words):
                    raise StreamError("QP map ends early")
                word = words[position]
                position += 1
                if word.unit != z:
                    raise StreamError(f"QP word for unit {word.unit}, expected {z}")
                if word.last != (number == len(units) - 1):
                    raise StreamError(f"qpmap_last wrong at CTB ({ctb_x}, {ctb_y}) unit {z}")
                self.qp[ux, uy] = (word.qp_y, word.qp_cb, word.qp_cr)
        if position != len(words):
            raise StreamError("QP words after the last CTB")

    # ---- coefficients ----

    def load_coefficients(self, beats):
        geometry = self.geometry
        self.units = {}
        self.cu_of = {}
        regions = list(geometry.regions())
        for (region_x, region_y), region_beats in zip(regions, split_regions(beats, len(regions))):
            blocks = parse_blocks(region_beats, region_x, region_y, self.lanes)
            self.place_region(blocks, region_x, region_y)

    def place_region(self, blocks, region_x, region_y):
        geometry = self.geometry
        src_hevc = self.config.src_hevc
        dc_values = {}
        dc_used = set()

        for block in blocks:
            if src_hevc and block.kind != KIND_PLAIN:
                raise StreamError("DC or AC block in an HEVC source")
            if block.comp == COMP_JOINT and not self.config.tgt_vvc:
                raise StreamError("joint TB with an HEVC target")
            limit = 8 if block.plane == 0 else 4
            side = block.side
            aligned = block.tb_x % side == 0 and block.tb_y % side == 0
            if not aligned or block.tb_x + side > limit or block.tb_y + side > limit:
                raise StreamError(f"TB at ({block.tb_x}, {block.tb_y}) size {side} leaves the region")
            if block.kind == KIND_LUMA_DC and (block.comp != COMP_Y or block.tb_size != 2):
                raise StreamError("bad luma DC block")
            if block.kind == KIND_CHROMA_DC and (block.comp not in (COMP_CB, COMP_CR) or block.tb_size != 1):
                raise StreamError("bad chroma DC block")
            if block.kind == KIND_AC and block.tb_size != 0:
                raise StreamError("AC block larger than 4x4")

            scale = 4 if block.plane == 0 else 8
            cu = 8 << block.cu_size
            sample_x = block.origin_x * scale
            sample_y = block.origin_y * scale
            cu_x = sample_x // cu * cu
            cu_y = sample_y // cu * cu
            if cu > geometry.ctb or cu_x + cu > geometry.width or cu_y + cu > geometry.height:
                raise StreamError(f"CU {cu} at ({cu_x}, {cu_y}) leaves the picture or CTB")
            if side * scale > cu:
                raise StreamError("TB larger than its CU")

            # DC blocks hold levels for the AC blocks that follow
            if block.kind in (KIND_LUMA_DC, KIND_CHROMA_DC):
                size = 4 if block.kind == KIND_LUMA_DC else 2
                array = [block.levels[size * i:size * i + size] for i in range(size)]
                result = hadamard(array)
                for i in range(size):
                    for j in range(size):
                        key = (block.plane, block.origin_x + j, block.origin_y + i)
                        if key in dc_values:
                            raise StreamError("second DC block for a unit")
                        dc_values[key] = result[i][j]
                continue

            for number, (dx, dy) in enumerate(z_square(side)):
                key = (block.plane, block.origin_x + dx, block.origin_y + dy)
                if key in self.units:
                    raise StreamError(f"unit {key} covered twice")
                levels = block.levels[16 * number:16 * number + 16]
                if block.kind == KIND_AC:
                    if key not in dc_values:
                        raise StreamError(f"AC block {key} before its DC block")
                    levels = [dc_values[key]] + levels[1:]
                    dc_used.add(key)
                self.units[key] = Unit(block, number, levels)

            # CU of every 8x8 luma block
            for y in range(cu_y, cu_y + cu, 8):
                for x in range(cu_x, cu_x + cu, 8):
                    known = self.cu_of.setdefault((x // 8, y // 8), (cu_x, cu_y, cu))
                    if known != (cu_x, cu_y, cu):
                        raise StreamError(f"CU sizes disagree at ({x}, {y})")

        if set(dc_values) != dc_used:
            raise StreamError("DC block without its AC blocks")

        # coverage of the region
        for group_x, group_y in geometry.groups(region_x, region_y):
            for key in geometry.group_units(group_x, group_y):
                if key not in self.units:
                    raise StreamError(f"unit {key} not covered")
        for key in self.units:
            plane, x, y = key
            scale = 4 if plane == 0 else 8
            if not geometry.luma_inside(x * scale, y * scale):
                raise StreamError(f"unit {key} outside the picture")

    def check_cu_qp(self):
        for (ux, uy), qps in self.qp.items():
            cu_x, cu_y, _ = self.cu_of[ux // 2, uy // 2]
            if self.qp[cu_x // 4, cu_y // 4] != qps:
                raise StreamError(f"source QP changes inside the CU at ({cu_x}, {cu_y})")

    # ---- arithmetic of one unit ----

    def group_qp(self, group_x, group_y):
        values = [self.qp[u][0] for u in self.geometry.luma_units_of_group(group_x, group_y)]
        return group_mean(values)

    def target_qps(self, qp_group):
        config = self.config
        tables = self.registers.tables
        return (
            qp_group,
            chroma_qp(tables[0], qp_group, config.cb_offset, config.tgt_vvc),
            chroma_qp(tables[1], qp_group, config.cr_offset, config.tgt_vvc),
            chroma_qp(tables[2], qp_group, config.joint_offset, config.tgt_vvc),
        )

    def unit_levels(self, plane, ux, uy, qts):
        unit = self.units[plane, ux, uy]
        block = unit.block
        registers = self.registers
        src_hevc = self.config.src_hevc

        # source and target QPs
        luma = (ux, uy) if plane == 0 else (2 * ux, 2 * uy)
        qs = self.qp[luma][0 if plane == 0 else plane]
        qt = qts[block.comp]

        slot = slot_of(block.log2, block.comp, block.intra)
        unit_x = (ux - block.origin_x) * 4
        unit_y = (uy - block.origin_y) * 4
        avc_dc_block = not src_hevc and (block.kind == KIND_AC or plane != 0)

        result = []
        for k in range(4):
            for j in range(4):
                x = unit_x + j
                y = unit_y + k
                entry = weight_position(block.log2, x, y)
                if entry is None:
                    weight = registers.source_dc(slot)
                    recip = registers.target_dc_reciprocal(slot)
                else:
                    weight = registers.source_weight(slot, *entry)
                    recip = registers.target_reciprocal(slot, *entry)
                dc = avc_dc_block and k == 0 and j == 0
                value = dequantize(unit.levels[4 * k + j], weight, qs, src_hevc,
                                   block.log2, y, x, dc, plane == 0)
                result.append(requantize(value, recip, qt, src_hevc, block.log2, y, x, dc, block.intra))
        return result

    # ---- canonical order, beats and predictor ----

    def run(self):
        config = self.config
        geometry = self.geometry
        level_beats = []
        delta_qps = []

        decoder_qp = {}
        self.effective_groups = []
        prev = config.slice_qp
        last_ctb_row = None
        effective = None

        for region_x, region_y in geometry.regions():
            for group_x, group_y in geometry.groups(region_x, region_y):
                qp = self.group_qp(group_x, group_y)
                qts = self.target_qps(qp)
                keys = geometry.group_units(group_x, group_y)

                # levels of the group
                outputs = [self.unit_levels(*key, qts) for key in keys]
                level_beats += self.form_beats(keys, outputs)

                # effective group of this group
                cu_x, cu_y, cu = self.cu_of[group_x // 8, group_y // 8]
                if cu > geometry.group:
                    origin = (cu_x, cu_y)
                    size = cu
                else:
                    origin = (group_x, group_y)
                    size = geometry.group
                if effective is None:
                    effective = {"origin": origin, "qp": qp, "cus": [], "coded": set()}
                elif effective["origin"] != origin:
                    raise StreamError(f"effective group at {effective['origin']} left unfinished")
                elif effective["qp"] != qp:
                    raise StreamError(f"group QPs differ inside the CU at {origin}")

                for key, levels in zip(keys, outputs):
                    plane, x, y = key
                    scale = 4 if plane == 0 else 8
                    cu_key = self.cu_of[x * scale // 8, y * scale // 8]
                    if cu_key not in effective["cus"]:
                        effective["cus"].append(cu_key)
                    if any(levels):
                        effective["coded"].add(cu_key)

                # the effective group ends at its bottom-right group
                end_x = group_x + geometry.group
                end_y = group_y + geometry.group
                if end_x != origin[0] + size or end_y != origin[1] + size:
                    continue

                # delta QP of the effective group
                xq, yq = origin
                ctb_row = yq // geometry.ctb
                if last_ctb_row is not None and ctb_row != last_ctb_row and config.row_reset:
                    prev = config.slice_qp
                last_ctb_row = ctb_row

                a = self.neighbour(decoder_qp, xq - 1, yq, xq, yq, prev)
                b = self.neighbour(decoder_qp, xq, yq - 1, xq, yq, prev)
                pred = (a + b + 1) >> 1

                # VVC takes the CU above at the start of a CTB row
                if config.tgt_vvc and xq == 0 and yq > 0 and yq % geometry.ctb == 0:
                    pred = decoder_qp[0, (yq - 1) // 8]

                coded = int(bool(effective["coded"]))
                delta_qps.append(DeltaQp(delta_qp(qp, pred, config.tgt_vvc), qp, coded))
                self.effective_groups.append({
                    "origin": origin, "size": size, "qp": qp, "pred": pred, "a": a, "b": b,
                    "cus": len(effective["cus"]),
                    "first_coded": next((n for n, key in enumerate(effective["cus"])
                                         if key in effective["coded"]), None),
                })

                assigned = pred
                for cu_key in effective["cus"]:
                    if cu_key in effective["coded"]:
                        assigned = qp
                    cu_x, cu_y, cu = cu_key
                    for y in range(cu_y, cu_y + cu, 8):
                        for x in range(cu_x, cu_x + cu, 8):
                            decoder_qp[x // 8, y // 8] = assigned
                prev = assigned
                effective = None

        return level_beats, delta_qps

    def neighbour(self, decoder_qp, x, y, xq, yq, prev):
        ctb = self.geometry.ctb
        if x < 0 or y < 0:
            return prev
        if x // ctb != xq // ctb or y // ctb != yq // ctb:
            return prev
        return decoder_qp[x // 8, y // 8]

    def form_beats(self, keys, outputs):
        beats = []
        segment = []
        for position, key in enumerate(keys):
            unit = self.units[key]
            segment.append((unit, outputs[position]))
            following = self.units[keys[position + 1]] if position + 1 < len(keys) else None
            if following is not None and following.block is unit.block:
                if following.number != unit.number + 1:
                    raise StreamError("segment units are not consecutive in the TB")
                continue

            block = unit.block
            levels = [level for _, unit_levels in segment for level in unit_levels]
            start = 16 * segment[0][0].number
            for offset in range(0, len(levels), self.lanes):
                beats.append(Beat(
                    levels=levels[offset:offset + self.lanes],
                    index=start + offset,
                    tb_x=block.tb_x,
                    tb_y=block.tb_y,
                    tb_size=block.tb_size,
                    comp=block.comp,
                ))
            segment = []
        beats[-1].last = 1
        return beats


def run_picture(writes, coef_beats, qp_words, lanes=4):
    """Expected level beats and delta QPs of one picture."""
    model = Model(writes, lanes)
    model.load_qpmap(qp_words)
    model.load_coefficients(coef_beats)
    model.check_cu_qp()
    return model.run()


def run_case(directory, lanes):
    writes = [ConfigWrite.unpack(w) for w in read_hex(f"{directory}/config.hex")]
    beats = [Beat.unpack(w) for w in read_hex(f"{directory}/coef.hex")]
    words = [QpWord.unpack(w) for w in read_hex(f"{directory}/qpmap.hex")]
    return run_picture(writes, beats, words, lanes)
