"""Bobolink-MPE reference model"""

import os
import re
from fractions import Fraction
from functools import lru_cache

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

FORMAT_FP16 = 0
FORMAT_INT8 = 1
INDEX_FOUR_BIT = 0
INDEX_TWO_BIT = 1

OPCODE_ACC = 0
OPCODE_DRAIN = 1
OPCODE_LOAD = 2
OPCODE_RESERVED = 3

PARTITIONS = 8
CODEBOOKS = 64
ENTRIES = 16
ROWS = 32

PARAMS_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "rtl", "mpe_params.vh")


def read_lanes(path=PARAMS_PATH):
    with open(path) as params:
        for line in params:
            match = re.match(r"\s*`define\s+MPE_LANES\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError("MPE_LANES not defined in " + path)


# Number formats

def fp16_is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x03FF) != 0


def fp16_is_infinity(bits):
    return (bits & 0x7FFF) == 0x7C00


@lru_cache(maxsize=None)
def fp16_value(bits):
    sign = -1 if bits & 0x8000 else 1
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x03FF
    if exponent == 0:
        return Fraction(sign * mantissa, 1 << 24)
    return scaled_fraction(sign * (mantissa | 0x0400), exponent - 25)


def scaled_fraction(integer, power):
    """integer * 2^power as an exact fraction."""
    if power >= 0:
        return Fraction(integer << power)
    return Fraction(integer, 1 << -power)


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_infinity(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp32_value(bits):
    sign = -1 if bits & 0x80000000 else 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x007FFFFF
    if exponent == 0:
        return scaled_fraction(sign * mantissa, -149)
    return scaled_fraction(sign * (mantissa | 0x00800000), exponent - 150)


def round_fp32(value):
    """Round an exact nonzero rational to FP32 bits, nearest even."""
    sign = 0x80000000 if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # find exponent with 2^e <= magnitude < 2^(e+1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if scaled_fraction(denominator, exponent) > numerator:
        exponent -= 1
    exponent = max(exponent, -126)

    # round the significand to 24 bits
    shift = 23 - exponent
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    significand, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    if exponent > 127:
        return sign | POSITIVE_INFINITY
    if significand < 1 << 23:
        return sign | significand
    return sign | ((exponent + 127) << 23) | (significand - (1 << 23))


# Lane arithmetic

# Keep recent results, because the long scenarios repeat one input in many rows and columns
@lru_cache(maxsize=1 << 16)
def lane_fp16(a0, a1, w0, w1, acc, zero):
    """One FP16 lane result: RNE_FP32(a0*w0 + a1*w1 + acc)."""
    operands = [a0, a1, w0, w1]
    if any(fp16_is_nan(bits) for bits in operands):
        return CANONICAL_NAN
    if not zero and fp32_is_nan(acc):
        return CANONICAL_NAN

    # classify each term as (value, negative sign, infinite)
    terms = []
    for activation, weight in ((a0, w0), (a1, w1)):
        negative = bool((activation ^ weight) & 0x8000)
        infinite = fp16_is_infinity(activation) or fp16_is_infinity(weight)
        if infinite:
            if (activation & 0x7FFF) == 0 or (weight & 0x7FFF) == 0:
                return CANONICAL_NAN
            terms.append((None, negative, True))
        else:
            terms.append((fp16_value(activation) * fp16_value(weight), negative, False))
    if zero:
        terms.append((Fraction(0), True, False))
    elif fp32_is_infinity(acc):
        terms.append((None, bool(acc & 0x80000000), True))
    else:
        terms.append((fp32_value(acc), bool(acc & 0x80000000), False))

    # infinities decide alone
    infinite_signs = {negative for _, negative, infinite in terms if infinite}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return NEGATIVE_INFINITY if infinite_signs.pop() else POSITIVE_INFINITY

    # exact sum, rounded once
    total = sum(value for value, _, _ in terms)
    if total == 0:
        every_negative_zero = all(value == 0 and negative for value, negative, _ in terms)
        return 0x80000000 if every_negative_zero else 0
    return round_fp32(total)


def signed_byte(bits):
    byte = bits & 0xFF
    return byte - 256 if byte & 0x80 else byte


def lane_int8(a0, a1, w0, w1, acc, zero):
    """One INT8 lane result: acc + a0*w0 + a1*w1 modulo 2^32."""
    total = 0 if zero else acc
    total += signed_byte(a0) * signed_byte(w0) + signed_byte(a1) * signed_byte(w1)
    return total & 0xFFFFFFFF


def lane(format, a0, a1, w0, w1, acc, zero):
    if format == FORMAT_INT8:
        return lane_int8(a0, a1, w0, w1, acc, zero)
    return lane_fp16(a0, a1, w0, w1, acc, zero)


# Command encoding

def encode_acc(tile, steps, codebook, overwrite=0):
    assert 1 <= steps <= 256 and 0 <= codebook < CODEBOOKS
    return OPCODE_ACC | tile << 2 | overwrite << 3 | (steps - 1) << 4 | codebook << 12


def encode_drain(tile):
    return OPCODE_DRAIN | tile << 2


def encode_load(partition, address, words):
    assert 1 <= words <= 64 and 0 <= partition < PARTITIONS
    return OPCODE_LOAD | partition << 2 | address << 5 | (words - 1) << 11


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Registers

CTRL_ADDRESS = 0x000
STATUS_ADDRESS = 0x004
ID_ADDRESS = 0x008
ID_BASE = 0x4D500000
CTRL_FIELDS = 0x7
CTRL_FORMAT_AND_WIDTH = 0x6
REVISIONS = (0, 1)


class Registers:
    """Core side of the APB registers at one metal revision."""

    def __init__(self, revision=0, lanes=None):
        if revision not in REVISIONS:
            raise ValueError("metal revision %r, expected one of %s" % (revision, REVISIONS))
        self.revision = revision
        self.lanes = read_lanes() if lanes is None else lanes
        self.reset()

    def reset(self):
        self.ctrl = 0

    def identity(self):
        return ID_BASE | self.revision << 8 | self.lanes

    def ctrl_write_fails(self, value, busy):
        # Revision 0 refuses every CTRL write while busy. Revision 1 refuses
        # only a write that would change format or index width.
        if not busy:
            return False
        if self.revision == 0:
            return True
        return (value ^ self.ctrl) & CTRL_FORMAT_AND_WIDTH != 0

    def write(self, address, value, busy):
        """Return True when the write completes with PSLVERR."""
        if address == CTRL_ADDRESS:
            if self.ctrl_write_fails(value, busy):
                return True
            self.ctrl = value & CTRL_FIELDS
            return False
        return address not in (STATUS_ADDRESS, ID_ADDRESS)

    def read(self, address, status=0):
        """Return (data, PSLVERR) of a read, given STATUS bits 3:0."""
        if address == CTRL_ADDRESS:
            return self.ctrl, False
        if address == STATUS_ADDRESS:
            return status & 0xF, False
        if address == ID_ADDRESS:
            return self.identity(), False
        return 0, True

    def enabled(self):
        return self.ctrl & 1 == 1


# Engine

class Engine:
    """Stream-level model: commands and operand beats in, result beats out."""

    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.columns = 8 * self.lanes
        self.tiles = [[[0] * self.columns for _ in range(ROWS)] for _ in range(2)]
        self.reset()

    def reset(self):
        """Core reset: tile flags clear, codebook contents unknown."""
        self.written = [False, False]
        self.codebooks = [[None] * CODEBOOKS for _ in range(PARTITIONS)]

    def run(self, format, index_width, commands, operands):
        """Return (result beats as (data, last), cmd_done tiles)."""
        self.format = format
        self.index_width = index_width
        self.operands = list(operands)
        self.position = 0
        results = []
        done = []
        for command in commands:
            opcode = field(command, 0, 2)
            if opcode == OPCODE_ACC:
                self.accumulate(command)
                done.append(field(command, 2, 1))
            elif opcode == OPCODE_DRAIN:
                results.extend(self.drain(field(command, 2, 1)))
            elif opcode == OPCODE_LOAD:
                self.load(command)
        if self.position != len(self.operands):
            raise ValueError("%d operand beats left over" % (len(self.operands) - self.position))
        return results, done

    def next_beat(self):
        if self.position >= len(self.operands):
            raise ValueError("operand stream ends early")
        beat = self.operands[self.position]
        self.position += 1
        return beat

    def load(self, command):
        partition = field(command, 2, 3)
        address = field(command, 5, 6)
        for _ in range(field(command, 11, 6) + 1):
            word = self.next_beat()
            self.codebooks[partition][address] = [field(word, 16 * entry, 16) for entry in range(ENTRIES)]
            address = (address + 1) % CODEBOOKS

    def weights(self, codebook, indices):
        """Look up W[k][j] for every column from a list of (k, j) indices."""
        weights = [[0] * self.columns for _ in range(2)]
        for column in range(self.columns):
            entries = self.codebooks[column % PARTITIONS][codebook]
            if entries is None:
                raise ValueError("codebook %d of partition %d is not loaded" % (codebook, column % PARTITIONS))
            for k in range(2):
                weights[k][column] = entries[indices[k][column]]
        return weights

    def accumulate(self, command):
        tile = field(command, 2, 1)
        overwrite = field(command, 3, 1) or not self.written[tile]
        steps = field(command, 4, 8) + 1
        codebook = field(command, 12, 6)
        self.written[tile] = True

        index_beat = 0
        for step in range(steps):
            # unpack indices
            if self.index_width == INDEX_FOUR_BIT:
                index_beat = self.next_beat()
                indices = [[field(index_beat, 4 * (2 * column + k), 4) for column in range(self.columns)]
                           for k in range(2)]
            else:
                if step % 2 == 0:
                    index_beat = self.next_beat()
                half = field(index_beat, 128 * (step % 2), 128)
                indices = [[field(half, 2 * (2 * column + k), 2) for column in range(self.columns)]
                           for k in range(2)]
            weights = self.weights(codebook, indices)

            # apply four activation beats, eight rows each
            zero = overwrite and step == 0
            for beat_number in range(4):
                beat = self.next_beat()
                for r in range(8):
                    row = 8 * beat_number + r
                    a0 = field(beat, 32 * r, 16)
                    a1 = field(beat, 32 * r + 16, 16)
                    accumulators = self.tiles[tile][row]
                    for column in range(self.columns):
                        accumulators[column] = lane(self.format, a0, a1, weights[0][column],
                                                    weights[1][column], accumulators[column], zero)

    def drain(self, tile):
        beats = []
        for row in range(ROWS):
            for lane_number in range(self.lanes):
                data = 0
                if self.written[tile]:
                    for p in range(8):
                        data |= self.tiles[tile][row][8 * lane_number + p] << (32 * p)
                last = row == ROWS - 1 and lane_number == self.lanes - 1
                beats.append((data, int(last)))
        return beats


# Scenario files

def read_scenarios(path):
    """Parse a scenario file into its lanes value and a list of records."""
    lanes = None
    scenarios = []
    current = None
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "lanes":
                lanes = int(words[1])
            elif keyword == "reset":
                scenarios.append({"reset": True})
            elif keyword == "config":
                current = {"format": int(words[1]), "index_width": int(words[2]),
                           "commands": [], "operands": [], "results": [], "done": []}
            elif keyword == "cmd":
                current["commands"].append(int(words[1], 16))
            elif keyword == "op":
                current["operands"].append(int(words[1], 16))
            elif keyword == "res":
                current["results"].append((int(words[1], 16), int(words[2])))
            elif keyword == "done":
                current["done"].append(int(words[1]))
            elif keyword == "end":
                scenarios.append(current)
                current = None
            else:
                raise ValueError("%s: unknown record %s" % (path, keyword))
    return lanes, scenarios


def check_scenario_file(path):
    """Replay a scenario file through the engine and count mismatches."""
    lanes, scenarios = read_scenarios(path)
    engine = Engine(lanes)
    mismatches = 0
    for scenario in scenarios:
        if scenario.get("reset"):
            engine.reset()
            continue
        results, done = engine.run(scenario["format"], scenario["index_width"],
                                   scenario["commands"], scenario["operands"])
        if results != scenario["results"] or done != scenario["done"]:
            mismatches += 1
    return len([s for s in scenarios if not s.get("reset")]), mismatches
