#!/usr/bin/env python3
"""Per-macroblock stimulus and expected stage E outputs for the enc_seq bench.

Reads a case's source words, frames them with the reference model, and pairs every
macroblock with its trace lines (level words, record, column store words, write-back).
"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import quant  # noqa: E402
import source  # noqa: E402

CFG_FIELDS = (
    ('width_mbs', 7), ('height_mbs', 8), ('qp', 7), ('field_pic', 1), ('bottom_field', 1),
    ('idr', 1), ('nal_ref_idc', 2), ('frame_mbs_only', 1), ('lambda', 10),
    ('log2_max_frame_num_minus4', 4), ('log2_max_poc_lsb_minus4', 4), ('pic_init_qp', 7),
    ('chroma_qp_offset', 5), ('second_chroma_qp_offset', 5), ('deblock_present', 1),
    ('disable_deblock_idc', 2), ('alpha_offset_div2', 4), ('beta_offset_div2', 4), ('slice_mbs', 13),
    ('frame_num', 16), ('idr_pic_id', 16), ('poc_lsb', 16))
INFO_BITS = 24
KINDS = {'I_4x4': 0, 'I_8x8': 1, 'I_16x16': 2, 'I_PCM': 3}


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def pack_cfg(cfg):
    value = 0
    for name, width in CFG_FIELDS:
        value = (value << width) | (cfg[name] & ((1 << width) - 1))
    qp = quant.derived_qp(cfg)
    for name in ('y', 'cb', 'cr', 'cbdc', 'crdc'):
        value = (value << 4) | (qp[name] // 6)
        value = (value << 3) | (qp[name] % 6)
    return value


def read_trace(path):
    """Macroblocks of one trace picture, each a dict of its expected outputs."""
    mbs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'mb':
                mb = {'x': int(fields[1]), 'y': int(fields[2]), 'kind': KINDS[fields[4]],
                      'ls': [None] * 256, 'text': []}
                mbs.append(mb)
            elif not mbs:
                continue
            else:
                mb = mbs[-1]
                if fields[0] == 'ls':
                    base = int(fields[1], 16)
                    for k, word in enumerate(fields[2:10]):
                        mb['ls'][base + k] = None if 'x' in word else int(word, 16)
                elif fields[0] == 'record' and fields[1] == 'packed':
                    mb['rec'] = int(fields[2], 16)
                elif fields[0] == 'cs':
                    mb['cs'] = (int(fields[2], 16) << 32) | int(fields[1], 16)
                elif fields[0] == 'wb':
                    mb['wb'] = int(fields[1], 16)
            if mbs and fields[0] not in ('ls', 'layer'):
                mbs[-1]['text'].append(line.rstrip())
    return mbs


def main():
    case_dir, trace_dir, out_dir = sys.argv[1:4]
    corrupt = '--corrupt' in sys.argv[4:]
    pictures = source.parse(read_hex(os.path.join(case_dir, 'src.hex')))
    os.makedirs(out_dir, exist_ok=True)
    files = {name: [] for name in ('cfg', 'info', 'src', 'ls', 'rec', 'cs', 'wb', 'kind')}
    notes = []
    for number, pic in enumerate(pictures):
        trace = read_trace(os.path.join(trace_dir, 'pic%d.txt' % number))
        width = pic.cfg['width_mbs']
        if len(trace) != len(pic.macroblocks):
            sys.exit('picture %d: %d traced macroblocks for %d' % (number, len(trace), len(pic.macroblocks)))
        cfg = pack_cfg(pic.cfg)
        for address, words in enumerate(pic.macroblocks):
            mb = trace[address]
            mb_x = address % width
            mb_y = address // width
            assert (mb['x'], mb['y']) == (mb_x, mb_y)
            info = mb['rec'] & ((1 << INFO_BITS) - 1)
            assert info >> 9 == (mb_x << 8) | mb_y
            assert (info >> 8) & 1 == number % 2
            files['cfg'].append('%x' % cfg)
            files['info'].append('%06x' % info)
            files['src'] += ['%08x' % word for word in words]
            files['ls'] += ['0%08x' % word if word is not None else '100000000' for word in mb['ls']]
            files['rec'].append('%035x' % mb['rec'])
            files['cs'].append('%016x' % mb['cs'])
            files['wb'].append('%080x' % mb['wb'])
            files['kind'].append('%x' % mb['kind'])
            notes.append('pic %d ' % number + ' | '.join(mb['text']))
    if corrupt:
        # one expected level word of the first macroblock coded wrong, so the bench must fail
        files['ls'][0] = '0%08x' % (int(files['ls'][0], 16) ^ 1)
    for name, lines in files.items():
        with open(os.path.join(out_dir, name + '.hex'), 'w') as handle:
            handle.write(''.join(line + '\n' for line in lines))
    with open(os.path.join(out_dir, 'count.hex'), 'w') as handle:
        handle.write('%x\n' % len(files['info']))
    with open(os.path.join(out_dir, 'notes.txt'), 'w') as handle:
        handle.write(''.join('%d %s\n' % (n, text) for n, text in enumerate(notes)))


if __name__ == '__main__':
    main()
