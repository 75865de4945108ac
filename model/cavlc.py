"""CAVLC residual coding (ITU-T H.264 clause 9.2) and the length bound of the I_PCM decision."""

from tables import (CHROMA422_DC_TOKEN_CODE, CHROMA422_DC_TOKEN_LEN, CHROMA422_DC_ZEROS_CODE,
                    CHROMA422_DC_ZEROS_LEN, COEFF_TOKEN_CODE, COEFF_TOKEN_LEN, RUN_BEFORE_CODE,
                    RUN_BEFORE_LEN, TOTAL_ZEROS_CODE, TOTAL_ZEROS_LEN)


def level_prefix_suffix(level_code, suffix_length):
    """(level_prefix, level_suffix, suffix size) of clause 9.2.2.1 for one levelCode."""
    if suffix_length == 0:
        if level_code < 14:
            return level_code, 0, 0
        if level_code < 30:
            return 14, level_code - 14, 4
        rest = level_code - 30
    else:
        if level_code < (15 << suffix_length):
            return level_code >> suffix_length, level_code & ((1 << suffix_length) - 1), suffix_length
        rest = level_code - (15 << suffix_length)
    prefix = 15
    while rest >= (1 << (prefix - 3)):
        rest -= 1 << (prefix - 3)
        prefix += 1
    return prefix, rest, prefix - 3


def level_length(level_code, suffix_length):
    prefix, _, size = level_prefix_suffix(level_code, suffix_length)
    return prefix + 1 + size


def write_level(bw, level_code, suffix_length):
    prefix, suffix, size = level_prefix_suffix(level_code, suffix_length)
    bw.u(prefix + 1, 1)
    bw.u(size, suffix)


def write_coeff_token(bw, total_coeff, trailing_ones, n_c):
    index = total_coeff * 4 + trailing_ones
    if n_c == -2:
        bw.u(CHROMA422_DC_TOKEN_LEN[index], CHROMA422_DC_TOKEN_CODE[index])
    elif n_c >= 8:
        bw.u(6, 3 if total_coeff == 0 else ((total_coeff - 1) << 2) | trailing_ones)
    else:
        table = 0 if n_c < 2 else (1 if n_c < 4 else 2)
        bw.u(COEFF_TOKEN_LEN[table][index], COEFF_TOKEN_CODE[table][index])


def write_residual_block(bw, coeffs, n_c, corrupt=False):
    """Codes one list in scan order and returns its TotalCoeff."""
    max_coeff = len(coeffs)
    positions = [k for k, value in enumerate(coeffs) if value]
    levels = [int(coeffs[k]) for k in reversed(positions)]
    if corrupt and levels:
        levels[-1] += 1 if levels[-1] != -1 else 2
    total_coeff = len(levels)
    trailing_ones = 0
    for value in levels:
        if abs(value) != 1 or trailing_ones == 3:
            break
        trailing_ones += 1
    write_coeff_token(bw, total_coeff, trailing_ones, n_c)
    if total_coeff == 0:
        return 0

    # levels, highest frequency first
    for value in levels[:trailing_ones]:
        bw.u(1, 1 if value < 0 else 0)
    suffix_length = 1 if total_coeff > 10 and trailing_ones < 3 else 0
    for k, value in enumerate(levels[trailing_ones:]):
        level_code = 2 * value - 2 if value > 0 else -2 * value - 1
        if k == 0 and trailing_ones < 3:
            level_code -= 2
        write_level(bw, level_code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    # total_zeros and run_before
    total_zeros = positions[-1] + 1 - total_coeff
    if total_coeff < max_coeff:
        if n_c == -2:
            bw.u(CHROMA422_DC_ZEROS_LEN[total_coeff - 1][total_zeros],
                 CHROMA422_DC_ZEROS_CODE[total_coeff - 1][total_zeros])
        else:
            bw.u(TOTAL_ZEROS_LEN[total_coeff - 1][total_zeros],
                 TOTAL_ZEROS_CODE[total_coeff - 1][total_zeros])
    zeros_left = total_zeros
    descending = list(reversed(positions))
    for k in range(total_coeff - 1):
        if zeros_left <= 0:
            break
        run = descending[k] - descending[k + 1] - 1
        table = min(zeros_left, 7) - 1
        bw.u(RUN_BEFORE_LEN[table][run], RUN_BEFORE_CODE[table][run])
        zeros_left -= run
    return total_coeff


def suffix_bound(largest):
    return min(6, 1 + (largest > 3) + (largest > 6) + (largest > 12) + (largest > 24) + (largest > 48))


_LB_CACHE = {}


def level_bound(magnitude, top):
    key = (magnitude, top)
    if key not in _LB_CACHE:
        _LB_CACHE[key] = max(level_length(2 * magnitude - 1, t) for t in range(top + 1))
    return _LB_CACHE[key]


def _levels_bound(magnitudes):
    top = suffix_bound(max(magnitudes))
    return sum(level_bound(v, top) for v in magnitudes)


def list_bound(levels, size):
    magnitudes = [abs(int(v)) for v in levels if v]
    if not magnitudes:
        return 16
    tc = len(magnitudes)
    return 16 + 9 + 11 * min(tc - 1, size - tc) + _levels_bound(magnitudes)


def group8_bound(levels):
    magnitudes = [abs(int(v)) for v in levels if v]
    if not magnitudes:
        return 64
    tc = len(magnitudes)
    return 64 + 36 + 11 * min(tc - 1, 64 - tc) + _levels_bound(magnitudes)
