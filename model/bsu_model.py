"""Bit-exact reference model of the Windermere-BSU block splitter, for function only (stalls and cycle timing are out of its scope)."""

import argparse
import bisect
import pathlib
import sys

ZSTD = 0
DEFLATE = 1

COUNT_MAX = 65535
SEGMENT_SEQUENCES = 256
SEGMENT_INPUT_BYTES = 16384
SEGMENTS_PER_SUPER_BLOCK = 8
SLOT_WORDS = 96
SUMMARY_WORD = 95
CODE_INDICES = 124
ZSTD_BLOCK_BYTES = 131072
ZSTD_SEQUENCE_BYTES = 114689
DEFLATE_MAX_LENGTH = 258
DEFLATE_MAX_DISTANCE = 32768
WORD_DATA = (1 << 38) - 1

# Log table
LOG_TABLE = [
    0, 6, 11, 17, 22, 28, 33, 38,
    44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113,
    118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176,
    179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229,
    232, 235, 238, 241, 244, 247, 250, 253,
]

# Zstandard baselines
ZSTD_LL_BASELINES = list(range(16)) + [
    16, 18, 20, 22, 24, 28, 32, 40, 48,
    64, 128, 256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536,
]
ZSTD_ML_BASELINES = list(range(3, 35)) + [
    35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99,
    131, 259, 515, 1027, 2051, 4099, 8195, 16387, 32771, 65539,
]

# Code index ranges
LL_BASE = 0
ML_BASE = 36
OF_BASE = 89

# Alphabets as (first code index, end, H0, H1)
ZSTD_CODE_ALPHABETS = [(0, 36, 2048, 1280), (36, 89, 2048, 1280), (89, 124, 2048, 1280)]
ZSTD_LITERAL_HEADER = (16384, 1024)
DEFLATE_LITLEN_HEADER = (18944, 1280)
DEFLATE_DISTANCE_HEADER = (0, 1280)


def log2_fixed(x):
    e = x.bit_length() - 1
    if e < 6:
        m = (x << (6 - e)) & 63
    else:
        m = (x >> (e - 6)) & 63
    return 256 * e + LOG_TABLE[m]


def x_log2(x):
    if x < 2:
        return 0
    return x * log2_fixed(x)


def zstd_ll_code(length):
    return bisect.bisect_right(ZSTD_LL_BASELINES, length) - 1


def zstd_ml_code(length):
    return max(0, bisect.bisect_right(ZSTD_ML_BASELINES, length) - 1)


def zstd_of_code(offset, repeat):
    value = offset + 3 if repeat == 0 else repeat
    return value.bit_length() - 1


def deflate_length_code(length):
    if length < 3:
        return 0
    if length >= DEFLATE_MAX_LENGTH:
        return 28
    v = length - 3
    if v < 8:
        return v
    h = v.bit_length() - 1
    return 4 * (h - 1) + ((v >> (h - 2)) & 3)


def deflate_distance_code(distance):
    if distance == 0:
        return 0
    if distance > DEFLATE_MAX_DISTANCE:
        return 29
    v = distance - 1
    if v < 4:
        return v
    h = v.bit_length() - 1
    return 2 * h + ((v >> (h - 1)) & 1)


def parity(value):
    return bin(value).count("1") & 1


def saturate(value):
    return min(value, COUNT_MAX)


# Slot packing

def pack_counts(counts):
    words = []
    for w in range(0, len(counts), 4):
        word = 0
        for k, count in enumerate(counts[w:w + 4]):
            word |= count << (16 * k)
        words.append(word)
    return words


def unpack_counts(words):
    return [(word >> (16 * k)) & 0xFFFF for word in words for k in range(4)]


def summary_fields(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFFFF, word >> 40


def summary_word(sequences, input_bytes, literal_bytes):
    return sequences | input_bytes << 16 | literal_bytes << 40


def merge_slots(group, segment):
    counts = [saturate(a + b) for a, b in zip(unpack_counts(group[:SUMMARY_WORD]),
                                              unpack_counts(segment[:SUMMARY_WORD]))]
    fields = [a + b for a, b in zip(summary_fields(group[SUMMARY_WORD]),
                                    summary_fields(segment[SUMMARY_WORD]))]
    return pack_counts(counts) + [summary_word(*fields)]


# Prices

def alphabet_price(counts, h0, h1):
    total = sum(counts)
    nonzero = sum(1 for c in counts if c)
    return x_log2(total) - sum(x_log2(c) for c in counts) + h0 + h1 * nonzero


def price(slot, fmt):
    literals = unpack_counts(slot[:64])
    codes = unpack_counts(slot[64:SUMMARY_WORD])
    if fmt == ZSTD:
        total = alphabet_price(literals, *ZSTD_LITERAL_HEADER)
        for first, end, h0, h1 in ZSTD_CODE_ALPHABETS:
            total += alphabet_price(codes[first:end], h0, h1)
        return total

    # The end-of-block symbol has a count of 1 in every partition
    litlen = literals + [1] + codes[:OF_BASE]
    return (alphabet_price(litlen, *DEFLATE_LITLEN_HEADER)
            + alphabet_price(codes[OF_BASE:], *DEFLATE_DISTANCE_HEADER))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class Segment:
    def __init__(self):
        self.lanes = [[0] * 256 for _ in range(4)]
        self.codes = [0] * CODE_INDICES
        self.sequences = 0
        self.input_bytes = 0
        self.literal_bytes = 0

    def count_byte(self, lane, byte):
        self.lanes[lane][byte] = saturate(self.lanes[lane][byte] + 1)

    def count_code(self, index):
        self.codes[index] = saturate(self.codes[index] + 1)

    def literal_counts(self):
        return [saturate(sum(lane[b] for lane in self.lanes)) for b in range(256)]

    def drain(self):
        summary = summary_word(self.sequences, self.input_bytes, self.literal_bytes)
        return pack_counts(self.literal_counts()) + pack_counts(self.codes) + [summary]


class SuperBlock:
    def __init__(self, fmt):
        self.format = fmt
        self.segments = []
        self.slots = []
        self.records = []
        self.segment_last = []
        self.margin = 0
        self.passes = []
        self.store = []
        self.mask = 0


def decide(block, margin):
    block.margin = margin
    block.store = [list(slot) for slot in block.slots]
    g = 0
    price_group = price(block.store[0], block.format)
    block.passes.append({"price_group": price_group})

    for s in range(1, len(block.store)):
        merged = merge_slots(block.store[g], block.store[s])
        price_segment = price(block.store[s], block.format)
        price_merged = price(merged, block.format)
        group_input = summary_fields(block.store[g][SUMMARY_WORD])[1]
        segment_input = summary_fields(block.store[s][SUMMARY_WORD])[1]
        fits = block.format == DEFLATE or group_input + segment_input <= ZSTD_BLOCK_BYTES
        take = price_merged < price_group + price_segment + margin and fits
        block.passes.append({"price_group": price_group, "price_segment": price_segment,
                             "price_merged": price_merged, "merged": int(take)})

        # Slot g takes the merged histogram on both outcomes
        block.store[g] = merged
        if take:
            price_group = price_merged
        else:
            block.mask |= 1 << (s - 1)
            g = s
            price_group = price_segment

    block.mask |= 1 << (len(block.store) - 1)


class BlockSplitter:
    def __init__(self):
        self.control_format = ZSTD
        self.margin = 0
        self.inject_armed = False
        self.stream_open = False
        self.stream_format = ZSTD
        self.pending = 0
        self.segment = Segment()
        self.block = None
        self.blocks = []
        self.output = []
        self.counters = dict.fromkeys(["SEQ_IN", "SEQ_OUT", "LIT_BYTES", "SUPER_BLOCKS",
                                       "PARTITIONS", "PARITY_ERRORS", "PROTOCOL_ERRORS"], 0)

    # Register writes

    def write_control(self, fmt):
        self.control_format = fmt

    def write_margin(self, value):
        self.margin = signed32(value)

    def arm_inject(self):
        self.inject_armed = True

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # Match-finder beat

    def beat(self, seq=None, lanes=(None, None, None, None), last=False):
        """seq is (ll, ml, offset, repeat) or None, lanes holds a byte or None per lane."""
        if not self.stream_open:
            self.stream_open = True
            self.stream_format = self.control_format
            self.block = SuperBlock(self.stream_format)

        valid = [(lane, byte) for lane, byte in enumerate(lanes) if byte is not None]
        lane_mask = sum(1 << lane for lane, _ in valid)
        error = lane_mask not in (0b0000, 0b0001, 0b0011, 0b0111, 0b1111)
        if last and seq is None:
            error = True
            last = False

        if seq is None:
            own = 0
        else:
            own = seq[0] - self.pending
            if own < 0 or own > len(valid):
                error = True
            own = max(0, min(own, len(valid)))

        for lane, byte in valid[:own]:
            self.segment.count_byte(lane, byte)
        self.count("LIT_BYTES", own)

        rest = valid[own:]
        if seq is None:
            self.pending += len(valid)
        else:
            error |= self.accept(seq, last)
            self.pending = len(rest)

        if last:
            error |= bool(rest)
            self.pending = 0
            self.stream_open = False
        else:
            for lane, byte in rest:
                self.segment.count_byte(lane, byte)
            self.count("LIT_BYTES", len(rest))

        if error:
            self.count("PROTOCOL_ERRORS")

    def accept(self, seq, last):
        ll, ml, offset, repeat = seq
        fmt = self.stream_format
        error = fmt == ZSTD and ll + ml > ZSTD_SEQUENCE_BYTES
        codes = (0, 0, 0)
        if ml == 0:
            error |= not last
        elif fmt == ZSTD:
            codes = (zstd_ll_code(ll), zstd_ml_code(ml), zstd_of_code(offset, repeat))
            error |= ml < 3
        else:
            codes = (0, deflate_length_code(ml), deflate_distance_code(offset))
            error |= ml < 3 or ml > DEFLATE_MAX_LENGTH
            error |= offset == 0 or offset > DEFLATE_MAX_DISTANCE

        # Record
        data = ll | ml << 17 | offset << 34 | repeat << 56
        data |= codes[0] << 58 | codes[1] << 64 | codes[2] << 70 | int(last) << 75
        low = data & WORD_DATA
        high = data >> 38
        p0 = parity(low) ^ int(self.inject_armed)
        p1 = parity(high)
        self.inject_armed = False
        self.block.records.append((p1 << 38 | high) << 39 | p0 << 38 | low)
        self.count("SEQ_IN")

        # Counts
        segment = self.segment
        if ml != 0:
            if fmt == ZSTD:
                segment.count_code(LL_BASE + codes[0])
            segment.count_code(ML_BASE + codes[1])
            segment.count_code(OF_BASE + codes[2])
        segment.sequences += 1
        segment.input_bytes += ll + ml
        segment.literal_bytes += ll

        # Segment and super-block close
        full = segment.sequences == SEGMENT_SEQUENCES or segment.input_bytes >= SEGMENT_INPUT_BYTES
        if full or last:
            self.block.segments.append(segment)
            self.block.slots.append(segment.drain())
            self.block.segment_last.append(len(self.block.records) - 1)
            self.segment = Segment()
            if len(self.block.segments) == SEGMENTS_PER_SUPER_BLOCK or last:
                self.close_block()
        return error

    def close_block(self):
        block = self.block
        self.count("SUPER_BLOCKS")
        decide(block, self.margin)
        ends = {last for s, last in enumerate(block.segment_last) if block.mask >> s & 1}
        for index, record in enumerate(block.records):
            word0 = record & ((1 << 39) - 1)
            word1 = record >> 39
            parity_error = parity(word0) | parity(word1)
            partition_end = int(index in ends)
            self.output.append(parity_error << 79 | partition_end << 78 | record)
            self.count("SEQ_OUT")
            self.count("PARTITIONS", partition_end)
            self.count("PARITY_ERRORS", parity_error)
        self.blocks.append(block)
        self.block = SuperBlock(self.stream_format)

    # Results by name

    def results(self):
        out = dict(self.counters)
        records = [r for block in self.blocks for r in block.records]
        for n, record in enumerate(records):
            data = record & WORD_DATA | (record >> 39 & WORD_DATA) << 38
            key = f"rec.{n}"
            out[key] = record
            out[key + ".ll_code"] = data >> 58 & 63
            out[key + ".ml_code"] = data >> 64 & 63
            out[key + ".of_code"] = data >> 70 & 31
            out[key + ".end"] = data >> 75 & 1
            out[key + ".p0"] = record >> 38 & 1
            out[key + ".p1"] = record >> 77 & 1
        for n, word in enumerate(self.output):
            out[f"ec.{n}"] = word
            out[f"ec.{n}.partition_end"] = word >> 78 & 1
            out[f"ec.{n}.parity_error"] = word >> 79 & 1

        for j, block in enumerate(self.blocks):
            base = f"sb.{j}"
            out[base + ".format"] = block.format
            out[base + ".records"] = len(block.records)
            out[base + ".segments"] = len(block.segments)
            out[base + ".margin"] = block.margin
            out[base + ".mask"] = block.mask
            for s, segment in enumerate(block.segments):
                seg = f"{base}.seg.{s}"
                for b, count in enumerate(segment.literal_counts()):
                    out[f"{seg}.lit.{b}"] = count
                for i, count in enumerate(segment.codes):
                    out[f"{seg}.code.{i}"] = count
                out[seg + ".sequences"] = segment.sequences
                out[seg + ".input_bytes"] = segment.input_bytes
                out[seg + ".literal_bytes"] = segment.literal_bytes
                for w in range(SLOT_WORDS):
                    out[f"{base}.slot.{s}.{w}"] = block.slots[s][w]
                    out[f"{base}.store.{s}.{w}"] = block.store[s][w]
            for s, prices in enumerate(block.passes):
                for name, value in prices.items():
                    out[f"{base}.pass.{s}.{name}"] = value
        return out


# Case files

FUNCTIONS = {
    "T": lambda m: LOG_TABLE[m],
    "L": log2_fixed,
    "F": x_log2,
    "zstd_ll_code": zstd_ll_code,
    "zstd_ml_code": zstd_ml_code,
    "zstd_of_code": zstd_of_code,
    "deflate_length_code": deflate_length_code,
    "deflate_distance_code": deflate_distance_code,
}

FORMATS = {"zstd": ZSTD, "deflate": DEFLATE}


class CaseError(Exception):
    pass


def parse_beat(tokens):
    seq = None
    lanes = [None] * 4
    last = False
    times = 1
    for token in tokens:
        if token.startswith("seq="):
            fields = [int(v, 0) for v in token[4:].split(",")]
            if len(fields) != 4:
                raise CaseError(f"seq needs four fields: {token}")
            seq = tuple(fields)
        elif token.startswith("lit="):
            entries = token[4:].split(",")
            if len(entries) > 4:
                raise CaseError(f"more than four lanes: {token}")
            for lane, entry in enumerate(entries):
                lanes[lane] = None if entry == "-" else int(entry, 16)
        elif token == "last":
            last = True
        elif token.startswith("x"):
            times = int(token[1:])
        else:
            raise CaseError(f"unknown beat field {token}")
    return seq, lanes, last, times


def load_case(path):
    """Returns the stimulus as a nested list of steps and the expectations in file order."""
    root = []
    stack = [(root, 1)]
    expectations = []
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        word, args = tokens[0], tokens[1:]
        steps = stack[-1][0]
        try:
            if word == "beat":
                steps.append(("beat",) + parse_beat(args))
            elif word == "control":
                steps.append(("control", FORMATS[args[0]]))
            elif word == "margin":
                steps.append(("margin", int(args[0], 0)))
            elif word == "inject":
                steps.append(("inject",))
            elif word == "repeat":
                body = []
                steps.append(("repeat", int(args[0]), body))
                stack.append((body, number))
            elif word == "end":
                if len(stack) == 1:
                    raise CaseError("end without repeat")
                stack.pop()
            elif word == "expect":
                expectations.append((number, args[0], int(args[1], 0)))
            else:
                raise CaseError(f"unknown command {word}")
        except (CaseError, IndexError, KeyError, ValueError) as exc:
            raise CaseError(f"{path}:{number}: {exc}") from None
    if len(stack) > 1:
        raise CaseError(f"{path}:{stack[-1][1]}: repeat without end")
    return root, expectations


def run_steps(model, steps):
    for step in steps:
        kind = step[0]
        if kind == "beat":
            _, seq, lanes, last, times = step
            for _ in range(times):
                model.beat(seq, lanes, last)
        elif kind == "control":
            model.write_control(step[1])
        elif kind == "margin":
            model.write_margin(step[1])
        elif kind == "inject":
            model.arm_inject()
        else:
            for _ in range(step[1]):
                run_steps(model, step[2])


def evaluate(key, results):
    if key.endswith(")") and "(" in key:
        name, args = key[:-1].split("(", 1)
        if name not in FUNCTIONS:
            raise KeyError(key)
        return FUNCTIONS[name](*[int(a, 0) for a in args.split(",")])
    return results[key]


def run_case(path):
    steps, expectations = load_case(path)
    model = BlockSplitter()
    run_steps(model, steps)
    return model, expectations


def check(paths):
    files = []
    for path in map(pathlib.Path, paths):
        files += sorted(path.glob("*.case")) if path.is_dir() else [path]
    if not files:
        print("FAIL no case files found")
        return 1

    failed = 0
    for path in files:
        misses = []
        try:
            model, expectations = run_case(path)
            results = model.results()
            if not expectations:
                misses.append("case has no expectations")
            for number, key, expected in expectations:
                try:
                    got = evaluate(key, results)
                except (KeyError, IndexError, ValueError, TypeError):
                    misses.append(f"line {number}: no result named {key}")
                    continue
                if got != expected:
                    misses.append(f"line {number}: {key} expected {expected} ({expected:#x}) got {got} ({got:#x})")
        except CaseError as exc:
            misses.append(str(exc))
        if misses:
            failed += 1
            print(f"FAIL {path.name}")
            for miss in misses:
                print(f"  {miss}")
        else:
            print(f"PASS {path.name} ({len(expectations)} expectations)")

    print(f"{len(files) - failed} of {len(files)} cases pass")
    return 1 if failed else 0


def dump(path):
    model, _ = run_case(path)
    for key, value in model.results().items():
        if value or key.isupper():
            print(f"{key} {value:#x}" if value > 0xFFFF else f"{key} {value}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bsu_model")
    parser.add_argument("--check", action="store_true", help="compare every case with its expectations")
    parser.add_argument("paths", nargs="+", help="case files, or folders of *.case files")
    args = parser.parse_args(argv)
    if args.check:
        return check(args.paths)
    for path in args.paths:
        dump(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
