#!/usr/bin/env python3
"""nr_demosaic reference model"""

import argparse
import sys

WIDTH_MIN = 8
WIDTH_MAX = 1536
HEIGHT_MIN = 8
HEIGHT_MAX = 2047
PIXEL_MAX = 1023

CANDIDATES_DEFAULT = 8
CANDIDATES_MIN = 4
CANDIDATES_MAX = 8

# candidate patch offsets (dy, dx) in priority order
CANDIDATE_OFFSETS = [
    (0, -2), (0, 2), (-2, 0), (2, 0),
    (-2, -2), (-2, 2), (2, -2), (2, 2),
]
LEFT = 0

# CFA phases
RGGB = 0
GRBG = 1
GBRG = 2
BGGR = 3
CFA_NAMES = {RGGB: "RGGB", GRBG: "GRBG", GBRG: "GBRG", BGGR: "BGGR"}

# centre colour codes
RED = 0
GREEN_RED_ROW = 1
GREEN_BLUE_ROW = 2
BLUE = 3

DIAGONALS = [(-1, -1), (-1, 1), (1, -1), (1, 1)]
NEIGHBOURS = [(a, b) for a in (-1, 0, 1) for b in (-1, 0, 1)]

SETTINGS_WORDS = 22


# default tables

def default_noise_table():
    return [64] * 16


def default_exp_table():
    # Keep the table as literal integers because a float formula can round
    # differently on another host; the self-test checks it against the formula.
    head = [255, 214, 180, 152, 128, 107, 90, 76, 64, 54, 45, 38, 32, 27, 23,
            19, 16, 13, 11, 9, 8, 7, 6, 5, 4, 3, 3, 2, 2, 2, 1, 1, 1, 1, 1, 1]
    return head + [0] * (64 - len(head))


# settings registers

class Settings:
    def __init__(self, cfa=RGGB, nr_enable=True, width=1280, height=960,
                 noise=None, exp=None):
        self.cfa = cfa
        self.nr_enable = nr_enable
        self.width = width
        self.height = height
        self.noise = list(noise) if noise is not None else default_noise_table()
        self.exp = list(exp) if exp is not None else default_exp_table()

    @classmethod
    def from_words(cls, words):
        if len(words) != SETTINGS_WORDS:
            raise ValueError("settings need %d words, got %d"
                             % (SETTINGS_WORDS, len(words)))
        ctrl, size = words[0], words[1]
        width = min(WIDTH_MAX, max(WIDTH_MIN, size & 0x7FF))
        height = max(HEIGHT_MIN, (size >> 16) & 0x7FF)
        return cls(cfa=ctrl & 3,
                   nr_enable=bool((ctrl >> 2) & 1),
                   width=width,
                   height=height,
                   noise=unpack_bytes(words[2:6]),
                   exp=unpack_bytes(words[6:22]))

    def to_words(self):
        ctrl = self.cfa | (int(self.nr_enable) << 2)
        size = self.width | (self.height << 16)
        return [ctrl, size] + pack_bytes(self.noise) + pack_bytes(self.exp)

    def copy(self):
        return Settings(self.cfa, self.nr_enable, self.width, self.height,
                        self.noise, self.exp)


def unpack_bytes(words):
    return [(word >> (8 * j)) & 0xFF for word in words for j in range(4)]


def pack_bytes(entries):
    words = []
    for i in range(0, len(entries), 4):
        group = entries[i:i + 4]
        words.append(sum(value << (8 * j) for j, value in enumerate(group)))
    return words


# register map

CTRL = 0x000
SIZE = 0x004
UPDATE = 0x008
STATUS = 0x00C
NOISE_BASE = 0x100
EXP_BASE = 0x200

OKAY = "OKAY"
ERROR = "ERROR"

# sticky error bits in STATUS
SHORT_LINE = 8
LONG_LINE = 9
SHORT_FRAME = 10
LONG_FRAME = 11
SOF_FLUSH = 12
ERROR_NAMES = {SHORT_LINE: "SHORT_LINE", LONG_LINE: "LONG_LINE",
               SHORT_FRAME: "SHORT_FRAME", LONG_FRAME: "LONG_FRAME",
               SOF_FLUSH: "SOF_FLUSH"}


def staging_word(offset):
    if offset == CTRL:
        return 0
    if offset == SIZE:
        return 1
    if offset % 4:
        return None
    if NOISE_BASE <= offset < NOISE_BASE + 16:
        return 2 + (offset - NOISE_BASE) // 4
    if EXP_BASE <= offset < EXP_BASE + 64:
        return 6 + (offset - EXP_BASE) // 4
    return None


# settings control

class Control:
    """Settings registers, update request and sticky errors, event by event.

    The handshake has no timing here, so pending falls at the start of frame
    that takes the update.
    """

    def __init__(self):
        self.staging = Settings()
        self.active = Settings()
        self.pending = False
        self.sticky = 0

    def write(self, offset, word, events=()):
        response = self._write(offset, word)

        # Apply same-cycle error events after a STATUS clear, so the event
        # wins and the bit stays set.
        for event in events:
            self.error(event)
        return response

    def _write(self, offset, word):
        index = staging_word(offset)
        if index is not None:
            if self.pending:
                return ERROR
            words = self.staging.to_words()
            words[index] = word & 0xFFFFFFFF
            self.staging = Settings.from_words(words)
            return OKAY
        if offset == UPDATE:
            if self.pending:
                return ERROR
            if word & 1:
                self.pending = True
            return OKAY
        if offset == STATUS:
            self.sticky &= ~word
            return OKAY
        return ERROR

    def read(self, offset):
        index = staging_word(offset)
        if index is not None:
            return OKAY, self.staging.to_words()[index]
        if offset == UPDATE:
            return OKAY, int(self.pending)
        if offset == STATUS:
            # Core in reset and frame active are levels between events and
            # read 0 here.
            return OKAY, int(self.pending) | self.sticky
        return ERROR, 0

    def error(self, event):
        if event not in ERROR_NAMES:
            raise ValueError("no sticky error bit %r" % (event,))
        self.sticky |= 1 << event

    def start_of_frame(self, lines_received=None, flushing=False):
        # abandon the frame in flight
        if lines_received is not None:
            if lines_received < self.active.height:
                self.error(SHORT_FRAME)
            elif flushing:
                self.error(SOF_FLUSH)

        # take a pending update
        if self.pending:
            self.active = self.staging.copy()
            self.pending = False
        return self.active.copy()

    def reset(self, core=False, fabric=False):
        if not (core or fabric):
            raise ValueError("reset needs the core, the fabric or both")

        # clear the fabric side
        if fabric:
            self.staging = Settings()
            self.pending = False
            self.sticky = 0

        # reset the active copy only with both pins low
        if core and fabric:
            self.active = Settings()

    def sticky_names(self):
        return [ERROR_NAMES[bit] for bit in sorted(ERROR_NAMES)
                if self.sticky >> bit & 1]


# border mirroring

def mirror(index, size):
    if index < 0:
        return -index
    if index > size - 1:
        return 2 * (size - 1) - index
    return index


def window(frame, y, x, radius):
    height = len(frame)
    width = len(frame[0])
    values = {}
    for i in range(-radius, radius + 1):
        row = frame[mirror(y + i, height)]
        for j in range(-radius, radius + 1):
            values[i, j] = row[mirror(x + j, width)]
    return values


# noise reduction

def patch_distance(p, dy, dx):
    return sum(abs(p[a, b] - p[dy + a, dx + b]) for a, b in NEIGHBOURS)


def noise_scale(p, noise):
    return noise[p[0, 0] >> 6]


def candidate_weight(distance, scale, exp):
    index = min(63, (distance * scale) >> 8)
    return exp[index]


def nr_weights(p, settings, candidates):
    scale = noise_scale(p, settings.noise)
    weights = []
    for dy, dx in CANDIDATE_OFFSETS[:candidates]:
        distance = patch_distance(p, dy, dx)
        weights.append(candidate_weight(distance, scale, settings.exp))
    return settings.exp[0], weights


def weight_sums(p, centre_weight, weights):
    total = centre_weight + sum(weights)
    numerator = centre_weight * p[0, 0]
    for k, weight in enumerate(weights):
        if k != LEFT:
            dy, dx = CANDIDATE_OFFSETS[k]
            numerator += weight * p[dy, dx]
    return total, numerator, weights[LEFT]


def reciprocal(total):
    exponent = total.bit_length() - 1
    normalized = total << (11 - exponent)
    return exponent, ((1 << 24) - 1) // normalized


def normalized_coefficients(total, numerator, left_weight):
    exponent, scaled_reciprocal = reciprocal(total)
    offset = (numerator * scaled_reciprocal) >> exponent
    gain = (left_weight * scaled_reciprocal) >> exponent
    return offset, gain


def loop_coefficients(p, settings, candidates):
    if not settings.nr_enable:
        return p[0, 0] << 13, 0
    centre_weight, weights = nr_weights(p, settings, candidates)
    total, numerator, left_weight = weight_sums(p, centre_weight, weights)
    if total == 0:
        return p[0, 0] << 13, 0
    return normalized_coefficients(total, numerator, left_weight)


def loop_step(offset, gain, previous):
    return min(PIXEL_MAX, (offset + gain * previous + 4096) >> 13)


def denoise_frame(raw, settings, candidates=CANDIDATES_DEFAULT):
    height = len(raw)
    width = len(raw[0])
    denoised = []
    for y in range(height):
        row = []
        last = [0, 0]
        for x in range(width):
            p = window(raw, y, x, 3)
            offset, gain = loop_coefficients(p, settings, candidates)

            # seed each parity from the raw mirrored pixel two to the left
            previous = p[0, -2] if x < 2 else last[x & 1]

            result = loop_step(offset, gain, previous)
            last[x & 1] = result
            row.append(result)
        denoised.append(row)
    return denoised


# CFA layout

def sample_colour(y, x, cfa):
    xo = cfa & 1
    yo = (cfa >> 1) & 1
    return [["R", "G"], ["G", "B"]][(y + yo) % 2][(x + xo) % 2]


def centre_code(y, x, cfa):
    colour = sample_colour(y, x, cfa)
    if colour == "R":
        return RED
    if colour == "B":
        return BLUE
    if sample_colour(y, x + 1, cfa) == "R":
        return GREEN_RED_ROW
    return GREEN_BLUE_ROW


# demosaic

def clip(value):
    return min(PIXEL_MAX, max(0, value))


def gradients(q):
    horizontal = {}
    vertical = {}
    for a, b in NEIGHBOURS:
        horizontal[a, b] = abs(q[a, b - 1] - q[a, b + 1])
        vertical[a, b] = abs(q[a - 1, b] - q[a + 1, b])
    return horizontal, vertical


def is_horizontal(q):
    horizontal, vertical = gradients(q)
    votes_h = sum(1 for k in NEIGHBOURS if horizontal[k] < vertical[k])
    votes_v = sum(1 for k in NEIGHBOURS if vertical[k] < horizontal[k])
    if votes_h != votes_v:
        return votes_h > votes_v
    return horizontal[0, 0] <= vertical[0, 0]


def green_along(q, horizontal):
    if horizontal:
        value = (2 * (q[0, -1] + q[0, 1]) + 2 * q[0, 0]
                 - q[0, -2] - q[0, 2])
    else:
        value = (2 * (q[-1, 0] + q[1, 0]) + 2 * q[0, 0]
                 - q[-2, 0] - q[2, 0])
    return clip((value + 2) >> 2)


def green_estimate(q, a, b):
    return (q[a - 1, b] + q[a + 1, b] + q[a, b - 1] + q[a, b + 1] + 2) >> 2


def colour_difference(q, positions):
    return sum(q[a, b] - green_estimate(q, a, b) for a, b in positions)


def diagonal_colour(q, green):
    return clip(green + ((colour_difference(q, DIAGONALS) + 2) >> 2))


def pair_colour(q, green, positions):
    return clip(green + ((colour_difference(q, positions) + 1) >> 1))


def demosaic_pixel(q, code):
    if code == RED or code == BLUE:
        green = green_along(q, is_horizontal(q))
        other = diagonal_colour(q, green)
        if code == RED:
            return q[0, 0], green, other
        return other, green, q[0, 0]

    green = q[0, 0]
    row_colour = pair_colour(q, green, [(0, -1), (0, 1)])
    column_colour = pair_colour(q, green, [(-1, 0), (1, 0)])
    if code == GREEN_RED_ROW:
        return row_colour, green, column_colour
    return column_colour, green, row_colour


def demosaic_frame(frame, cfa):
    height = len(frame)
    width = len(frame[0])
    rgb = []
    for y in range(height):
        row = []
        for x in range(width):
            q = window(frame, y, x, 2)
            row.append(demosaic_pixel(q, centre_code(y, x, cfa)))
        rgb.append(row)
    return rgb


# whole frame

def process_frame(raw, settings, candidates=CANDIDATES_DEFAULT):
    if not CANDIDATES_MIN <= candidates <= CANDIDATES_MAX:
        raise ValueError("CANDIDATES must be within %d..%d"
                         % (CANDIDATES_MIN, CANDIDATES_MAX))
    denoised = denoise_frame(raw, settings, candidates)
    return denoised, demosaic_frame(denoised, settings.cfa)


def pack_rgb(red, green, blue):
    return (red << 20) | (green << 10) | blue


def unpack_rgb(word):
    return (word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF


# hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            for token in text.split():
                try:
                    values.append(int(token, 16))
                except ValueError:
                    raise ValueError("%s:%d: not a hex value: %r"
                                     % (path, number, token))
    return values


def write_hex(path, values, digits, header=None):
    with open(path, "w", newline="\n") as handle:
        if header:
            handle.write("// %s\n" % header)
        form = "%%0%dx\n" % digits
        handle.write("".join(form % value for value in values))


def read_frame(path, width, height):
    pixels = read_hex(path)
    if len(pixels) != width * height:
        raise ValueError("%s: %d pixels, expected %d x %d = %d"
                         % (path, len(pixels), width, height, width * height))
    if max(pixels) > PIXEL_MAX:
        raise ValueError("%s: pixel above %d" % (path, PIXEL_MAX))
    return [pixels[y * width:(y + 1) * width] for y in range(height)]


def flatten(frame):
    return [value for row in frame for value in row]


def rgb_words(rgb):
    return [pack_rgb(*pixel) for row in rgb for pixel in row]


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run one frame through the nr_demosaic reference model. "
                    "The frame size, CFA phase, NR enable and tables come "
                    "from the settings file (22 register words).")
    parser.add_argument("--settings", required=True,
                        help="settings hex file (CTRL, SIZE, NOISE, EXP words)")
    parser.add_argument("--input", required=True,
                        help="raw frame hex file, one 10-bit pixel a line")
    parser.add_argument("--output",
                        help="write the {R,G,B} words to this hex file")
    parser.add_argument("--denoised",
                        help="also write the denoised raw frame to this hex file")
    parser.add_argument("--expect",
                        help="compare the output with this hex file and "
                             "exit 1 on any difference")
    parser.add_argument("--candidates", type=int, default=CANDIDATES_DEFAULT,
                        help="CANDIDATES parameter, 4..8 (default %(default)s)")
    args = parser.parse_args(argv)

    try:
        settings = Settings.from_words(read_hex(args.settings))
        raw = read_frame(args.input, settings.width, settings.height)
    except (OSError, ValueError) as error:
        print("model: FAIL %s" % error)
        return 2
    print("model: %d x %d, %s, NR %s, CANDIDATES %d"
          % (settings.width, settings.height, CFA_NAMES[settings.cfa],
             "on" if settings.nr_enable else "off", args.candidates))

    # run the frame
    try:
        denoised, rgb = process_frame(raw, settings, args.candidates)
    except ValueError as error:
        print("model: FAIL %s" % error)
        return 2
    words = rgb_words(rgb)

    if args.output:
        write_hex(args.output, words, 8,
                  "generated by model/nr_demosaic_model.py")
        print("model: wrote %s" % args.output)
    if args.denoised:
        write_hex(args.denoised, flatten(denoised), 3,
                  "generated by model/nr_demosaic_model.py")
        print("model: wrote %s" % args.denoised)

    # compare with the expected words
    if args.expect:
        try:
            expected = read_hex(args.expect)
        except (OSError, ValueError) as error:
            print("model: FAIL %s" % error)
            return 2
        if len(expected) != len(words):
            print("model: FAIL %s has %d words, expected %d"
                  % (args.expect, len(expected), len(words)))
            return 1
        mismatches = [k for k in range(len(words)) if words[k] != expected[k]]
        for k in mismatches[:10]:
            print("model: mismatch at row %d col %d: model %08x, file %08x"
                  % (k // settings.width, k % settings.width,
                     words[k], expected[k]))
        if mismatches:
            print("model: FAIL %d of %d pixels differ"
                  % (len(mismatches), len(words)))
            return 1
        print("model: PASS %d pixels match" % len(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
