#!/usr/bin/env python3
"""Turns a testbench case of the reference model into a cavlc unit bench case.

The macroblock records and level buffer words come from the model's trace of each picture, the
picture fields from its configuration packet in src.hex, and the expected words from bs.hex.
"""
import argparse
import os


def hex_words(path):
    words = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith('//'):
            words.append(int(line, 16))
    return words


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def picture_fields(packet):
    w0, w1, w2, w3, w4, w5 = packet
    return [w0 & 0x7f, (w0 >> 7) & 0xff, signed((w0 >> 15) & 0x7f, 7), (w0 >> 22) & 1, (w0 >> 23) & 1,
            (w0 >> 24) & 1, (w0 >> 25) & 3, (w0 >> 27) & 1, (w1 >> 10) & 0xf, (w1 >> 14) & 0xf,
            signed((w1 >> 18) & 0x7f, 7), (w2 >> 5) & 1, (w2 >> 6) & 3, signed((w2 >> 8) & 0xf, 4),
            signed((w2 >> 12) & 0xf, 4), w3 & 0xffff, w4 & 0xffff, w5 & 0xffff]


def read_trace(path):
    """Macroblocks of one picture trace: (record fields, 256 level words)."""
    mbs = []
    record = None
    for line in open(path):
        f = line.split()
        if not f:
            continue
        if f[0] == 'mb':
            record = {'levels': [0] * 256}
            mbs.append(record)
        elif f[0] == 'record' and f[1] == 'kind':
            record['head'] = [int(f[i]) for i in (2, 4, 6, 8, 10)]
        elif f[0] == 'record' and f[1] == 'mode_code':
            record['modes'] = [int(x, 16) for x in f[2:18]]
        elif f[0] == 'record' and f[1] == 'above_tc':
            record['above'] = [int(x) for x in ','.join((f[3], f[5], f[7])).split(',')]
        elif f[0] == 'record' and f[1] == 'info':
            record['info'] = [int(f[i]) for i in (3, 5, 7, 9, 11, 13, 15)] + [int(f[17][0]), int(f[17][1])]
        elif f[0] == 'ls':
            base = int(f[1], 16)
            for i, word in enumerate(f[2:10]):
                record['levels'][base + i] = 0 if word.startswith('x') else int(word, 16)
    return mbs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', required=True, help='folder of the model case (src.hex, bs.hex, pics.txt)')
    parser.add_argument('--trace', required=True, help='folder of the case trace (pic<N>.txt)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    source = hex_words(os.path.join(args.case, 'src.hex'))
    output = hex_words(os.path.join(args.case, 'bs.hex'))
    pictures = []
    for line in open(os.path.join(args.case, 'pics.txt')):
        f = line.split()
        if len(f) == 5 and all(x.isdigit() for x in f):
            pictures.append([int(x) for x in f])

    os.makedirs(args.out, exist_ok=True)
    picture_lines, mb_lines, level_lines, expected = [], [], [], []
    for index, packet_line, _, word_count, first_word in pictures:
        trace = os.path.join(args.trace, 'pic%d.txt' % index)
        if not os.path.exists(trace):
            continue
        packet = source[packet_line:packet_line + 6]
        assert packet[0] >> 30 == 3, 'picture %d: no configuration packet at line %d' % (index, packet_line)
        picture_lines.append(' '.join(str(v) for v in picture_fields(packet)))
        for mb in read_trace(trace):
            fields = mb['head'] + mb['modes'] + mb['above'] + mb['info']
            mb_lines.append(' '.join(str(v) for v in fields))
            level_lines += ['%08x' % w for w in mb['levels']]
        for word in output[first_word:first_word + word_count]:
            expected.append('%08x %d' % (word & 0xffffffff, word >> 32))

    with open(os.path.join(args.out, 'pictures.txt'), 'w') as f:
        f.write('\n'.join(picture_lines) + '\n')
    with open(os.path.join(args.out, 'mbs.txt'), 'w') as f:
        f.write('\n'.join(mb_lines) + '\n')
    with open(os.path.join(args.out, 'levels.hex'), 'w') as f:
        f.write('\n'.join(level_lines) + '\n')
    with open(os.path.join(args.out, 'expected.txt'), 'w') as f:
        f.write('\n'.join(expected) + '\n')
    with open(os.path.join(args.out, 'control.txt'), 'w') as f:
        f.write('%d %d -1 %d\n' % (len(mb_lines), len(expected), len(picture_lines)))


if __name__ == '__main__':
    main()
