"""Per-macroblock trace for RTL debugging."""

import os

import records
from encoder import I4, I8, I16, KIND_NAMES


def _bits_hex(bits):
    padded = bits + '0' * (-len(bits) % 4)
    return '%0*x' % (len(padded) // 4, int(padded, 2)) if padded else ''


def write_picture(path, number, pic):
    cfg = pic.cfg
    lines = ['picture %d pic_idx %d width %d height %d qp %d lambda %d field %d bottom %d'
             % (number, pic.pic_idx, pic.width, pic.height, cfg['qp'], cfg['lambda'], cfg['field_pic'],
                cfg['bottom_field']),
             'qp_prime y %(y)d cb %(cb)d cr %(cr)d cbdc %(cbdc)d crdc %(crdc)d' % pic.qp,
             'header_bits %d words %d' % (pic.header_bits, len(pic.words))]
    for mb in pic.macroblocks:
        fields, packed = records.mb_record(mb, pic)
        lines.append('')
        lines.append('mb %d %d kind %s' % (mb.mb_x, mb.mb_y, KIND_NAMES[mb.kind]))
        if mb.kind == I4:
            lines.append('modes4 ' + ' '.join(str(m) for m in mb.modes))
        elif mb.kind == I8:
            lines.append('modes8 ' + ' '.join(str(m) for m in mb.modes))
        elif mb.kind == I16:
            lines.append('mode16 %d' % mb.i16_mode)
        lines.append('chroma_mode %d' % mb.chroma_mode)
        lines.append('cost J4 %(J4)d J8 %(J8)d J16 %(J16)d' % mb.costs)
        lines.append('cost_chroma ' + ' '.join('%d:%d' % item for item in sorted(mb.chroma_costs.items())))
        lines.append('cbp luma %d chroma %d' % (mb.cbp_luma, mb.cbp_chroma))
        lines.append('bound %d' % mb.bound)
        lines.append('record kind %d i16_mode %d chroma_mode %d cbp_luma %d cbp_chroma %d'
                     % tuple(fields[name] for name, _ in records.REC_FIELDS))
        lines.append('record mode_code ' + ' '.join('%x' % code for code in fields['mode_code']))
        luma_tc, cb_tc, cr_tc = fields['above_tc']
        lines.append('record above_tc luma %s cb %s cr %s' % (
            ','.join(map(str, luma_tc)), ','.join(map(str, cb_tc)), ','.join(map(str, cr_tc))))
        lines.append('record info mb_x %(mb_x)d mb_y %(mb_y)d pic_idx %(pic_idx)d first_mb %(first_mb)d '
                     'last_mb %(last_mb)d slice_first %(slice_first)d slice_last %(slice_last)d '
                     'avail %(avail_left)d%(avail_above)d%(avail_above_right)d%(avail_above_left)d' % fields)
        lines.append('record packed %035x' % packed)
        words = records.level_words(mb)
        for row in range(0, 256, 8):
            lines.append('ls %02x %s' % (row, ' '.join('xxxxxxxx' if w is None else '%08x' % w
                                                        for w in words[row:row + 8])))
        lines.append('wb %080x' % records.writeback(mb, pic))
        lines.append('cs %08x %08x' % records.column_words(mb, pic))
        lines.append('layer offset %d bits %d data %s' % (mb.bit_offset, mb.bit_count, _bits_hex(mb.bits)))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_case(directory, pictures):
    os.makedirs(directory, exist_ok=True)
    for number, pic in enumerate(pictures):
        write_picture(os.path.join(directory, 'pic%d.txt' % number), number, pic)
