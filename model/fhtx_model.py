"""Bit-exact reference model of the fhtx precoder, at the level of stream transfers."""

PORTS = 8
LAYERS = 4
BEAMS = 32
MAX_SUBBANDS = 36
SECTION_TONES = 96
FNV_BASIS = 0x811C9DC5
FNV_PRIME = 0x01000193


# fixed-point helpers

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def subband_count(nprb):
    return (nprb + 7) // 8


def section_words(nprb, subband):
    if subband == subband_count(nprb) - 1 and nprb % 8:
        return 3 * (nprb % 8)
    return 24


def pack_weight(w):
    return (w[0] & 0xFFF) | ((w[1] & 0xFFF) << 12)


def unpack_weight(bits):
    return (sext(bits, 12), sext(bits >> 12, 12))


# weight reconstruct

def reconstruct(beam_w, d_i, d_q, exponent):
    return (sat(beam_w[0] + (sext(d_i, 6) << exponent), 12),
            sat(beam_w[1] + (sext(d_q, 6) << exponent), 12))


# interpolation between subband centres at tones 48 + 96 s

def interpolate(slot, subbands, port, layer, tone):
    if tone < 48:
        return slot[0][port][layer]
    s = (tone - 48) // 96
    k = (tone - 48) % 96
    if s + 1 > subbands - 1:
        return slot[subbands - 1][port][layer]
    frac = (256 * k + 48) // 96
    low = slot[s][port][layer]
    high = slot[s + 1][port][layer]
    return tuple(low[c] + (((high[c] - low[c]) * frac + 128) >> 8) for c in range(2))


# one antenna sample

def precode_clipped(samples, weights, shift):
    """The sample and whether sat16 clipped its I, its Q or both."""
    acc_i = 0
    acc_q = 0
    for (x_i, x_q), (w_i, w_q) in zip(samples, weights):
        acc_i += x_i * w_i - x_q * w_q
        acc_q += x_i * w_q + x_q * w_i
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    wide = ((acc_i + rounding) >> shift, (acc_q + rounding) >> shift)
    y = (sat(wide[0], 16), sat(wide[1], 16))
    return y, y != wide


def precode(samples, weights, shift):
    return precode_clipped(samples, weights, shift)[0]


# grid beats

def tone_samples(tdata):
    return [(sext(tdata >> (32 * l), 16), sext(tdata >> (32 * l + 16), 16)) for l in range(LAYERS)]


def pack_tone(samples):
    word = 0
    for l, (x_i, x_q) in enumerate(samples):
        word |= ((x_i & 0xFFFF) | ((x_q & 0xFFFF) << 16)) << (32 * l)
    return word


class ToneSource:
    """Pseudo-random tones, the same sequence as the testbench's generator."""

    def __init__(self, seed, amplitude_bits, mute_permille):
        self.state = seed & 0xFFFFFFFF or 1
        self.amplitude_bits = amplitude_bits
        self.mute_permille = mute_permille

    def draw(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def tone(self):
        drop = 16 - self.amplitude_bits
        samples = []
        for _ in range(LAYERS):
            r = self.draw()
            samples.append((sext(r, 16) >> drop, sext(r >> 16, 16) >> drop))
        mute = (self.draw() % 1000) < self.mute_permille
        return pack_tone(samples), mute


# egress beats of one frame

def abort_beat(port):
    return (0, 1, 0x80 | port)


def frame_beats(tones, mutes, nprb, shift, slot, slot_bit):
    """Egress beats (data, last, user) of one complete frame, section by section."""
    subbands = subband_count(nprb)
    beats = []
    for s in range(subbands):
        words = section_words(nprb, s)
        flags = (s == 0) << 3 | (s == subbands - 1) << 4 | (words < 24) << 5 | slot_bit << 6
        for port in range(PORTS):
            for g in range(words):
                data = 0
                for j in range(4):
                    tone = SECTION_TONES * s + 4 * g + j
                    if mutes[tone]:
                        y = (0, 0)
                    else:
                        weights = [interpolate(slot, subbands, port, l, tone) for l in range(LAYERS)]
                        y = precode(tone_samples(tones[tone]), weights, shift)
                    data |= ((y[0] & 0xFFFF) | ((y[1] & 0xFFFF) << 16)) << (32 * j)
                beats.append((data, int(g == words - 1), flags | port))
    return beats


def frame_clipped(tones, mutes, nprb, shift, slot):
    """Samples of one complete frame that sat16 clips, as ERR_SAT counts them."""
    subbands = subband_count(nprb)
    count = 0
    for tone in range(12 * nprb):
        if mutes[tone]:
            continue
        samples = tone_samples(tones[tone])
        for port in range(PORTS):
            weights = [interpolate(slot, subbands, port, l, tone) for l in range(LAYERS)]
            count += precode_clipped(samples, weights, shift)[1]
    return count


def packet_digests(beats):
    digests = []
    h = FNV_BASIS
    for data, last, user in beats:
        for j in range(4):
            h = ((h ^ ((data >> (32 * j)) & 0xFFFFFFFF)) * FNV_PRIME) & 0xFFFFFFFF
        if last:
            h = ((h ^ (user << 1 | last)) * FNV_PRIME) & 0xFFFFFFFF
            digests.append(h)
            h = FNV_BASIS
    return digests


# grid framing

class GridPort:
    """Frame parser of the grid port, with its error counters."""

    def __init__(self):
        self.open = False
        self.length = 0
        self.index = 0
        self.err_grid = 0
        self.err_drop = 0
        self.frames = []

    def accept(self, tdata, sos, mute, tlast, nprb, shift=None):
        """nprb and shift are CONFIG as the beat's edge sees it; only a frame's first tone takes them."""
        if not self.open:
            if not sos:
                self.err_drop += 1
                return
            self.open = True
            self.length = 12 * nprb
            self.index = 0
            self.frames.append({"nprb": nprb, "shift": shift, "tones": [], "mutes": []})
        elif sos:
            self.err_grid += 1
        if tlast != (self.index == self.length - 1):
            self.err_grid += 1
        frame = self.frames[-1]
        frame["tones"].append(tdata)
        frame["mutes"].append(bool(mute))
        self.index += 1
        if self.index == self.length:
            self.open = False


# weight stream

class WeightPath:
    """Packet parser, beam bank, both slots and the next-slot mask."""

    def __init__(self):
        self.beams = [[[(0, 0)] * LAYERS for _ in range(PORTS)] for _ in range(BEAMS)]
        self.slots = [[[[(0, 0)] * LAYERS for _ in range(PORTS)] for _ in range(MAX_SUBBANDS)]
                      for _ in range(2)]
        self.active = 0
        self.mask = set()
        self.pending_full = None
        self.err_wt = 0
        self.packet = None
        self.dropping = False

    def full(self, nprb):
        """The mask judged against the S of the NPRB in CONFIG now, or as it stood when a swap became pending."""
        if self.pending_full is not None:
            return self.pending_full
        return all(s in self.mask for s in range(subband_count(nprb)))

    def swap_taken(self, nprb):
        self.pending_full = self.full(nprb)

    def flip(self):
        self.active ^= 1
        self.mask = set()
        self.pending_full = None

    def accept(self, data, last, nprb):
        """Takes one accepted beat; returns True when it completes the next slot."""
        if self.dropping:
            self.dropping = not last
            return False
        if self.packet is None:
            kind = data >> 60
            if kind == 1:
                self.packet = {"kind": 1, "beam": data & 0x1F, "beats": 0, "half": None}
            elif kind == 2 and (data & 0x3F) < subband_count(nprb):
                self.packet = {"kind": 2, "subband": data & 0x3F, "beam": (data >> 8) & 0x1F,
                               "exponent": (data >> 16) & 0xF, "beats": 0}
            else:
                self.err_wt += 1
                self.dropping = not last
                return False
            if last:
                self.err_wt += 1
                self.packet = None
            return False
        packet = self.packet
        index = packet["beats"]
        packet["beats"] += 1
        total = 16 if packet["kind"] == 1 else 8
        if packet["kind"] == 1:
            port, half = divmod(index, 2)
            pair = [unpack_weight(data), unpack_weight(data >> 24)]
            if half == 0:
                packet["half"] = pair
            else:
                self.beams[packet["beam"]][port] = packet["half"] + pair
        else:
            port = index
            beam = self.beams[packet["beam"]][port]
            row = []
            for l in range(LAYERS):
                d_i = (data >> (12 * l)) & 0x3F
                d_q = (data >> (12 * l + 6)) & 0x3F
                row.append(reconstruct(beam[l], d_i, d_q, packet["exponent"]))
            self.slots[self.active ^ 1][packet["subband"]][port] = row
        complete = packet["beats"] == total
        if last and not complete:
            self.err_wt += 1
            self.packet = None
            return False
        if not complete:
            return False
        self.packet = None
        if not last:
            self.err_wt += 1
            self.dropping = True
        if packet["kind"] == 2:
            was_full = self.full(nprb)
            self.mask.add(packet["subband"])
            return not was_full and self.full(nprb)
        return False


def beam_load(beam, rows):
    """Beats of a beam load: rows[port][layer] = (I, Q)."""
    beats = [(1 << 60 | beam, 0)]
    for port in range(PORTS):
        for half in range(2):
            low = pack_weight(rows[port][2 * half])
            high = pack_weight(rows[port][2 * half + 1])
            beats.append((low | high << 24, int(port == PORTS - 1 and half == 1)))
    return beats


def subband_update(subband, beam, exponent, diffs):
    """Beats of a subband update: diffs[port][layer] = (dI, dQ), 6-bit signed."""
    beats = [(2 << 60 | exponent << 16 | beam << 8 | subband, 0)]
    for port in range(PORTS):
        word = 0
        for l in range(LAYERS):
            d_i, d_q = diffs[port][l]
            word |= ((d_i & 0x3F) | (d_q & 0x3F) << 6) << (12 * l)
        beats.append((word, int(port == PORTS - 1)))
    return beats


# register file

VERSION = 3
ID_MAGIC = 0x4658
SWAP_ARM = 0x1
SWAP_DISARM = 0x2


def id_value(n_cmul):
    return ID_MAGIC << 16 | n_cmul << 4 | VERSION


class ConfigTiming:
    """NPRB as a frame's first tone and as a weight header see it, from the edges of the CONFIG writes."""

    HEADER_DELAY = 4

    def __init__(self, nprb=273):
        self.writes = [(None, nprb)]

    def write(self, edge, nprb):
        self.writes.append((edge, nprb))

    def seen(self, edge, delay):
        nprb = self.writes[0][1]
        for at, value in self.writes[1:]:
            if at + delay <= edge:
                nprb = value
        return nprb

    def frame_nprb(self, edge):
        """A write on the edge of the first tone is not taken by that frame."""
        return self.seen(edge, 1)

    def header_nprb(self, edge):
        """A header on the edge of the write or on the next clk_div2 edge is checked against the old S."""
        return self.seen(edge, self.HEADER_DELAY)


# swap rules, on core edge numbers (1 ns each at the specified clock)

class SwapControl:
    """ARM, DISARM, strobe, FULL and the choice of the first frame of a new slot."""

    FULL_DELAY = 8
    HOLD_TO_FULL = 2
    STROBE_ACTS = 2
    STROBE_TO_TONE = 4
    CONFIG_JUDGE = 6

    def __init__(self):
        self.armed = False
        self.pending_edge = None
        self.flip_edge = None
        self.rise_edge = None
        self.fall_edge = None
        self.judgments = []
        self.active = 0
        self.err_swap = 0

    def complete(self, edge):
        """The beat that completes the next slot is accepted on this edge."""
        self.rise_edge = edge + self.FULL_DELAY
        self.fall_edge = None

    def filled(self):
        return self.rise_edge is not None and self.fall_edge is None

    def settle(self, edge):
        """Applies the CONFIG judgments due on or before this edge."""
        while self.judgments and self.judgments[0][0] <= edge:
            judge, full_now, packet_end, last_row = self.judgments.pop(0)
            if self.pending_edge is not None or full_now == self.filled():
                continue
            if not full_now:
                self.fall_edge = judge
                continue
            hold = judge if packet_end is None else max(judge, packet_end)
            self.rise_edge = hold + self.HOLD_TO_FULL
            if last_row is not None:
                self.rise_edge = max(self.rise_edge, last_row + self.FULL_DELAY)
            self.fall_edge = None

    def full_on(self, edge):
        """The slot as judged on this edge, with the CONFIG judgments due by then."""
        full = self.filled()
        if self.pending_edge is None:
            for judge, full_now, _, _ in self.judgments:
                if judge <= edge:
                    full = full_now
        return full

    def full(self, edge):
        """FULL as a strobe or a read on this edge sees it."""
        self.settle(edge)
        if self.rise_edge is None or edge <= self.rise_edge:
            return False
        return self.fall_edge is None or edge <= self.fall_edge

    def config_write(self, edge, full_now, packet_end=None, last_row=None):
        """A CONFIG write accepted on this edge that changes S.

        The mask is judged against the new S on the third clk_div2 edge after the write, and
        full_now is that verdict. packet_end is the edge that accepts the last beat of a packet
        still being received on the judging edge, and last_row the edge of the last update beat
        before it. A pending swap keeps FULL and the hold until the flip.
        """
        self.judgments.append((edge + self.CONFIG_JUDGE, full_now, packet_end, last_row))

    def flip_due(self, edge):
        """The flip, once the array has reached tone 0 of the tagged frame; a read on its edge sees it."""
        if self.flip_edge is None or edge < self.flip_edge:
            return
        self.flip_edge = None
        self.pending_edge = None
        self.rise_edge = None
        self.fall_edge = None
        self.active ^= 1

    def read(self, edge):
        """SWAP as a read accepted on this edge returns it; call it before the edge's own events."""
        self.flip_due(edge)
        return (int(self.armed) | int(self.pending_edge is not None) << 1 | self.active << 2
                | int(self.full(edge)) << 3)

    def div2_edge(self, edge, strobe=False, write=None):
        """One clk_div2 edge: a strobe takes the arm from before the edge, then a SWAP write acts.

        The strobe acts on the next clk_div2 edge, and the slot must still be full there. One that
        acts on the flip edge was sampled while the swap was pending and is refused.
        """
        self.flip_due(edge)
        if strobe and self.armed:
            self.armed = False
            taken = self.full(edge) and self.full_on(edge + self.STROBE_ACTS)
            if taken and self.pending_edge is None:
                self.pending_edge = edge
            else:
                self.err_swap += 1
        if write is None:
            return
        if write & SWAP_ARM:
            self.armed = True
        elif write & SWAP_DISARM:
            self.armed = False

    def frame_open(self, edge, flip_edge=None):
        """True when the frame opened at this div4 edge takes the new slot.

        flip_edge is the clk_div2 edge on which the array reaches its tone 0, by default this one.
        PENDING and FULL stay set until then.
        """
        self.settle(edge)
        self.flip_due(edge)
        if self.pending_edge is None or self.flip_edge is not None or edge < self.pending_edge + self.STROBE_TO_TONE:
            return False
        self.flip_edge = edge if flip_edge is None else flip_edge
        self.flip_due(edge)
        return True

    def soft_reset(self, bits):
        """Every soft reset drops a pending swap and the arm; bits 0 and 1 also clear the mask."""
        self.armed = False
        self.pending_edge = None
        self.flip_edge = None
        if bits & 0b011:
            self.rise_edge = None
            self.fall_edge = None
