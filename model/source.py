"""Source word stream: configuration packets and the picture framing of src_in."""

TAG_SAMPLES = 0
TAG_CONTINUE = 1
TAG_END = 2
TAG_CONFIG = 3

MB_WORDS = 171
PAD_WORD = 512 | (512 << 10) | (512 << 20)

DEFAULTS = {
    'width_mbs': 3, 'height_mbs': 1, 'qp': 26, 'field_pic': 0, 'bottom_field': 0, 'idr': 1,
    'nal_ref_idc': 3, 'frame_mbs_only': 1, 'lambda': 0, 'log2_max_frame_num_minus4': 0,
    'log2_max_poc_lsb_minus4': 0, 'pic_init_qp': 26, 'chroma_qp_offset': 0,
    'second_chroma_qp_offset': 0, 'deblock_present': 1, 'disable_deblock_idc': 1,
    'alpha_offset_div2': 0, 'beta_offset_div2': 0, 'slice_mbs': 0, 'frame_num': 0, 'idr_pic_id': 0,
    'poc_lsb': 0,
}


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def config_words(cfg):
    c = dict(DEFAULTS, **cfg)
    w0 = ((TAG_CONFIG << 30) | (c['width_mbs'] & 0x7f) | ((c['height_mbs'] & 0xff) << 7)
          | ((c['qp'] & 0x7f) << 15) | (c['field_pic'] << 22) | (c['bottom_field'] << 23)
          | (c['idr'] << 24) | (c['nal_ref_idc'] << 25) | (c['frame_mbs_only'] << 27))
    w1 = ((TAG_CONTINUE << 30) | (c['lambda'] & 0x3ff) | (c['log2_max_frame_num_minus4'] << 10)
          | (c['log2_max_poc_lsb_minus4'] << 14) | ((c['pic_init_qp'] & 0x7f) << 18)
          | ((c['chroma_qp_offset'] & 0x1f) << 25))
    w2 = ((TAG_CONTINUE << 30) | (c['second_chroma_qp_offset'] & 0x1f) | (c['deblock_present'] << 5)
          | (c['disable_deblock_idc'] << 6) | ((c['alpha_offset_div2'] & 0xf) << 8)
          | ((c['beta_offset_div2'] & 0xf) << 12) | ((c['slice_mbs'] & 0x1fff) << 16))
    w3 = (TAG_CONTINUE << 30) | (c['frame_num'] & 0xffff)
    w4 = (TAG_CONTINUE << 30) | (c['idr_pic_id'] & 0xffff)
    w5 = (TAG_CONTINUE << 30) | (c['poc_lsb'] & 0xffff)
    return [w0, w1, w2, w3, w4, w5]


def decode_packet(words):
    w0, w1, w2, w3, w4, w5 = words
    return {
        'width_mbs': w0 & 0x7f,
        'height_mbs': (w0 >> 7) & 0xff,
        'qp': _signed(w0 >> 15, 7),
        'field_pic': (w0 >> 22) & 1,
        'bottom_field': (w0 >> 23) & 1,
        'idr': (w0 >> 24) & 1,
        'nal_ref_idc': (w0 >> 25) & 3,
        'frame_mbs_only': (w0 >> 27) & 1,
        'lambda': w1 & 0x3ff,
        'log2_max_frame_num_minus4': (w1 >> 10) & 0xf,
        'log2_max_poc_lsb_minus4': (w1 >> 14) & 0xf,
        'pic_init_qp': _signed(w1 >> 18, 7),
        'chroma_qp_offset': _signed(w1 >> 25, 5),
        'second_chroma_qp_offset': _signed(w2, 5),
        'deblock_present': (w2 >> 5) & 1,
        'disable_deblock_idc': (w2 >> 6) & 3,
        'alpha_offset_div2': _signed(w2 >> 8, 4),
        'beta_offset_div2': _signed(w2 >> 12, 4),
        'slice_mbs': (w2 >> 16) & 0x1fff,
        'frame_num': w3 & 0xffff,
        'idr_pic_id': w4 & 0xffff,
        'poc_lsb': w5 & 0xffff,
    }


def packet_valid(cfg):
    return (3 <= cfg['width_mbs'] <= 120 and cfg['height_mbs'] > 0 and -12 <= cfg['qp'] <= 51
            and not (cfg['field_pic'] and cfg['frame_mbs_only'])
            and not (cfg['bottom_field'] and not cfg['field_pic'])
            and cfg['log2_max_frame_num_minus4'] <= 12 and cfg['log2_max_poc_lsb_minus4'] <= 12
            and -12 <= cfg['pic_init_qp'] <= 51
            and -12 <= cfg['chroma_qp_offset'] <= 12 and -12 <= cfg['second_chroma_qp_offset'] <= 12
            and cfg['disable_deblock_idc'] <= 2
            and -6 <= cfg['alpha_offset_div2'] <= 6 and -6 <= cfg['beta_offset_div2'] <= 6
            and 0 <= cfg['slice_mbs'] <= 8191)


def sample_word(a, b, c):
    return (TAG_SAMPLES << 30) | a | (b << 10) | (c << 20)


def mb_words(y, cb, cr):
    """171 sample words of one macroblock from 16x16 luma and two 16x8 chroma arrays."""
    samples = [int(v) for v in list(y.ravel()) + list(cb.ravel()) + list(cr.ravel())] + [0]
    return [sample_word(*samples[k:k + 3]) for k in range(0, 513, 3)]


class SourcePicture:
    def __init__(self, cfg, start):
        self.cfg = cfg
        self.start = start
        self.end = None
        self.macroblocks = []
        self.partial = []
        self.padded_words = 0
        self.discarded = 0

    @property
    def total(self):
        return self.cfg['width_mbs'] * self.cfg['height_mbs']

    def close(self, end):
        self.end = end
        if self.partial:
            self.padded_words += MB_WORDS - len(self.partial)
            self.partial += [PAD_WORD] * (MB_WORDS - len(self.partial))
            self.macroblocks.append(self.partial)
            self.partial = []
        while len(self.macroblocks) < self.total:
            self.macroblocks.append([PAD_WORD] * MB_WORDS)
            self.padded_words += MB_WORDS


def parse(words):
    """Accepted pictures in order, as src_in frames them."""
    pictures = []
    state = 'idle'
    packet = []
    packet_start = 0
    pic = None
    for index, word in enumerate(words):
        tag = word >> 30
        if state == 'packet':
            if tag == TAG_CONTINUE:
                packet.append(word)
                if len(packet) == 6:
                    cfg = decode_packet(packet)
                    if packet_valid(cfg):
                        pic = SourcePicture(cfg, packet_start)
                        state = 'picture'
                    else:
                        state = 'idle'
                continue
            if tag != TAG_CONFIG:
                state = 'idle'
                continue
        elif state == 'picture':
            if tag == TAG_SAMPLES:
                if len(pic.macroblocks) < pic.total:
                    pic.partial.append(word)
                    if len(pic.partial) == MB_WORDS:
                        pic.macroblocks.append(pic.partial)
                        pic.partial = []
                else:
                    pic.discarded += 1
                continue
            if tag == TAG_CONTINUE:
                pic.discarded += 1
                continue
            if tag == TAG_END:
                pic.close(index)
                pictures.append(pic)
                state = 'idle'
                continue
            pic.close(index - 1)
            pictures.append(pic)
        if tag == TAG_CONFIG:
            state = 'packet'
            packet = [word]
            packet_start = index
    return pictures
