"""Bit writer, NAL units in byte-stream form, word packing, SPS and PPS."""


class BitWriter:
    def __init__(self):
        self.chunks = []
        self.length = 0

    def u(self, count, value):
        if count:
            self.chunks.append(format(value & ((1 << count) - 1), '0%db' % count))
            self.length += count

    def bits(self, text):
        self.chunks.append(text)
        self.length += len(text)

    def ue(self, value):
        code = value + 1
        size = code.bit_length()
        self.u(2 * size - 1, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing_bits(self):
        self.u(1, 1)
        while self.length % 8:
            self.u(1, 0)

    def text(self):
        return ''.join(self.chunks)

    def to_bytes(self):
        text = self.text()
        assert len(text) % 8 == 0
        return int(text, 2).to_bytes(len(text) // 8, 'big') if text else b''


def emulation_prevent(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def nal_unit(nal_ref_idc, nal_unit_type, rbsp):
    header = bytes([(nal_ref_idc << 5) | nal_unit_type])
    return b'\x00\x00\x00\x01' + header + emulation_prevent(rbsp)


def pack_words(data):
    """Big-endian 32-bit words, zero bytes up to the last word's end."""
    padded = data + b'\x00' * (-len(data) % 4)
    return [int.from_bytes(padded[k:k + 4], 'big') for k in range(0, len(padded), 4)]


def sps(cfg, frame_height_mbs):
    """High 4:2:2 Intra sequence parameter set, ITU-T H.264 clause 7.3.2.1."""
    bw = BitWriter()
    bw.u(8, 122)
    bw.u(8, 0x10)
    bw.u(8, 40)
    bw.ue(0)
    bw.ue(2)
    bw.ue(2)
    bw.ue(2)
    bw.u(1, 0)
    bw.u(1, 0)
    bw.ue(cfg['log2_max_frame_num_minus4'])
    bw.ue(0)
    bw.ue(cfg['log2_max_poc_lsb_minus4'])
    bw.ue(0)
    bw.u(1, 0)
    bw.ue(cfg['width_mbs'] - 1)
    map_units = frame_height_mbs if cfg['frame_mbs_only'] else frame_height_mbs // 2
    bw.ue(map_units - 1)
    bw.u(1, cfg['frame_mbs_only'])
    if not cfg['frame_mbs_only']:
        bw.u(1, 0)
    bw.u(1, 1)
    bw.u(1, 0)
    bw.u(1, 0)
    bw.trailing_bits()
    return nal_unit(3, 7, bw.to_bytes())


def pps(cfg):
    """Picture parameter set, ITU-T H.264 clause 7.3.2.2."""
    bw = BitWriter()
    bw.ue(0)
    bw.ue(0)
    bw.u(1, 0)
    bw.u(1, 0)
    bw.ue(0)
    bw.ue(0)
    bw.ue(0)
    bw.u(1, 0)
    bw.u(2, 0)
    bw.se(cfg['pic_init_qp'] - 26)
    bw.se(0)
    bw.se(cfg['chroma_qp_offset'])
    bw.u(1, cfg['deblock_present'])
    bw.u(1, 0)
    bw.u(1, 0)
    bw.u(1, 1)
    bw.u(1, 0)
    bw.se(cfg['second_chroma_qp_offset'])
    bw.trailing_bits()
    return nal_unit(3, 8, bw.to_bytes())
