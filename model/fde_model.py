#!/usr/bin/env python3
import argparse
import math
import os
import sys
from dataclasses import dataclass
from pathlib import Path

TILE_COLUMNS = 64
BEATS_PER_ROW = TILE_COLUMNS // 4
BAND_ROWS = 32
WINDOW = 20
WINDOW_AREA = WINDOW * WINDOW
ALLOWED_LANES = (2, 4)
LANES = int(os.environ.get("LANES", "2"))
CLASSIFIERS = 512
STAGES = 32
SEQUENCES = 4
POSES = 3

IMAGE_BITS = 18
IMAGE_MASK = (1 << IMAGE_BITS) - 1
SCORE_BITS = 21
LEAF_BITS = 12
THRESHOLD_BITS = 16

UPRIGHT = 0
TILTED = 1

SEQUENCE_BASE = 0x010
STAGE_A_BASE = 0x020
STAGE_B_BASE = 0x040
CLASSIFIER_BASE = 0x400


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TILE STREAM

@dataclass
class Header:
    scale: int
    origin: int
    width: int
    rows: int

    def encode(self):
        return ((self.scale & 0xF) | (self.origin & 0x7FF) << 4
                | (self.width & 0x7F) << 15 | (self.rows & 0x3FF) << 22)

    @classmethod
    def decode(cls, word):
        return cls(word & 0xF, word >> 4 & 0x7FF, word >> 15 & 0x7F, word >> 22 & 0x3FF)

    @property
    def valid_width(self):
        return min(self.width, TILE_COLUMNS)


@dataclass
class Tile:
    header: Header
    pixels: list  # pixels[y][x], 64 columns a row


def pack_pixels(four):
    return four[0] | four[1] << 8 | four[2] << 16 | four[3] << 24


def unpack_pixels(data):
    return [data >> shift & 0xFF for shift in (0, 8, 16, 24)]


def tile_beats(tile):
    beats = [(0, 1, tile.header.encode())]
    last_row = tile.header.rows - 1
    for y, row in enumerate(tile.pixels):
        for k in range(BEATS_PER_ROW):
            last = int(y == last_row and k == BEATS_PER_ROW - 1)
            beats.append((last, 0, pack_pixels(row[4 * k:4 * k + 4])))
    return beats


def parse_stream(beats):
    tiles = []
    index = 0
    while index < len(beats):
        _, first, data = beats[index]
        index += 1
        if not first:
            continue
        header = Header.decode(data)
        pixels = []
        for _ in range(header.rows):
            row = []
            for _ in range(BEATS_PER_ROW):
                if index >= len(beats):
                    raise ValueError("stream ends inside a tile")
                row.extend(unpack_pixels(beats[index][2]))
                index += 1
            pixels.append(row)
        tiles.append(Tile(header, pixels))
    return tiles


def beat_line(beat):
    last, first, data = beat
    return f"{last << 33 | first << 32 | data:09x}"


def parse_beat(line):
    value = int(line, 16)
    return (value >> 33 & 1, value >> 32 & 1, value & 0xFFFFFFFF)


# INTEGRAL IMAGES

def tilted_at(image, x, y):
    # Outside the stored columns the tilted image follows from the zero pixels
    # beyond the tile, so columns -1 and 64 are taken from the row above.
    if y < 0:
        return 0
    if x < 0:
        return tilted_at(image, 0, y - 1)
    if x >= TILE_COLUMNS:
        return tilted_at(image, TILE_COLUMNS - 1, y - 1)
    return image[y][x]


def read_corner(fetch, image, x, y):
    if y < 0:
        return 0
    if image == UPRIGHT:
        return 0 if x < 0 else fetch(image, x, y)
    if x < 0:
        return read_corner(fetch, image, 0, y - 1)
    if x >= TILE_COLUMNS:
        return read_corner(fetch, image, TILE_COLUMNS - 1, y - 1)
    return fetch(image, x, y)


def upright_integral(pixels):
    image = []
    above = [0] * TILE_COLUMNS
    for row in pixels:
        running = 0
        current = []
        for x in range(TILE_COLUMNS):
            running += row[x]
            current.append((running + above[x]) & IMAGE_MASK)
        image.append(current)
        above = current
    return image


def tilted_integral(pixels):
    image = []
    for y, row in enumerate(pixels):
        pixel_above = pixels[y - 1] if y > 0 else [0] * TILE_COLUMNS
        current = []
        for x in range(TILE_COLUMNS):
            value = (tilted_at(image, x - 1, y - 1) + tilted_at(image, x + 1, y - 1)
                     - tilted_at(image, x, y - 2) + row[x] + pixel_above[x])
            current.append(value & IMAGE_MASK)
        image.append(current)
    return image


def full_image_fetch(upright, tilted):
    images = (upright, tilted)

    def fetch(image, x, y):
        return images[image][y][x]
    return fetch


# BAND STORE

class Band:
    def __init__(self):
        self.banks = [[0] * (BAND_ROWS * BEATS_PER_ROW) for _ in range(8)]  # U0-U3, T0-T3

    @staticmethod
    def address(x, y):
        return (y % BAND_ROWS) * BEATS_PER_ROW + x // 4

    def write_row(self, y, upright_row, tilted_row, pixel_row):
        for x in range(TILE_COLUMNS):
            word = self.address(x, y)
            self.banks[x % 4][word] = upright_row[x] & IMAGE_MASK | pixel_row[x] << IMAGE_BITS
            self.banks[4 + x % 4][word] = tilted_row[x] & IMAGE_MASK

    def read(self, image, x, y):
        return self.banks[4 * image + x % 4][self.address(x, y)] & IMAGE_MASK


# WINDOW NORMALIZATION

@dataclass
class Norm:
    total: int
    squares: int
    radicand: int
    norm: int


def norm_of(total, squares):
    radicand = WINDOW_AREA * squares - total * total
    return Norm(total, squares, radicand, math.isqrt(radicand) if radicand else WINDOW_AREA)


def column_sums(pixels, y0):
    totals = [0] * TILE_COLUMNS
    squares = [0] * TILE_COLUMNS
    for row in pixels[y0:y0 + WINDOW]:
        for x, value in enumerate(row):
            totals[x] += value
            squares[x] += value * value
    return totals, squares


def window_norms(pixels, y0):
    totals, squares = column_sums(pixels, y0)
    return [norm_of(sum(totals[x0:x0 + WINDOW]), sum(squares[x0:x0 + WINDOW]))
            for x0 in range(TILE_COLUMNS - WINDOW + 1)]


# WEAK CLASSIFIERS

CELL_WEIGHTS = {  # [row j][column i]
    0: [[1, -1]],
    1: [[1], [-1]],
    2: [[-1, 2, -1]],
    3: [[-1], [2], [-1]],
    4: [[1, -1], [-1, 1]],
    5: [[-1, -1, -1], [-1, 8, -1], [-1, -1, -1]],
}
TYPE_NAMES = {0: "2x1", 1: "1x2", 2: "3x1", 3: "1x3", 4: "2x2", 5: "ring", 6: "none", 7: "none"}


def grid_size(feature_type):
    weights = CELL_WEIGHTS.get(feature_type)
    return (len(weights[0]), len(weights)) if weights else (0, 0)


def coefficients(feature_type):
    weights = CELL_WEIGHTS.get(feature_type)
    if not weights:
        return []
    columns, rows = grid_size(feature_type)

    def weight(i, j):
        return weights[j][i] if 0 <= i < columns and 0 <= j < rows else 0

    result = []
    for j in range(rows + 1):
        for i in range(columns + 1):
            value = weight(i - 1, j - 1) - weight(i, j - 1) - weight(i - 1, j) + weight(i, j)
            if value:
                result.append((i, j, value))
    return result


@dataclass(frozen=True)
class Classifier:
    tilted: int
    feature_type: int
    xf: int
    yf: int
    cell_width: int
    cell_height: int
    threshold: int
    left: int
    right: int

    def encode(self):
        return (self.tilted & 1 | (self.feature_type & 7) << 1 | (self.xf & 0x1F) << 4
                | (self.yf & 0x1F) << 9 | (self.cell_width & 0x1F) << 14
                | (self.cell_height & 0x1F) << 19 | (self.threshold & 0xFFFF) << 24
                | (self.left & 0xFFF) << 40 | (self.right & 0xFFF) << 52)

    @classmethod
    def decode(cls, word):
        return cls(word & 1, word >> 1 & 7, word >> 4 & 0x1F, word >> 9 & 0x1F,
                   word >> 14 & 0x1F, word >> 19 & 0x1F,
                   signed(word >> 24, THRESHOLD_BITS), signed(word >> 40, LEAF_BITS),
                   signed(word >> 52, LEAF_BITS))

    def grid_point(self, i, j):
        if self.tilted:
            return (self.xf - 1 + i * self.cell_width - j * self.cell_height,
                    self.yf - 1 + i * self.cell_width + j * self.cell_height)
        return self.xf - 1 + i * self.cell_width, self.yf - 1 + j * self.cell_height

    def corners(self):
        return [self.grid_point(i, j) + (value,) for i, j, value in coefficients(self.feature_type)]

    def grid_points(self):
        columns, rows = grid_size(self.feature_type)
        return [self.grid_point(i, j) for j in range(rows + 1) for i in range(columns + 1)]

    def fits_window(self):
        last_column = WINDOW if self.tilted else WINDOW - 1
        return all(-1 <= x <= last_column and -1 <= y <= WINDOW - 1 for x, y in self.grid_points())

    def describe(self):
        kind = "tilted" if self.tilted else "upright"
        return (f"{kind} {TYPE_NAMES[self.feature_type]} xf {self.xf} yf {self.yf} "
                f"w {self.cell_width} h {self.cell_height} threshold {self.threshold} "
                f"leaves {self.left}/{self.right}")


def feature_value(corners, image, fetch, x0, y0):
    total = 0
    for cx, cy, coefficient in corners:
        total += coefficient * read_corner(fetch, image, x0 + cx, y0 + cy)
    return signed(total, IMAGE_BITS)


def leaf(classifier, feature, norm):
    return classifier.left if 256 * feature < classifier.threshold * norm else classifier.right


# STAGES AND SEQUENCES

@dataclass
class Stage:
    first: int
    count: int
    threshold: int

    def register_a(self):
        return self.first & 0x1FF | ((self.count - 1) & 0x1FF) << 16

    def register_b(self):
        return self.threshold & ((1 << SCORE_BITS) - 1)


@dataclass
class Sequence:
    first: int
    count: int

    def register(self):
        return self.first & 0x1F | (self.count & 0x3F) << 8


SEQUENCE_NAMES = ["trunk", "pose 0", "pose 1", "pose 2"]


@dataclass
class Cascade:
    classifiers: list
    stages: list
    sequences: list

    def sequence_stages(self, index):
        sequence = self.sequences[index]
        return [(sequence.first + k) % STAGES for k in range(sequence.count)]

    def stage_words(self, index):
        stage = self.stages[index]
        return [(stage.first + k) % CLASSIFIERS for k in range(stage.count)]

    def register_writes(self):
        writes = [(SEQUENCE_BASE + q, sequence.register()) for q, sequence in enumerate(self.sequences)]
        writes += [(STAGE_A_BASE + s, stage.register_a()) for s, stage in enumerate(self.stages)]
        writes += [(STAGE_B_BASE + s, stage.register_b()) for s, stage in enumerate(self.stages)]
        for i, classifier in enumerate(self.classifiers):
            word = classifier.encode()
            writes.append((CLASSIFIER_BASE + 2 * i, word & 0xFFFFFFFF))
            writes.append((CLASSIFIER_BASE + 2 * i + 1, word >> 32))
        return writes

    @classmethod
    def from_writes(cls, writes):
        registers = {}
        for address, data in writes:
            registers[address] = data
        sequences = []
        for q in range(SEQUENCES):
            value = registers.get(SEQUENCE_BASE + q, 0)
            sequences.append(Sequence(value & 0x1F, value >> 8 & 0x3F))
        stages = []
        for s in range(STAGES):
            a = registers.get(STAGE_A_BASE + s, 0)
            b = registers.get(STAGE_B_BASE + s, 0)
            stages.append(Stage(a & 0x1FF, (a >> 16 & 0x1FF) + 1, signed(b, SCORE_BITS)))
        classifiers = []
        for i in range(CLASSIFIERS):
            low = registers.get(CLASSIFIER_BASE + 2 * i, 0)
            high = registers.get(CLASSIFIER_BASE + 2 * i + 1, 0)
            classifiers.append(Classifier.decode(low | high << 32))
        return cls(classifiers, stages, sequences)


def write_line(write):
    address, data = write
    return f"{address << 32 | data:011x}"


def parse_write(line):
    value = int(line, 16)
    return value >> 32 & 0xFFF, value & 0xFFFFFFFF


# DETECTIONS

@dataclass
class Detection:
    column: int
    row: int
    scale: int
    pose: int
    score: int

    def encode(self):
        return (self.column & 0x7FF | (self.row & 0x3FF) << 11 | (self.scale & 0xF) << 21
                | (self.pose & 3) << 25 | (self.score & ((1 << SCORE_BITS) - 1)) << 27)

    @classmethod
    def decode(cls, word):
        return cls(word & 0x7FF, word >> 11 & 0x3FF, word >> 21 & 0xF, word >> 25 & 3,
                   signed(word >> 27, SCORE_BITS))


def check_lanes(lanes):
    if lanes not in ALLOWED_LANES:
        raise ValueError(f"LANES is {lanes}; a group must tile the four banks, so it is one of {ALLOWED_LANES}")
    return lanes


def group_lanes(width, group, lanes=None):
    lanes = LANES if lanes is None else lanes
    return [(lanes * group + lane, lanes * group + lane <= width - WINDOW) for lane in range(lanes)]


def group_count(width, lanes=None):
    lanes = LANES if lanes is None else lanes
    return (width - WINDOW) // lanes + 1


# ENGINE

class Engine:
    def __init__(self, cascade, dump=None, out=sys.stdout, lanes=None):
        self.cascade = cascade
        self.lanes = check_lanes(LANES if lanes is None else lanes)
        self.band = Band()
        self.evaluations = 0
        self.detections = []
        self.tiles = 0
        self.dump = dump  # (tile, window row, group)
        self.dumped = False
        self.out = out
        self.corners = [c.corners() for c in cascade.classifiers]
        self.dump_corners = False

    def run_stream(self, beats):
        for tile in parse_stream(beats):
            self.run_tile(tile)
            if self.dumped:
                break
        return self.detections

    def run_tile(self, tile):
        header = tile.header
        width = header.valid_width
        pixels = tile.pixels
        upright = upright_integral(pixels)
        tilted = tilted_integral(pixels)
        written = 0

        def write_through(last_row):
            nonlocal written
            while written <= min(last_row, header.rows - 1):
                self.band.write_row(written, upright[written], tilted[written], pixels[written])
                written += 1

        if width >= WINDOW and header.rows >= WINDOW:
            for y0 in range(header.rows - WINDOW + 1):
                write_through(y0 + WINDOW - 1)
                norms = window_norms(pixels, y0)
                for group in range(group_count(width, self.lanes)):
                    dumping = self.dump == (self.tiles, y0, group)
                    self.run_group(header, y0, group, norms, dumping)
                    if dumping:
                        self.dumped = True
                        return
        write_through(header.rows - 1)
        self.tiles += 1

    def run_group(self, header, y0, group, norms, dumping=False):
        lanes = group_lanes(header.valid_width, group, self.lanes)
        live = [alive for _, alive in lanes]
        lane_norms = [norms[x0].norm if alive else 0 for x0, alive in lanes]
        if dumping:
            self.dump_group_start(header, y0, group, lanes, norms)

        survivors, _ = self.run_sequence(0, live, lanes, y0, lane_norms, dumping)
        if not any(survivors):
            return
        for pose in range(POSES):
            if not self.cascade.sequences[pose + 1].count:
                continue
            alive, scores = self.run_sequence(pose + 1, survivors, lanes, y0, lane_norms, dumping)
            for lane, (x0, _) in enumerate(lanes):
                if alive[lane]:
                    self.detections.append(Detection((header.origin + x0) & 0x7FF, y0, header.scale,
                                                     pose, scores[lane]))
                    if dumping:
                        print(f"  detection lane {lane}: {self.detections[-1].encode():012x}", file=self.out)

    def run_sequence(self, index, mask, lanes, y0, lane_norms, dumping):
        alive = list(mask)
        scores = [0] * self.lanes
        fetch = self.band.read
        for stage_index in self.cascade.sequence_stages(index):
            stage = self.cascade.stages[stage_index]
            scores = [0] * self.lanes
            if dumping:
                print(f"{SEQUENCE_NAMES[index]}: stage {stage_index}, first word {stage.first}, "
                      f"count {stage.count}, threshold {stage.threshold}", file=self.out)
            for word in self.cascade.stage_words(stage_index):
                classifier = self.cascade.classifiers[word]
                corners = self.corners[word]
                self.evaluations += 1
                features = [None] * self.lanes
                for lane, (x0, _) in enumerate(lanes):
                    if alive[lane]:
                        features[lane] = feature_value(corners, classifier.tilted, fetch, x0, y0)
                        scores[lane] += leaf(classifier, features[lane], lane_norms[lane])
                if dumping:
                    self.dump_classifier(word, classifier, features, lane_norms, lanes, y0)
            scores = [signed(score, SCORE_BITS) for score in scores]
            alive = [alive[lane] and scores[lane] >= stage.threshold for lane in range(self.lanes)]
            if dumping:
                print(f"  scores {' '.join(f'{s:8d}' for s in scores)}  pass "
                      f"{''.join(str(int(a)) for a in alive)}", file=self.out)
            if not any(alive):
                break
        return alive, scores

    # DEBUG DUMP

    def dump_group_start(self, header, y0, group, lanes, norms):
        print(f"tile {self.tiles} (scale {header.scale}, origin {header.origin}, width {header.width}, "
              f"rows {header.rows}) window row {y0} group {group}", file=self.out)
        for lane, (x0, alive) in enumerate(lanes):
            if alive:
                norm = norms[x0]
                print(f"  lane {lane} x0 {x0:2d}: S {norm.total} Q {norm.squares} D {norm.radicand} "
                      f"N {norm.norm}", file=self.out)
            else:
                print(f"  lane {lane} x0 {x0:2d}: dead", file=self.out)

    def dump_classifier(self, word, classifier, features, lane_norms, lanes, y0):
        values = " ".join(f"{f:8d}" if f is not None else "       -" for f in features)
        leaves = " ".join(f"{leaf(classifier, f, n):5d}" if f is not None else "    -"
                          for f, n in zip(features, lane_norms))
        print(f"  word {word:3d} {classifier.encode():016x}  F {values}  leaf {leaves}", file=self.out)
        if self.dump_corners:
            image = classifier.tilted
            for cx, cy, coefficient in self.corners[word]:
                reads = " ".join(f"{read_corner(self.band.read, image, x0 + cx, y0 + cy):05x}"
                                 if alive else "    -" for x0, alive in lanes)
                print(f"      corner ({cx:3d},{cy:3d}) x{coefficient:+d}: {reads}", file=self.out)


def run_beats(cascade, beats):
    engine = Engine(cascade)
    engine.run_stream(beats)
    return engine


# CASE FILES

def read_hex(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def expect_file(lanes):
    return f"expect_lanes{lanes}.hex"


def counts_file(lanes):
    return f"counts_lanes{lanes}.hex"


def load_case(folder):
    folder = Path(folder)
    beats = [parse_beat(line) for line in read_hex(folder / "stream.hex")]
    writes = [parse_write(line) for line in read_hex(folder / "cascade.hex")]
    return beats, writes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the face detection engine.")
    parser.add_argument("case", help="case folder holding stream.hex and cascade.hex")
    parser.add_argument("--dump", nargs=2, type=int, metavar=("ROW", "GROUP"),
                        help="print norms, feature values and stage scores of one group")
    parser.add_argument("--tile", type=int, default=0, help="tile of the dumped group (default 0)")
    parser.add_argument("--corners", action="store_true", help="also print every corner value read")
    parser.add_argument("--lanes", type=int, default=LANES,
                        help=f"windows in a group, one of {ALLOWED_LANES} (default {LANES}, from LANES)")
    args = parser.parse_args(argv)
    check_lanes(args.lanes)

    beats, writes = load_case(args.case)
    cascade = Cascade.from_writes(writes)
    if args.dump:
        engine = Engine(cascade, dump=(args.tile, args.dump[0], args.dump[1]), lanes=args.lanes)
        engine.dump_corners = args.corners
        engine.run_stream(beats)
        if not engine.dumped:
            print(f"tile {args.tile} has no group {args.dump[1]} in window row {args.dump[0]}", file=sys.stderr)
            return 1
        return 0

    engine = Engine(cascade, lanes=args.lanes)
    tile_evaluations = []
    for tile in parse_stream(beats):
        before = engine.evaluations
        engine.run_tile(tile)
        tile_evaluations.append(engine.evaluations - before)
    poses = [0] * POSES
    print(" index  word          column  row scale pose   score")
    for index, detection in enumerate(engine.detections):
        poses[detection.pose] += 1
        print(f"{index:6d}  {detection.encode():012x}  {detection.column:5d} {detection.row:4d} "
              f"{detection.scale:5d} {detection.pose:4d} {detection.score:7d}")
    print(f"tiles {engine.tiles}, detections {len(engine.detections)} "
          f"(poses {poses[0]}/{poses[1]}/{poses[2]}), evaluations {engine.evaluations}")

    folder = Path(args.case)
    expect, counts = expect_file(args.lanes), counts_file(args.lanes)
    if (folder / expect).exists():
        expected = [int(line, 16) for line in read_hex(folder / expect)]
        got = [d.encode() for d in engine.detections]
        counted = [int(line, 16) for line in read_hex(folder / counts)]
        totals = [len(beats), len(writes), len(got), engine.evaluations]
        same = expected == got and counted == totals + tile_evaluations
        print(f"matches {expect} and {counts}" if same else f"differs from {expect} or {counts}")
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
