#!/usr/bin/env python3
"""Compares this golden with the project's reference model on random and extreme blocks."""

import os
import random
import sys

import numpy as np

import golden as g

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import quant  # noqa: E402
import transform  # noqa: E402


def same(name, mine, theirs):
    if not np.array_equal(np.array(mine), np.array(theirs)):
        print(f'MISMATCH {name}')
        return 1
    return 0


def main():
    rng = random.Random(7)
    errors = 0
    for qp in range(64):
        for _ in range(20):
            x = [[rng.randint(-1023, 1023) for _ in range(4)] for _ in range(4)]
            w = g.forward4(x)
            errors += same('forward4', w, transform.forward4(np.array(x)))
            levels = g.quant4(w, qp)
            errors += same('quant4', levels, quant.quant4(np.array(w), qp))
            d = g.scale4(levels, qp)
            errors += same('scale4', d, quant.scale4(np.array(levels), qp))
            errors += same('inverse4', g.inverse4(d), transform.inverse4(np.array(d)))
            x8 = [[rng.randint(-1023, 1023) for _ in range(8)] for _ in range(8)]
            w8 = g.forward8(x8)
            errors += same('forward8', w8, transform.forward8(np.array(x8)))
            levels8 = g.quant8(w8, qp)
            errors += same('quant8', levels8, quant.quant8(np.array(w8), qp))
            d8 = g.scale8(levels8, qp)
            errors += same('scale8', d8, quant.scale8(np.array(levels8), qp))
            errors += same('inverse8', g.inverse8(d8), transform.inverse8(np.array(d8)))
            dc = [[rng.randint(-16368, 16368) for _ in range(4)] for _ in range(4)]
            levels, scaled = g.luma_dc(dc, qp)
            y = transform.luma_dc_forward(np.array(dc))
            model_levels = quant.quant_dc(y, qp)
            errors += same('luma dc levels', levels, model_levels)
            errors += same('luma dc scale', scaled,
                           quant.scale_dc(transform.luma_dc_inverse(model_levels), qp))
            if qp + 3 < 64:
                dc2 = [[rng.randint(-16368, 16368) for _ in range(2)] for _ in range(4)]
                levels, scaled = g.chroma_dc(dc2, qp + 3)
                model_levels = quant.quant_dc(transform.chroma_dc_forward(np.array(dc2)), qp + 3)
                errors += same('chroma dc levels', levels, model_levels)
                errors += same('chroma dc scale', scaled,
                               quant.scale_dc(transform.chroma_dc_inverse(model_levels), qp + 3))
    print('MODEL CHECK ' + ('PASS' if errors == 0 else f'FAIL ({errors})'))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
