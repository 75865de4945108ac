"""Buffer words and records of one macroblock as the engine holds them between stages."""

from encoder import I8, I16, PCM

REC_FIELDS = (('kind', 2), ('i16_mode', 2), ('chroma_mode', 2), ('cbp_luma', 4), ('cbp_chroma', 2))
INFO_FIELDS = (('mb_x', 7), ('mb_y', 8), ('pic_idx', 1), ('first_mb', 1), ('last_mb', 1), ('slice_first', 1),
               ('slice_last', 1), ('avail_left', 1), ('avail_above', 1), ('avail_above_right', 1),
               ('avail_above_left', 1))


def level_values(mb):
    values = [mb.chroma_levels[0], mb.chroma_levels[1], mb.luma_levels]
    return [v for array in values for v in array.ravel()]


def level_words(mb):
    """The 256 level-buffer words; None marks a word that stage C never reads."""
    if mb.kind == PCM:
        return [word & 0x3fffffff for word in mb.source_words] + [None] * (256 - 171)
    levels = [0] * 512
    if mb.kind == I8:
        for b8 in range(4):
            levels[64 * b8:64 * b8 + 64] = [int(v) for v in mb.luma_levels[b8].ravel()]
    else:
        for blk in range(16):
            levels[16 * blk:16 * blk + 16] = [int(v) for v in mb.luma_levels[blk].ravel()]
    for component in range(2):
        for k in range(8):
            base = 256 + 128 * component + 16 * k
            levels[base:base + 16] = [int(v) for v in mb.chroma_levels[component][k // 2, k % 2].ravel()]
    return [(levels[2 * w] & 0xffff) | ((levels[2 * w + 1] & 0xffff) << 16) for w in range(256)]


def mb_record(mb, pic):
    """Fields of mb_rec_t, and the packed value in the package's bit order."""
    above = mb.above_record or ([0] * 4, [0] * 2, [0] * 2)
    info = {'mb_x': mb.mb_x, 'mb_y': mb.mb_y, 'pic_idx': pic.pic_idx,
            'first_mb': int(mb.mb_x == 0 and mb.mb_y == 0),
            'last_mb': int(mb.mb_x == pic.width - 1 and mb.mb_y == pic.height - 1),
            'slice_first': int(mb.slice_first), 'slice_last': int(mb.slice_last),
            'avail_left': int(mb.avail[0]), 'avail_above': int(mb.avail[1]),
            'avail_above_right': int(mb.avail[2]), 'avail_above_left': int(mb.avail[3])}
    fields = {'kind': mb.kind, 'i16_mode': mb.i16_mode if mb.kind == I16 else 0,
              'chroma_mode': mb.chroma_mode, 'cbp_luma': mb.cbp_luma, 'cbp_chroma': mb.cbp_chroma}
    packed = 0
    for name, width in REC_FIELDS:
        packed = (packed << width) | fields[name]
    for code in reversed(mb.mode_codes):
        packed = (packed << 4) | code
    for group in above:
        for count in reversed(group):
            packed = (packed << 5) | int(count)
    for name, width in INFO_FIELDS:
        packed = (packed << width) | info[name]
    fields.update(info)
    fields['mode_code'] = list(mb.mode_codes)
    fields['above_tc'] = above
    return fields, packed


def column_words(mb, pic):
    """Column store words 2m and 2m+1 written at the end of the macroblock."""
    row = 4 * mb.mb_y + 3
    word0 = 0
    word1 = 0
    for k in range(4):
        word0 |= int(pic.modes4[row, 4 * mb.mb_x + k]) << (4 * k)
        word1 |= int(pic.tc_luma[row, 4 * mb.mb_x + k]) << (5 * k)
    word0 |= mb.kind << 16
    word0 |= int(pic.tc_chroma[1][row, 2 * mb.mb_x]) << 20
    word0 |= int(pic.tc_chroma[1][row, 2 * mb.mb_x + 1]) << 25
    word1 |= int(pic.tc_chroma[0][row, 2 * mb.mb_x]) << 20
    word1 |= int(pic.tc_chroma[0][row, 2 * mb.mb_x + 1]) << 25
    return word0, word1


def writeback(mb, pic):
    """The 320-bit bottom-row record {Cr[7..0], Cb[7..0], Y[15..0]}."""
    y = 16 * mb.mb_y + 15
    samples = ([int(v) for v in pic.y[y, 16 * mb.mb_x:16 * mb.mb_x + 16]]
               + [int(v) for v in pic.c[0][y, 8 * mb.mb_x:8 * mb.mb_x + 8]]
               + [int(v) for v in pic.c[1][y, 8 * mb.mb_x:8 * mb.mb_x + 8]])
    value = 0
    for n, sample in enumerate(samples):
        value |= sample << (10 * n)
    return value
