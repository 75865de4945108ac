"""Integer transforms, Hadamards and SATD."""

import numpy as np

CF = np.array([[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]], dtype=np.int64)
H4 = np.array([[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]], dtype=np.int64)
H2 = np.array([[1, 1], [1, -1]], dtype=np.int64)


def satd4(residual):
    return int(np.abs(H4 @ residual @ H4).sum()) >> 1


def satd_blocks(residual):
    """Sum of SATD4 over every 4x4 block of a residual whose sides are multiples of 4."""
    rows, columns = residual.shape
    blocks = residual.reshape(rows // 4, 4, columns // 4, 4).transpose(0, 2, 1, 3)
    t = np.matmul(np.matmul(H4, blocks), H4)
    return int((np.abs(t).sum(axis=(2, 3)) >> 1).sum())


def forward4(block):
    return CF @ block @ CF.T


def _forward8_pass(p):
    a0 = p[0] + p[7]
    a1 = p[1] + p[6]
    a2 = p[2] + p[5]
    a3 = p[3] + p[4]
    b0 = a0 + a3
    b1 = a1 + a2
    b2 = a0 - a3
    b3 = a1 - a2
    a4 = p[0] - p[7]
    a5 = p[1] - p[6]
    a6 = p[2] - p[5]
    a7 = p[3] - p[4]
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)
    return np.array([b0 + b1, b4 + (b7 >> 2), b2 + (b3 >> 1), b5 + (b6 >> 2),
                     b0 - b1, b6 - (b5 >> 2), (b2 >> 1) - b3, (b4 >> 2) - b7])


def forward8(block):
    rows = _forward8_pass(block.T).T
    return _forward8_pass(rows)


def _inverse4_pass(d):
    e0 = d[0] + d[2]
    e1 = d[0] - d[2]
    e2 = (d[1] >> 1) - d[3]
    e3 = d[1] + (d[3] >> 1)
    return np.array([e0 + e3, e1 + e2, e1 - e2, e0 - e3])


def inverse4(d):
    """Clause 8.5.12.2, returns the residual after (x + 32) >> 6."""
    rows = _inverse4_pass(d.T).T
    return (_inverse4_pass(rows) + 32) >> 6


def _inverse8_pass(d):
    a0 = d[0] + d[4]
    a4 = d[0] - d[4]
    a2 = (d[2] >> 1) - d[6]
    a6 = d[2] + (d[6] >> 1)
    b0 = a0 + a6
    b2 = a4 + a2
    b4 = a4 - a2
    b6 = a0 - a6
    a1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    a3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    a5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    a7 = d[3] + d[5] + d[1] + (d[1] >> 1)
    b1 = a1 + (a7 >> 2)
    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)
    b5 = (a3 >> 2) - a5
    return np.array([b0 + b7, b2 + b5, b4 + b3, b6 + b1, b6 - b1, b4 - b3, b2 - b5, b0 - b7])


def inverse8(d):
    """Clause 8.5.13.2, returns the residual after (x + 32) >> 6."""
    rows = _inverse8_pass(d.T).T
    return (_inverse8_pass(rows) + 32) >> 6


def luma_dc_forward(dc):
    return (H4 @ dc @ H4) >> 1


def chroma_dc_forward(dc):
    return H4 @ dc @ H2


def luma_dc_inverse(levels):
    return H4 @ levels @ H4


def chroma_dc_inverse(levels):
    return H4 @ levels @ H2
