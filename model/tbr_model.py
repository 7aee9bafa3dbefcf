# ----------------------------------------------------------------------------
# tbr_model.py  Reference model of the Erbach-TBR visible behaviour
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CARRIERS = 2
PROCESSES = 8
VALUES_PER_WORD = 16
SOFT_MIN = -32
SOFT_MAX = 31
CRC_BITS = 24
CRC24_TAPS = (23, 6, 5, 1, 0)          # gCRC24 without its D^24 term
SCRAMBLE_TAPS = (11, 13, 14, 16)       # g_i = 1 of the 4.5.1A recursion
TURBO_Z = 5114
TURBO_K_MIN = 40
ID_TAG = 0x544252
COUNTER_MAX = 0xFFFF

REG_ID = 0x000
REG_CONTROL = 0x004
REG_SCRAMBLE_SEED = 0x008
SCRAMBLE_SEED_RESET = 0x8016          # y'_1..y'_16 of the 4.5.1A start
REG_STATUS = 0x00C
REG_DISCARD = (0x010, 0x014)
REG_CRCFAIL = (0x018, 0x01C)
PARAM_BASE = (0x400, 0x800)
PARAM_WORDS = 256

ORDER_TYPE_SECONDARY = 0b001

# HS-DPCCH HARQ-ACK codewords, TS 25.212 sections 4.7.2.1 and 4.7.3A.1
SINGLE_CODEWORD = {"A": 0x3FF, "N": 0x000}
DUAL_CODEWORD = {
    ("A", "D"): 0x3FF,
    ("N", "D"): 0x000,
    ("D", "A"): 0x3E0,
    ("D", "N"): 0x01F,
    ("A", "A"): 0x2AA,
    ("A", "N"): 0x333,
    ("N", "A"): 0x0CC,
    ("N", "N"): 0x155,
}


# ----------------------------------------------------------------------------
# Soft values
# ----------------------------------------------------------------------------

def saturate(value):
    return max(SOFT_MIN, min(SOFT_MAX, value))


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def soft_values(seed, count):
    if seed == 0:
        raise ValueError("xorshift32 seed must not be 0")
    state = seed
    values = []
    for _ in range(count):
        state = xorshift32(state)
        top = state >> 26
        values.append(top - 64 if top & 0x20 else top)
    return values


def pack_word(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0x3F) << (6 * j)
    return word


def unpack_word(word):
    values = []
    for j in range(VALUES_PER_WORD):
        lane = (word >> (6 * j)) & 0x3F
        values.append(lane - 64 if lane & 0x20 else lane)
    return values


def fnv1a_words(words):
    signature = 0x811C9DC5
    for word in words:
        for shift in (64, 32, 0):
            signature ^= (word >> shift) & 0xFFFFFFFF
            signature = (signature * 0x01000193) & 0xFFFFFFFF
    return signature


def ceil_div(a, b):
    return -(-a // b)


# ----------------------------------------------------------------------------
# Parameter SRAM entry
# ----------------------------------------------------------------------------

@dataclass
class ParamEntry:
    tb_size: int
    n_sys: int
    n_par: int
    nt_sys: int
    nt_p1: int
    nt_p2: int
    s: int
    r: int
    log2_rmax: int
    n_row: int
    fillers: int

    @property
    def n_col(self):
        return (self.nt_sys + self.nt_p1 + self.nt_p2) // self.n_row

    @property
    def received(self):
        return self.nt_sys + self.nt_p1 + self.nt_p2

    def words(self):
        return [
            (self.n_sys << 16) | self.tb_size,
            (self.nt_sys << 16) | self.n_par,
            (self.nt_p2 << 16) | self.nt_p1,
            (self.n_col << 12) | (self.fillers << 8) | (self.n_row << 5)
            | (self.log2_rmax << 3) | (self.r << 1) | self.s,
        ]

    @classmethod
    def from_words(cls, words):
        w0, w1, w2, w3 = words
        return cls(
            tb_size=w0 & 0xFFFF,
            n_sys=w0 >> 16,
            n_par=w1 & 0xFFFF,
            nt_sys=w1 >> 16,
            nt_p1=w2 & 0xFFFF,
            nt_p2=w2 >> 16,
            s=w3 & 1,
            r=(w3 >> 1) & 3,
            log2_rmax=(w3 >> 3) & 3,
            n_row=(w3 >> 5) & 7,
            fillers=(w3 >> 8) & 0xF,
        )

    def check(self):
        total = self.received
        assert self.n_row in (2, 4, 6), "n_row must be 2, 4 or 6"
        assert total % self.n_row == 0, "received values must fill the matrix"
        assert self.n_sys <= 43200 and self.n_par <= 43200
        assert self.n_sys + 2 * self.n_par <= 129600
        assert self.nt_sys <= 8 * self.n_sys
        assert self.nt_p1 <= 8 * self.n_par and self.nt_p2 <= 8 * self.n_par
        assert 1 <= self.tb_size <= 42192
        assert self.log2_rmax <= 2 and self.r < max(1, 1 << self.log2_rmax)
        assert self.n_col < (1 << 15)
        parity = self.nt_p1 + self.nt_p2
        assert self.nt_p2 == (parity + 1) // 2, "parity counts must follow the alternation"


def param_address(process, rv, word):
    return (process << 5) | (rv << 2) | word


# ----------------------------------------------------------------------------
# Bit de-collection
# ----------------------------------------------------------------------------

def decollect(values, entry):
    # Reading of TS 25.212 section 4.5.4.4 as the demapper delivers it:
    # column by column, systematic rows first, parity cells alternating
    # parity 2 and parity 1 over the whole subframe, parity 2 first.
    n_col = entry.n_col
    n_row = entry.n_row
    full_rows = entry.nt_sys // n_col
    extra_columns = entry.nt_sys - full_rows * n_col
    systematic, parity1, parity2 = [], [], []
    parity_count = 0
    for index, value in enumerate(values):
        column = index // n_row
        row = index % n_row
        systematic_rows = full_rows + (1 if column < extra_columns else 0)
        if row < systematic_rows:
            systematic.append(value)
        else:
            if parity_count % 2 == 0:
                parity2.append(value)
            else:
                parity1.append(value)
            parity_count += 1
    return systematic, parity1, parity2


# ----------------------------------------------------------------------------
# De-rate-matching, TS 25.212 sections 4.2.7.5 and 4.5.4.3
# ----------------------------------------------------------------------------

def copies_per_position(size, received, a, s, r, rmax):
    if size == 0:
        return []
    if received == size:
        return [1] * size
    e_plus = a * size
    e_minus = a * abs(size - received)
    copies = []
    if received < size:
        e = ((size - (r * e_plus) // rmax - 1) % e_plus) + 1
        for _ in range(size):
            e -= e_minus
            if e <= 0:
                copies.append(0)
                e += e_plus
            else:
                copies.append(1)
    else:
        e = ((size - ((s + 2 * r) * e_plus) // (2 * rmax) - 1) % e_plus) + 1
        for _ in range(size):
            e -= e_minus
            count = 1
            while e <= 0:
                count += 1
                e += e_plus
            copies.append(count)
    return copies


def combine_stream(values, copies):
    # Copies are summed at full precision and saturated once.
    sums = []
    received = []
    cursor = 0
    for count in copies:
        taken = values[cursor:cursor + count]
        cursor += count
        sums.append(saturate(sum(taken)) if taken else 0)
        received.append(len(taken) > 0)
    return sums, received


def stream_words(sums, received, size):
    words = []
    for w in range(ceil_div(size, VALUES_PER_WORD)):
        lanes = []
        flags = []
        for j in range(VALUES_PER_WORD):
            position = w * VALUES_PER_WORD + j
            if position < size:
                lanes.append(sums[position])
                flags.append(received[position])
            else:
                lanes.append(0)
                flags.append(False)
        words.append((lanes, any(flags)))
    return words


def derm_words(values, entry):
    # Every bank word of the process in address order, as (offset, lanes,
    # received). Values beyond the pattern of a stream are dropped.
    rmax = 1 << entry.log2_rmax
    systematic, parity1, parity2 = decollect(values, entry)
    streams = (
        (systematic, entry.n_sys, entry.nt_sys, 1),
        (parity1, entry.n_par, entry.nt_p1, 2),
        (parity2, entry.n_par, entry.nt_p2, 1),
    )
    result = []
    offset = 0
    for stream_values, size, received, a in streams:
        copies = copies_per_position(size, received, a, entry.s, entry.r, rmax)
        sums, flags = combine_stream(stream_values, copies)
        for lanes, any_received in stream_words(sums, flags, size):
            result.append((offset, lanes, any_received))
            offset += 1
    return result


def word_total(entry):
    return ceil_div(entry.n_sys, 16) + 2 * ceil_div(entry.n_par, 16)


def external_address(carrier, process, offset):
    return (carrier << 16) | (process << 13) | offset


# ----------------------------------------------------------------------------
# Transport block chain, TS 25.212 sections 4.2.1, 4.5.1A and 4.2.2.2
# ----------------------------------------------------------------------------

def crc24_parity(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= 0x800063
    # p_1 is the coefficient of D^23
    return [(register >> (23 - i)) & 1 for i in range(CRC_BITS)]


def scrambling_sequence(seed, length):
    history = [(seed >> (15 - i)) & 1 for i in range(16)]
    sequence = history[:length]
    while len(sequence) < length:
        bit = 0
        for tap in SCRAMBLE_TAPS:
            bit ^= history[-tap]
        history.append(bit)
        sequence.append(bit)
    return sequence


def segmentation(block_bits):
    if block_bits < TURBO_K_MIN:
        blocks, size = 1, TURBO_K_MIN
    else:
        blocks = ceil_div(block_bits, TURBO_Z)
        size = ceil_div(block_bits, blocks)
    return blocks, size, blocks * size - block_bits


def payload_bits(seed, length):
    bits = []
    state = seed
    while len(bits) < length:
        state = xorshift32(state)
        for i in range(31, -1, -1):
            bits.append((state >> i) & 1)
    return bits[:length]


def encode_block(payload, seed_bits):
    parity = crc24_parity(payload)
    attached = payload + parity[::-1]
    sequence = scrambling_sequence(seed_bits, len(attached))
    scrambled = [b ^ y for b, y in zip(attached, sequence)]
    _, _, fillers = segmentation(len(attached))
    return [0] * fillers + scrambled


def decoder_beats(stream):
    beats = []
    count = ceil_div(len(stream), 32)
    for k in range(count):
        chunk = stream[32 * k:32 * k + 32]
        chunk = chunk + [0] * (32 - len(chunk))
        data = 0
        for bit in chunk:
            data = (data << 1) | bit
        beats.append((1 if k == 0 else 0, 1 if k == count - 1 else 0, data))
    return beats


def beats_to_bits(beats):
    bits = []
    for _, _, data in beats:
        bits.extend((data >> (31 - i)) & 1 for i in range(32))
    return bits


def check_block(beats, tb_size, fillers, seed_bits):
    bits = beats_to_bits(beats)[fillers:fillers + tb_size + CRC_BITS]
    if len(bits) < tb_size + CRC_BITS:
        return False, []
    sequence = scrambling_sequence(seed_bits, len(bits))
    plain = [b ^ y for b, y in zip(bits, sequence)]
    data = plain[:tb_size]
    received_parity = plain[tb_size:]
    passed = received_parity == crc24_parity(data)[::-1]
    return passed, data


def mac_beats(data):
    beats = []
    count = ceil_div(len(data), 64)
    for k in range(count):
        chunk = data[64 * k:64 * k + 64]
        chunk = chunk + [0] * (64 - len(chunk))
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        beats.append(word)
    return beats


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

@dataclass
class Record:
    sched: tuple = (0, 0)
    process: tuple = (0, 0)
    rv: tuple = (0, 0)
    ndi: tuple = (0, 0)
    order_valid: tuple = (0, 0)
    order_type: tuple = (0, 0)
    order: tuple = (0, 0)


@dataclass
class Pending:
    index: int
    sched: tuple
    active: int
    verdicts: dict = field(default_factory=dict)
    ce: tuple = (0, 0, 0, 0)


class TbrModel:
    def __init__(self, positions_per_cycle=8):
        self.positions_per_cycle = positions_per_cycle
        self.param = [[0] * PARAM_WORDS for _ in range(CARRIERS)]
        self.bank = {}
        self.unknown = set()
        self.axi_reset()
        self.core_reset()
        self.bank_reads = [0, 0]
        self.bank_writes = [0, 0]

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def axi_reset(self):
        self.control = 0
        self.scramble_seed = SCRAMBLE_SEED_RESET

    def core_reset(self):
        self.harq_valid = [[0] * PROCESSES for _ in range(CARRIERS)]
        self.harq_ndi = [[0] * PROCESSES for _ in range(CARRIERS)]
        self.secondary_active = 1
        self.discard = [0, 0]
        self.crcfail = [0, 0]
        self.undrained = [0, 0]
        self.block_records = [[], []]
        self.pending = []
        self.ce = (0, 0, 0, 0)
        self.mac_hold = 0

    # ------------------------------------------------------------------
    # AXI
    # ------------------------------------------------------------------

    def axi_write(self, address, data):
        if address == REG_CONTROL:
            self.control = data & 1
        elif address == REG_SCRAMBLE_SEED:
            self.scramble_seed = data & 0xFFFF
        else:
            for carrier in range(CARRIERS):
                base = PARAM_BASE[carrier]
                if base <= address < base + 4 * PARAM_WORDS:
                    self.param[carrier][(address - base) >> 2] = data

    def axi_read(self, address):
        if address == REG_ID:
            return (ID_TAG << 8) | ((self.positions_per_cycle & 0xF) << 4)
        if address == REG_CONTROL:
            return self.control
        if address == REG_SCRAMBLE_SEED:
            return self.scramble_seed
        if address == REG_STATUS:
            return self.secondary_active << 1
        for carrier in range(CARRIERS):
            if address == REG_DISCARD[carrier]:
                return self.discard[carrier]
            if address == REG_CRCFAIL[carrier]:
                return self.crcfail[carrier]
            base = PARAM_BASE[carrier]
            if base <= address < base + 4 * PARAM_WORDS:
                return self.param[carrier][(address - base) >> 2]
        return 0

    def write_entry(self, carrier, process, rv, entry):
        entry.check()
        for word, data in enumerate(entry.words()):
            address = PARAM_BASE[carrier] + 4 * param_address(process, rv, word)
            self.axi_write(address, data)

    def entry(self, carrier, process, rv):
        words = [self.param[carrier][param_address(process, rv, w)] for w in range(4)]
        return ParamEntry.from_words(words)

    # ------------------------------------------------------------------
    # Soft buffer
    # ------------------------------------------------------------------

    def preload(self, address, words, seed):
        values = soft_values(seed, words * VALUES_PER_WORD)
        for i in range(words):
            self.bank[address + i] = values[VALUES_PER_WORD * i:VALUES_PER_WORD * (i + 1)]
            self.unknown.discard(address + i)

    def read_bank(self, address):
        if address in self.unknown:
            raise RuntimeError(f"bank word {address:05x} depends on reset timing")
        return self.bank.get(address, [0] * VALUES_PER_WORD)

    def is_new_data(self, carrier, process, ndi):
        new = not self.harq_valid[carrier][process] or ndi != self.harq_ndi[carrier][process]
        self.harq_valid[carrier][process] = 1
        self.harq_ndi[carrier][process] = ndi
        return new

    def combine(self, carrier, process, entry, values, new_data):
        for offset, lanes, any_received in derm_words(values, entry):
            address = external_address(carrier, process, offset)
            if new_data:
                self.bank[address] = list(lanes)
                self.unknown.discard(address)
                self.bank_writes[carrier] += 1
            elif any_received:
                old = self.read_bank(address)
                self.bank[address] = [saturate(o + n) for o, n in zip(old, lanes)]
                self.bank_reads[carrier] += 1
                self.bank_writes[carrier] += 1

    def fetch(self, carrier, process, entry):
        total = word_total(entry)
        words = []
        for offset in range(total):
            words.append(pack_word(self.read_bank(external_address(carrier, process, offset))))
        self.bank_reads[carrier] += total
        return words

    def forget_process(self, carrier, process, entry):
        for offset in range(word_total(entry)):
            self.unknown.add(external_address(carrier, process, offset))

    # ------------------------------------------------------------------
    # Subframe records
    # ------------------------------------------------------------------

    def start_record(self, mac_hold, ce):
        if not mac_hold:
            self.undrained = [0, 0]
        self.mac_hold = mac_hold
        self.ce = ce

    def present(self, index, record, values, interrupted=False):
        # values: per carrier, the delivered soft values (None when not
        # scheduled). Returns per carrier (process, entry, fetch words, new
        # data) or None.
        pending = Pending(index, record.sched, self.secondary_active, ce=self.ce)
        for carrier in range(CARRIERS):
            if record.order_valid[carrier] and record.order_type[carrier] == ORDER_TYPE_SECONDARY:
                self.secondary_active = record.order[carrier] & 1
        results = [None, None]
        jobs = []
        for carrier in range(CARRIERS):
            if not record.sched[carrier]:
                continue
            process = record.process[carrier]
            entry = self.entry(carrier, process, record.rv[carrier])
            new_data = self.is_new_data(carrier, process, record.ndi[carrier])
            jobs.append((carrier, process, entry, new_data))
        if interrupted:
            for carrier, process, entry, _ in jobs:
                self.forget_process(carrier, process, entry)
            self.core_reset()
            return results
        self.pending.append(pending)
        for carrier, process, entry, new_data in jobs:
            self.combine(carrier, process, entry, values[carrier], new_data)
            self.block_records[carrier].append((index, process, entry.tb_size, entry.fillers))
            results[carrier] = (process, entry, self.fetch(carrier, process, entry), new_data)
        return results

    def decode(self, carrier, beats):
        # Returns (record index, process, size, verdict, MAC beats).
        if not self.block_records[carrier]:
            return None
        index, process, tb_size, fillers = self.block_records[carrier].pop(0)
        mac = []
        if self.undrained[carrier] >= 2:
            verdict = "N"
            self.discard[carrier] = min(COUNTER_MAX, self.discard[carrier] + 1)
        else:
            passed, data = check_block(beats, tb_size, fillers, self.scramble_seed)
            if passed:
                verdict = "A"
                mac = mac_beats(data)
                if self.mac_hold:
                    self.undrained[carrier] += 1
            else:
                verdict = "N"
                self.crcfail[carrier] = min(COUNTER_MAX, self.crcfail[carrier] + 1)
        for pending in self.pending:
            if pending.index == index:
                pending.verdicts[carrier] = verdict
        return index, process, tb_size, verdict, mac

    # ------------------------------------------------------------------
    # HS-DPCCH
    # ------------------------------------------------------------------

    def compose(self):
        # Composes every head record whose verdicts are complete. Returns a
        # list of (index, A0 word, B0 word); a word is
        # (dtx, dual, ack, cqi0, pci0, cqi1, pci1).
        words = []
        while self.pending:
            head = self.pending[0]
            if any(head.sched[c] and c not in head.verdicts for c in range(CARRIERS)):
                break
            self.pending.pop(0)
            a0 = self.codeword(head, self.control == 1)
            b0 = self.codeword(head, self.control == 1 and head.active == 1)
            words.append((head.index, a0, b0))
        return words

    def codeword(self, head, dual):
        verdict = [head.verdicts.get(c, "D") if head.sched[c] else "D" for c in range(CARRIERS)]
        cqi0, pci0, cqi1, pci1 = head.ce
        if dual:
            key = (verdict[0], verdict[1])
            dtx = 1 if key == ("D", "D") else 0
            ack = 0 if dtx else DUAL_CODEWORD[key]
            return (dtx, 1, ack, cqi0, pci0, cqi1, pci1)
        dtx = 1 if verdict[0] == "D" else 0
        ack = 0 if dtx else SINGLE_CODEWORD[verdict[0]]
        return (dtx, 0, ack, cqi0, pci0, 0, 0)
