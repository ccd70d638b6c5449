"""Bit-exact reference model of aragats_sdm."""

import argparse
import sys
from collections import namedtuple
from pathlib import Path

ANTENNAS = 4
STREAMS = 4
LEVELS = 32
AMPLITUDES = 16
LABEL_BITS = 5
GROUPS = 256
RECORD_WORDS = 6
PROFILES = 64
PRIOR_PAIRS = 8
LLR_MAX = 31

TONE_BITS = 96
BEAT_BITS = 120
WORD_MASK = (1 << 64) - 1

CFG_RESET = 3 | (1023 << 8) | (8 << 24)
CFG_MASK = 0xFF | (0xFFF << 8) | (0x1F << 24)

Config = namedtuple("Config", "group_m1 symbol_m1 llr_shift")
Record = namedtuple("Record", "weight_re weight_im rho profile")


class UnknownDataError(Exception):
    """A tone read a weight word or prior entry that was never written."""


# Bit fields

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def check_width(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise OverflowError(f"{name} = {value} does not fit {width} signed bits")
    return value


# Configuration register

def decode_cfg(value):
    return Config(group_m1=field(value, 0, 8),
                  symbol_m1=field(value, 8, 12),
                  llr_shift=field(value, 24, 5))


def encode_cfg(group_m1, symbol_m1, llr_shift):
    return (group_m1 & 0xFF) | ((symbol_m1 & 0xFFF) << 8) | ((llr_shift & 0x1F) << 24)


# Tone and record layout

def unpack_tone(tone_data):
    samples_i = [signed(tone_data >> (24 * a), 12) for a in range(ANTENNAS)]
    samples_q = [signed(tone_data >> (24 * a + 12), 12) for a in range(ANTENNAS)]
    return samples_i, samples_q


def pack_tone(samples_i, samples_q):
    data = 0
    for a in range(ANTENNAS):
        data |= (samples_i[a] & 0xFFF) << (24 * a)
        data |= (samples_q[a] & 0xFFF) << (24 * a + 12)
    return data


def unpack_record(words):
    bits = 0
    for k, word in enumerate(words):
        bits |= (word & WORD_MASK) << (64 * k)

    weight_re = [[signed(bits >> (20 * (4 * s + a)), 10) for a in range(ANTENNAS)]
                 for s in range(STREAMS)]
    weight_im = [[signed(bits >> (20 * (4 * s + a) + 10), 10) for a in range(ANTENNAS)]
                 for s in range(STREAMS)]
    rho = [field(bits, 320 + 16 * s, 10) for s in range(STREAMS)]
    profile = [field(bits, 330 + 16 * s, 6) for s in range(STREAMS)]
    return Record(weight_re, weight_im, rho, profile)


def pack_record(record):
    bits = 0
    for s in range(STREAMS):
        for a in range(ANTENNAS):
            e = 4 * s + a
            bits |= (record.weight_re[s][a] & 0x3FF) << (20 * e)
            bits |= (record.weight_im[s][a] & 0x3FF) << (20 * e + 10)
        bits |= (record.rho[s] & 0x3FF) << (320 + 16 * s)
        bits |= (record.profile[s] & 0x3F) << (330 + 16 * s)
    return [field(bits, 64 * k, 64) for k in range(RECORD_WORDS)]


# Weight apply

def round_z(acc):
    check_width(acc, 25, "acc")
    return max(-512, min(511, (acc + 16) >> 5))


def weight_sums(record, samples_i, samples_q, stream):
    acc_i = 0
    acc_q = 0
    for a in range(ANTENNAS):
        weight_re = record.weight_re[stream][a]
        weight_im = record.weight_im[stream][a]
        acc_i += weight_re * samples_i[a] - weight_im * samples_q[a]
        acc_q += weight_re * samples_q[a] + weight_im * samples_i[a]
    return acc_i, acc_q


def apply_weights(record, samples_i, samples_q):
    estimates = []
    for s in range(STREAMS):
        acc_i, acc_q = weight_sums(record, samples_i, samples_q, s)
        estimates.append((round_z(acc_i), round_z(acc_q)))
    return estimates


# Levels and labels

def level(i):
    return 2 * i - 31


def amplitude_index(i):
    return (abs(level(i)) - 1) // 2


def label(i):
    gray = amplitude_index(i) ^ (amplitude_index(i) >> 1)
    sign = 1 if i <= 15 else 0
    return (sign, (gray >> 3) & 1, (gray >> 2) & 1, (gray >> 1) & 1, gray & 1)


LABELS = [label(i) for i in range(LEVELS)]
LEVEL_OF = [level(i) for i in range(LEVELS)]
AMPLITUDE_OF = [amplitude_index(i) for i in range(LEVELS)]
LEVELS_WITH = [[[i for i in range(LEVELS) if LABELS[i][k] == bit] for bit in (0, 1)]
               for k in range(LABEL_BITS)]


# Candidate metrics

def scaled_estimate(rho, z):
    return check_width(rho * z, 20, "u")


def prior_terms(rho, lambdas):
    return [check_width(4 * rho * (2 * j + 1) ** 2 - lambdas[j], 24, "c")
            for j in range(AMPLITUDES)]


def metrics(z, rho, lambdas):
    u = scaled_estimate(rho, z)
    terms = prior_terms(rho, lambdas)
    return [check_width(terms[AMPLITUDE_OF[i]] - LEVEL_OF[i] * u, 26, "m")
            for i in range(LEVELS)]


# LLRs

def raw_llrs(metric_list):
    raws = []
    for zeros, ones in LEVELS_WITH:
        best_one = min(metric_list[i] for i in ones)
        best_zero = min(metric_list[i] for i in zeros)
        raws.append(best_one - best_zero)
    return raws


def scale_llr(raw, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    return max(-LLR_MAX, min(LLR_MAX, (raw + half) >> shift))


def demap_axis(z, rho, lambdas, shift):
    return [scale_llr(raw, shift) for raw in raw_llrs(metrics(z, rho, lambdas))]


# Beat packing

def pack_beat(llrs):
    data = 0
    for n, value in enumerate(llrs):
        data |= (value & 0x3F) << (6 * n)
    return data


def unpack_beat(data):
    return [signed(data >> (6 * n), 6) for n in range(2 * 2 * LABEL_BITS)]


def tone_beats(record, tone_data, profiles, shift):
    samples_i, samples_q = unpack_tone(tone_data)
    estimates = apply_weights(record, samples_i, samples_q)

    beats = []
    for half in range(2):
        llrs = []
        for place in range(2):
            s = 2 * half + place
            lambdas = profiles[record.profile[s]]
            for z in estimates[s]:
                llrs += demap_axis(z, record.rho[s], lambdas, shift)
        beats.append(pack_beat(llrs))
    return beats


# Block model

class Block:
    """Stream behaviour of the block as seen at its ports, one accepted transfer at a time.

    Events that share an edge are applied with the tone first, because a weight word
    taken at the swap edge already belongs to the new shadow bank. A reset flushes
    tones in flight in the hardware, so their beats must be dropped by the caller.
    """

    def __init__(self):
        self.banks = [[[None] * RECORD_WORDS for _ in range(GROUPS)] for _ in range(2)]
        self.profiles = [[None] * AMPLITUDES for _ in range(PROFILES)]
        self.reset()

    def reset(self):
        self.active_bank = 0
        self.next_tone_index = 0
        self.cfg = CFG_RESET
        self.split = False
        self.incomplete = False
        self.record_open = False
        self.swaps = 0
        self.tone_index = None
        self.group = None

    def write_cfg(self, value):
        self.cfg = value & CFG_MASK
        self.next_tone_index = 0

    def write_prior(self, profile, pair, data):
        self.profiles[profile][2 * pair] = signed(data, 16)
        self.profiles[profile][2 * pair + 1] = signed(data >> 16, 16)

    def enable(self):
        # A pause keeps the tone index, so a symbol goes on where it stopped.
        pass

    def write_weight(self, address, data):
        word = address & 7
        group = (address >> 3) & 0xFF

        # One open-record flag serves the port. Word 0 of any group sets it, word 5 of
        # any group clears it, and a swap while it is set marks the record as split.
        # Word 0 while it is set abandons the open record (STATUS.INCOMPLETE).
        if word == 0:
            if self.record_open:
                self.incomplete = True
            self.record_open = True
        elif word == RECORD_WORDS - 1:
            self.record_open = False
        if word < RECORD_WORDS:
            self.banks[1 - self.active_bank][group][word] = data & WORD_MASK

    def advance(self, sof):
        config = decode_cfg(self.cfg)
        if sof:
            self.active_bank ^= 1
            self.swaps += 1
            if self.record_open:
                self.split = True
            self.next_tone_index = 0

        self.tone_index = self.next_tone_index
        self.group = min(self.tone_index // (config.group_m1 + 1), GROUPS - 1)
        if self.tone_index == config.symbol_m1:
            self.next_tone_index = 0
        else:
            self.next_tone_index = self.tone_index + 1
        return self.tone_index, self.group

    def take_tone(self, tone_data, sof=False):
        self.advance(sof)

        words = self.banks[self.active_bank][self.group]
        if None in words:
            raise UnknownDataError(f"bank {self.active_bank} group {self.group} not written")
        record = unpack_record(words)
        for s in range(STREAMS):
            if None in self.profiles[record.profile[s]]:
                raise UnknownDataError(f"profile {record.profile[s]} not written")

        shift = decode_cfg(self.cfg).llr_shift
        first, second = tone_beats(record, tone_data, self.profiles, shift)
        return [(bool(sof), first), (False, second)]


def run(events, block=None):
    """Apply events in acceptance order and return the beats as (llr_sof, llr_data).

    Events: ("reset",), ("cfg", value), ("prior", profile, pair, data), ("enable",),
    ("write", wgt_addr, wgt_data) and ("tone", tone_sof, tone_data).
    """
    if block is None:
        block = Block()
    beats = []
    for event in events:
        kind = event[0]
        if kind == "tone":
            beats += block.take_tone(event[2], event[1])
        elif kind == "write":
            block.write_weight(event[1], event[2])
        elif kind == "cfg":
            block.write_cfg(event[1])
        elif kind == "prior":
            block.write_prior(event[1], event[2], event[3])
        elif kind == "enable":
            block.enable()
        elif kind == "reset":
            block.reset()
        else:
            raise ValueError(f"unknown event {event!r}")
    return beats


# Vector case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def case_events(cfg, prior_words, writes, tones):
    events = [("reset",), ("cfg", cfg)]
    for i, data in enumerate(prior_words):
        events.append(("prior", i // PRIOR_PAIRS, i % PRIOR_PAIRS, data))
    events.append(("enable",))

    by_frame = {}
    for line in writes:
        by_frame.setdefault(line >> 80, []).append(("write", field(line, 64, 11), line & WORD_MASK))

    frame = -1
    for line in tones:
        sof = field(line, TONE_BITS, 1)
        if sof:
            frame += 1
            events += by_frame.pop(frame, [])
        events.append(("tone", sof, field(line, 0, TONE_BITS)))
    for tag in sorted(by_frame):
        events += by_frame[tag]
    return events


def load_case(folder):
    folder = Path(folder)
    cfg = read_hex(folder / "cfg.hex")[0]
    events = case_events(cfg, read_hex(folder / "prior.hex"),
                         read_hex(folder / "writes.hex"), read_hex(folder / "tones.hex"))
    expected = [(bool(field(line, BEAT_BITS, 1)), field(line, 0, BEAT_BITS))
                for line in read_hex(folder / "beats.hex")]
    return events, expected


def check_case(folder):
    events, expected = load_case(folder)
    beats = run(events)
    if len(beats) != len(expected):
        return f"{len(beats)} beats from the model, {len(expected)} in beats.hex"
    for n, (got, want) in enumerate(zip(beats, expected)):
        if got != want:
            return f"beat {n}: model {got[0]:d} {got[1]:030x}, file {want[0]:d} {want[1]:030x}"
    return None


def parse_event_line(line):
    words = line.split()
    return (words[0],) + tuple(int(word, 16) for word in words[1:])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Aragats-SDM reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="replay case folders and compare their beats")
    check.add_argument("cases", nargs="+")
    replay = commands.add_parser("run", help="print the beats of an event file")
    replay.add_argument("events", help="one event a line, numbers in hex, '-' for stdin")
    args = parser.parse_args(argv)

    if args.command == "check":
        failures = 0
        for folder in args.cases:
            problem = check_case(folder)
            name = Path(folder).name
            if problem:
                failures += 1
                print(f"FAIL {name}: {problem}")
            else:
                print(f"PASS {name}")
        return 1 if failures else 0

    source = sys.stdin if args.events == "-" else open(args.events)
    with source:
        events = [parse_event_line(line) for line in source
                  if line.strip() and not line.lstrip().startswith("#")]
    for sof, data in run(events):
        print(f"{sof:d} {data:030x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
