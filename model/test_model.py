#!/usr/bin/env python3
import argparse
import functools
import math
import random
import subprocess
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fde_model as fde  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# TEST TILES

def noise_tile(seed, width=64, rows=24, low=0, high=255):
    generator = random.Random(seed)
    pixels = [[generator.randint(low, high) for _ in range(fde.TILE_COLUMNS)] for _ in range(rows)]
    return fde.Tile(fde.Header(0, 0, width, rows), pixels)


def bright_edge_tile(seed, width=64, rows=40):
    tile = noise_tile(seed, width, rows, 0, 90)
    for row in tile.pixels:
        for x in {0, 1, 62, 63, width - 2, width - 1}:
            row[x] = 255
    return tile


def pixel(pixels, x, y):
    if 0 <= y < len(pixels) and 0 <= x < fde.TILE_COLUMNS:
        return pixels[y][x]
    return 0


# BRUTE-FORCE REFERENCES

def brute_upright(pixels, x, y):
    return sum(sum(row[:x + 1]) for row in pixels[:y + 1])


def brute_tilted(pixels, x, y):
    total = 0
    for y_prime in range(y + 1):
        reach = y - y_prime
        row = pixels[y_prime]
        total += sum(row[max(0, x - reach):min(fde.TILE_COLUMNS, x + reach + 1)])
    return total


def brute_feature(classifier, pixels, x0, y0):
    # Cells classified pixel by pixel: upright cells by column and row, tilted
    # cells by u = x + y and v = y - x, whose grid lines are 2w and 2h apart.
    weights = fde.CELL_WEIGHTS.get(classifier.feature_type)
    if not weights:
        return 0, True
    columns, rows = fde.grid_size(classifier.feature_type)
    w, h = classifier.cell_width, classifier.cell_height
    total = 0
    inside = True
    for y in range(y0 - 4, y0 + fde.WINDOW + 4):
        for x in range(x0 - 4, x0 + fde.WINDOW + 4):
            dx, dy = x - x0, y - y0
            if classifier.tilted:
                u_origin = classifier.xf + classifier.yf - 2
                v_origin = classifier.yf - classifier.xf
                u, v = dx + dy, dy - dx
                if u <= u_origin or v <= v_origin:
                    continue
                i = (u - u_origin - 1) // (2 * w)
                j = (v - v_origin - 1) // (2 * h)
            else:
                if dx < classifier.xf or dy < classifier.yf:
                    continue
                i = (dx - classifier.xf) // w
                j = (dy - classifier.yf) // h
            if i >= columns or j >= rows:
                continue
            if not (0 <= dx < fde.WINDOW and 0 <= dy < fde.WINDOW):
                inside = False
            total += weights[j][i] * pixel(pixels, x, y)
    return total, inside


@functools.lru_cache(maxsize=None)
def all_classifiers(tilted, feature_type):
    columns, rows = fde.grid_size(feature_type)
    found = []
    for w in range(1, 21):
        for h in range(1, 21):
            if tilted:
                xs = range(rows * h, 22 - columns * w)
                ys = range(0, 21 - columns * w - rows * h)
            else:
                xs = range(0, 21 - columns * w)
                ys = range(0, 21 - rows * h)
            for xf in xs:
                for yf in ys:
                    found.append(fde.Classifier(tilted, feature_type, xf, yf, w, h, 0, 0, 0))
    return tuple(found)


def edge_classifiers(tilted, feature_type, seed, per_edge=6):
    # Keep features whose grid reaches each window edge, plus a few others
    last_column = fde.WINDOW if tilted else fde.WINDOW - 1
    generator = random.Random(seed)
    by_edges = {}
    for classifier in all_classifiers(tilted, feature_type):
        xs = [x for x, _ in classifier.grid_points()]
        ys = [y for _, y in classifier.grid_points()]
        edges = (min(xs) == -1, max(xs) == last_column, min(ys) == -1, max(ys) == fde.WINDOW - 1)
        by_edges.setdefault(edges, []).append(classifier)
    chosen = []
    for edges in sorted(by_edges):
        group = by_edges[edges]
        chosen += generator.sample(group, min(per_edge, len(group)))
    return chosen


def load_rows(band, tile, first, last):
    upright = fde.upright_integral(tile.pixels)
    tilted = fde.tilted_integral(tile.pixels)
    for y in range(first, last + 1):
        band.write_row(y, upright[y], tilted[y], tile.pixels[y])


# INTEGRAL IMAGES

@check
def upright_integral_matches_sums():
    tile = noise_tile(11)
    image = fde.upright_integral(tile.pixels)
    for y in range(len(tile.pixels)):
        for x in range(fde.TILE_COLUMNS):
            assert image[y][x] == brute_upright(tile.pixels, x, y) % (1 << 18), (x, y)


def compare_tilted(tile, rows):
    image = fde.tilted_integral(tile.pixels)
    for y in rows:
        for x in range(fde.TILE_COLUMNS):
            expected = brute_tilted(tile.pixels, x, y) % (1 << 18)
            assert image[y][x] == expected, f"T({x}, {y}) = {image[y][x]}, triangle sum {expected}"


@check
def tilted_integral_noise_tile():
    tile = noise_tile(12, rows=30)
    compare_tilted(tile, range(30))


@check
def tilted_integral_bright_edges():
    tile = bright_edge_tile(13, rows=40)
    compare_tilted(tile, range(40))


@check
def tilted_integral_bright_edges_narrow():
    tile = bright_edge_tile(14, width=36, rows=24)
    compare_tilted(tile, range(24))


@check
def tilted_integral_tall_bright():
    tile = noise_tile(15, rows=100, low=200, high=255)
    compare_tilted(tile, list(range(6)) + [47, 63, 64, 98, 99])


@check
def tilted_outside_identities():
    tile = bright_edge_tile(16, rows=24)
    fetch = fde.full_image_fetch(fde.upright_integral(tile.pixels), fde.tilted_integral(tile.pixels))
    for y in range(24):
        left = sum(pixel(tile.pixels, x, y2) for y2 in range(y + 1) for x in range(0, y - y2))
        right = sum(pixel(tile.pixels, x, y2) for y2 in range(y + 1) for x in range(64 - (y - y2), 64))
        assert fde.read_corner(fetch, fde.TILTED, -1, y) == left % (1 << 18), y
        assert fde.read_corner(fetch, fde.TILTED, 64, y) == right % (1 << 18), y


@check
def band_word_layout():
    tile = bright_edge_tile(17, rows=40)
    upright = fde.upright_integral(tile.pixels)
    tilted = fde.tilted_integral(tile.pixels)
    band = fde.Band()
    load_rows(band, tile, 0, 39)
    for y in (8, 20, 39):
        for x in (0, 1, 2, 3, 4, 37, 63):
            word = (y % 32) * 16 + x // 4
            assert band.banks[x % 4][word] == upright[y][x] | tile.pixels[y][x] << 18, (x, y)
            assert band.banks[4 + x % 4][word] == tilted[y][x], (x, y)
            assert band.read(fde.UPRIGHT, x, y) == upright[y][x] and band.read(fde.TILTED, x, y) == tilted[y][x]
    assert all(word >> 26 == 0 for bank in band.banks[:4] for word in bank)
    assert all(word >> 18 == 0 for bank in band.banks[4:] for word in bank)


# FEATURES

def check_features(tilted):
    previous = noise_tile(20, rows=40, low=30, high=255)
    tile = bright_edge_tile(21, rows=40)
    band = fde.Band()
    load_rows(band, previous, 0, 39)
    windows = {0: [], 1: [], 20: []}
    for y0 in windows:
        windows[y0] = [(x0, y0) for x0 in (0, 1, 23, 44)]
    failures = []
    tested = 0
    written = -1
    for y0 in sorted(windows):
        load_rows(band, tile, written + 1, y0 + fde.WINDOW - 1)
        written = y0 + fde.WINDOW - 1
        for feature_type in range(6):
            for classifier in edge_classifiers(tilted, feature_type, 100 * tilted + feature_type):
                corners = classifier.corners()
                for x0, _ in windows[y0]:
                    expected, inside = brute_feature(classifier, tile.pixels, x0, y0)
                    value = fde.feature_value(corners, classifier.tilted, band.read, x0, y0)
                    tested += 1
                    if value != expected or not inside or not -(1 << 17) <= expected < (1 << 17):
                        failures.append(f"{classifier.describe()} at ({x0}, {y0}): "
                                        f"F {value}, pixel sum {expected}, inside {inside}")
    assert not failures, f"{len(failures)} of {tested}, first: {failures[0]}"


@check
def upright_features_at_edges():
    check_features(0)


@check
def tilted_features_at_edges():
    check_features(1)


@check
def coefficient_table():
    corners = {0: 6, 1: 6, 2: 8, 3: 8, 4: 9, 5: 8, 6: 0, 7: 0}
    values = set()
    for feature_type, count in corners.items():
        table = fde.coefficients(feature_type)
        assert len(table) == count, (feature_type, table)
        assert sum(value for _, _, value in table) == 0
        values |= {abs(value) for _, _, value in table}
    assert values == {1, 2, 3, 4, 9}, values


# NORMS

@check
def flat_window_norm():
    for level in (0, 77, 255):
        pixels = [[level] * fde.TILE_COLUMNS for _ in range(fde.WINDOW)]
        norms = fde.window_norms(pixels, 0)
        assert all(n.norm == 400 and n.radicand == 0 for n in norms), (level, norms[0])


@check
def half_window_norm():
    left = [[0] * 10 + [255] * 10 + [0] * 44 for _ in range(fde.WINDOW)]
    top = [[0] * 64 for _ in range(10)] + [[255] * 64 for _ in range(10)]
    for pixels, x0 in ((left, 0), (top, 7)):
        norm = fde.window_norms(pixels, 0)[x0]
        assert (norm.total, norm.radicand, norm.norm) == (51000, 51000 ** 2, 51000), norm


@check
def norm_matches_direct_sums():
    tile = noise_tile(30, rows=30)
    for y0 in (0, 5, 10):
        norms = fde.window_norms(tile.pixels, y0)
        for x0 in (0, 17, 44):
            values = [tile.pixels[y][x] for y in range(y0, y0 + 20) for x in range(x0, x0 + 20)]
            total, squares = sum(values), sum(v * v for v in values)
            radicand = 400 * squares - total * total
            assert norms[x0].norm == math.isqrt(radicand) and norms[x0].total == total, (x0, y0)


# WRAP

@check
def wrapped_integrals_give_exact_sums():
    tile = noise_tile(40, rows=100, low=200, high=255)
    assert brute_upright(tile.pixels, 63, 99) > 4 * (1 << 18)
    generator = random.Random(41)
    features = [c for t in (0, 1) for f in range(6) for c in generator.sample(all_classifiers(t, f), 4)]
    for y0 in (60, 70, 80):
        band = fde.Band()
        load_rows(band, tile, y0 - 1, y0 + 19)
        for x0 in (0, 13, 44):
            corners = [(19, 19, 1), (-1, 19, -1), (19, -1, -1), (-1, -1, 1)]
            total = fde.feature_value(corners, fde.UPRIGHT, band.read, x0, y0)
            expected = sum(tile.pixels[y][x] for y in range(y0, y0 + 20) for x in range(x0, x0 + 20))
            assert total == expected, (x0, y0, total, expected)
            for classifier in features:
                value = fde.feature_value(classifier.corners(), classifier.tilted, band.read, x0, y0)
                expected, _ = brute_feature(classifier, tile.pixels, x0, y0)
                assert value == expected, (classifier.describe(), x0, y0, value, expected)


# FORMATS

@check
def stream_format():
    header = fde.Header(5, 1234, 50, 48)
    assert header.encode() == 0x0C194D25, hex(header.encode())
    assert fde.pack_pixels([1, 2, 3, 4]) == 0x04030201
    tile = noise_tile(50, width=50, rows=21)
    beats = fde.tile_beats(tile)
    assert len(beats) == 1 + 16 * 21
    assert fde.beat_line(beats[0])[0] == "1" and fde.beat_line(beats[-1])[0] == "2"
    assert all(fde.beat_line(b)[0] == "0" for b in beats[1:-1])
    assert beats[1][2] == fde.pack_pixels(tile.pixels[0][0:4])
    assert beats[16][2] == fde.pack_pixels(tile.pixels[0][60:64])
    parsed = fde.parse_stream([fde.parse_beat(fde.beat_line(b)) for b in beats])
    assert len(parsed) == 1 and parsed[0].pixels == tile.pixels and parsed[0].header == tile.header


@check
def classifier_word_format():
    classifier = fde.Classifier(1, 5, 3, 4, 2, 3, -300, -7, 100)
    assert classifier.encode() == 0x064FF9FED418883B, hex(classifier.encode())
    generator = random.Random(60)
    for _ in range(2000):
        word = generator.getrandbits(64)
        assert fde.Classifier.decode(word).encode() == word, hex(word)


@check
def register_writes_format():
    generator = random.Random(70)
    classifiers = [fde.Classifier.decode(generator.getrandbits(64)) for _ in range(512)]
    stages = [fde.Stage(generator.randrange(512), generator.randint(1, 512),
                       generator.randint(-(1 << 20), (1 << 20) - 1)) for _ in range(32)]
    sequences = [fde.Sequence(generator.randrange(32), generator.randrange(64)) for _ in range(4)]
    cascade = fde.Cascade(classifiers, stages, sequences)
    writes = cascade.register_writes()
    assert len(writes) == 4 + 64 + 1024
    assert [a for a, _ in writes[:4]] == [0x10, 0x11, 0x12, 0x13]
    assert writes[4][0] == 0x20 and writes[36][0] == 0x40 and writes[68][0] == 0x400
    assert writes[-1][0] == 0x7FF
    assert fde.Stage(0x1AB, 512, -1).register_a() == 0x01FF01AB
    assert fde.Stage(0, 1, -1).register_b() == 0x1FFFFF
    assert fde.Sequence(31, 63).register() == 0x3F1F
    assert fde.write_line((0x401, 0xDEADBEEF)) == "401deadbeef"
    again = fde.Cascade.from_writes([fde.parse_write(fde.write_line(w)) for w in writes])
    assert again == cascade


@check
def detection_word_format():
    detection = fde.Detection(2047, 1003, 9, 2, -5)
    assert detection.encode() == 0xFFFFDD3F5FFF, hex(detection.encode())
    assert fde.Detection.decode(detection.encode()) == detection


# ENGINE

def random_cascade(seed, trunk, branches, stage_base=0, word_base=0):
    generator = random.Random(seed)
    pool = [c for t in (0, 1) for f in range(6) for c in generator.sample(all_classifiers(t, f), 6)]
    pool += [fde.Classifier(t, f, 3, 3, 1, 1, 0, 0, 0) for t in (0, 1) for f in (6, 7)]
    classifiers = []
    for _ in range(fde.CLASSIFIERS):
        shape = generator.choice(pool)
        left = generator.randint(-400, 400)
        classifiers.append(fde.Classifier(shape.tilted, shape.feature_type, shape.xf, shape.yf,
                                         shape.cell_width, shape.cell_height,
                                         generator.randint(-3, 3), left, -left // 2))
    stages = [fde.Stage(generator.randrange(512), generator.randint(1, 3), 0) for _ in range(32)]
    sequences = []
    slot = stage_base
    word = word_base
    for count in [trunk] + branches:
        sequences.append(fde.Sequence(slot % 32, count))
        for _ in range(count):
            size = generator.randint(2, 5)
            stages[slot % 32] = fde.Stage(word % 512, size, generator.randint(-250, 0))
            slot += 1
            word += size
    return fde.Cascade(classifiers, stages, sequences)


def reference_tile(cascade, tile, lanes):
    # Window by window, with the group rules applied afterwards
    width = tile.header.valid_width
    fetch = fde.full_image_fetch(fde.upright_integral(tile.pixels), fde.tilted_integral(tile.pixels))

    def run(index, x0, y0, norm):
        reached = 0
        score = 0
        for stage_index in cascade.sequence_stages(index):
            stage = cascade.stages[stage_index]
            reached += 1
            score = 0
            for word in cascade.stage_words(stage_index):
                classifier = cascade.classifiers[word]
                value = fde.feature_value(classifier.corners(), classifier.tilted, fetch, x0, y0)
                score += fde.leaf(classifier, value, norm)
            if score < stage.threshold:
                return False, reached, score
        return True, reached, score

    def cost(index, reached):
        return sum(cascade.stages[s].count for s in cascade.sequence_stages(index)[:reached])

    detections = []
    evaluations = 0
    for y0 in range(tile.header.rows - 19):
        for group in range((width - 20) // lanes + 1):
            x0s = [x0 for x0 in range(lanes * group, lanes * group + lanes) if x0 <= width - 20]
            results = {}
            for x0 in x0s:
                values = [tile.pixels[y][x] for y in range(y0, y0 + 20) for x in range(x0, x0 + 20)]
                total, squares = sum(values), sum(v * v for v in values)
                norm = math.isqrt(400 * squares - total * total) or 400
                results[x0] = [run(index, x0, y0, norm) for index in range(4)]
            evaluations += cost(0, max(results[x0][0][1] for x0 in x0s))
            survivors = [x0 for x0 in x0s if results[x0][0][0]]
            if not survivors:
                continue
            for pose in range(3):
                if cascade.sequences[pose + 1].count:
                    evaluations += cost(pose + 1, max(results[x0][pose + 1][1] for x0 in survivors))
                for x0 in survivors:
                    passed, _, score = results[x0][pose + 1]
                    if passed and cascade.sequences[pose + 1].count:
                        detections.append(fde.Detection(tile.header.origin + x0, y0, tile.header.scale,
                                                       pose, score).encode())
    return detections, evaluations


def compare_engine(cascade, tiles):
    # At every lane count; the figures returned are those of the last
    for lanes in fde.ALLOWED_LANES:
        engine = fde.Engine(cascade, lanes=lanes)
        expected = []
        evaluations = 0
        for tile in tiles:
            engine.run_tile(tile)
            found, count = reference_tile(cascade, tile, lanes)
            expected += found
            evaluations += count
        got = [d.encode() for d in engine.detections]
        assert got == expected, f"{len(got)} detections at {lanes} lanes, reference {len(expected)}"
        assert engine.evaluations == evaluations, (lanes, engine.evaluations, evaluations)
    return len(got), evaluations


@check
def engine_matches_window_reference():
    cascade = random_cascade(80, 2, [2, 0, 2], stage_base=27, word_base=500)
    first = noise_tile(81, width=36, rows=23)
    first.header = fde.Header(3, 2000, 36, 23)
    second = bright_edge_tile(82, width=64, rows=21)
    second.header = fde.Header(1, 45, 64, 21)
    detections, evaluations = compare_engine(cascade, [first, second])
    assert 20 < detections < 2 * (17 * 4 + 45 * 2) and evaluations > 500, (detections, evaluations)


@check
def engine_with_empty_trunk():
    cascade = random_cascade(83, 0, [1, 2, 1])
    tile = noise_tile(84, width=23, rows=30)
    detections, _ = compare_engine(cascade, [tile])
    assert 0 < detections < 3 * 4 * 11, detections


@check
def group_lanes_and_dead_windows():
    for count in fde.ALLOWED_LANES:
        last = [True] + [False] * (count - 1)
        lanes = [fde.group_lanes(36, g, count) for g in range(fde.group_count(36, count))]
        assert len(lanes) == 16 // count + 1 and [alive for _, alive in lanes[-1]] == last
        assert [alive for _, alive in fde.group_lanes(64, 44 // count, count)] == last
        assert [alive for _, alive in fde.group_lanes(20, 0, count)] == last
        assert [x0 for x0, _ in fde.group_lanes(64, 3, count)] == list(range(3 * count, 4 * count))


# MUTATIONS

def mutations():
    original_read = fde.read_corner
    original_norm = fde.norm_of

    original_tilted = fde.tilted_at

    def tilted_edge(image, x, y):
        return 0 if x < 0 or x >= fde.TILE_COLUMNS else original_tilted(image, x, y)

    def tilted_read(fetch, image, x, y):
        if image == fde.TILTED and (x < 0 or x >= fde.TILE_COLUMNS):
            return 0
        return original_read(fetch, image, x, y)

    def upright_column(fetch, image, x, y):
        if image == fde.UPRIGHT and x < 0 <= y:
            return fetch(image, 63, y - 1)
        return original_read(fetch, image, x, y)

    def stale_row(fetch, image, x, y):
        if y == -1 and 0 <= x < fde.TILE_COLUMNS:
            return fetch(image, x, y)
        return original_read(fetch, image, x, y)

    def tilted_recursion(pixels):
        image = []
        for y, row in enumerate(pixels):
            current = []
            for x in range(fde.TILE_COLUMNS):
                value = (original_tilted(image, x - 1, y - 1) + original_tilted(image, x + 1, y - 1)
                         - original_tilted(image, x, y - 2) + row[x])
                current.append(value & fde.IMAGE_MASK)
            image.append(current)
        return image

    def unsigned_feature(corners, image, fetch, x0, y0):
        return sum(c * fde.read_corner(fetch, image, x0 + cx, y0 + cy) for cx, cy, c in corners) & fde.IMAGE_MASK

    def flat_norm(total, squares):
        radicand = 400 * squares - total * total
        return fde.Norm(total, squares, radicand, math.isqrt(radicand))

    def narrow_radicand(total, squares):
        return original_norm(total, squares) if 400 * squares - total * total < (1 << 31) else \
            fde.Norm(total, squares, 0, 400)

    def band_address(x, y):
        return (y % fde.BAND_ROWS) * fde.BEATS_PER_ROW + x % 16

    def byte_order(four):
        return four[3] | four[2] << 8 | four[1] << 16 | four[0] << 24

    def dead_lanes(width, group, lanes=None):
        lanes = fde.LANES if lanes is None else lanes
        return [(lanes * group + lane, lanes * group + lane <= width - 19) for lane in range(lanes)]

    def ring_weight():
        fde.CELL_WEIGHTS[5] = [[-1, -1, -1], [-1, 9, -1], [-1, -1, -1]]

    def short_columns(pixels, y0):
        totals = [0] * fde.TILE_COLUMNS
        squares = [0] * fde.TILE_COLUMNS
        for row in pixels[y0:y0 + fde.WINDOW - 1]:
            for x, value in enumerate(row):
                totals[x] += value
                squares[x] += value * value
        return totals, squares

    original_encode = fde.Classifier.encode

    def leaf_order(self):
        word = original_encode(self)
        return word & ((1 << 40) - 1) | (word >> 52 & 0xFFF) << 40 | (word >> 40 & 0xFFF) << 52

    def stage_count(self):
        return self.first & 0x1FF | (self.count & 0x1FF) << 16

    def score_field(self):
        return (self.column & 0x7FF | (self.row & 0x3FF) << 11 | (self.scale & 0xF) << 21
                | (self.pose & 3) << 25 | (self.score & 0xFFFFF) << 27)

    original_sequence = fde.Engine.run_sequence

    def empty_trunk(self, index, mask, *rest):
        if not self.cascade.sequences[index].count:
            return [False] * self.lanes, [0] * self.lanes
        return original_sequence(self, index, mask, *rest)

    def branch_mask(self, index, mask, *rest):
        if index >= 2:
            mask = self.previous_mask
        alive, scores = original_sequence(self, index, mask, *rest)
        self.previous_mask = alive
        return alive, scores

    return {
        "tilted-edge": (fde, "tilted_at", tilted_edge),
        "tilted-read": (fde, "read_corner", tilted_read),
        "tilted-recursion": (fde, "tilted_integral", tilted_recursion),
        "upright-column": (fde, "read_corner", upright_column),
        "stale-row": (fde, "read_corner", stale_row),
        "unsigned-feature": (fde, "feature_value", unsigned_feature),
        "ring-weight": (None, None, ring_weight),
        "flat-norm": (fde, "norm_of", flat_norm),
        "narrow-radicand": (fde, "norm_of", narrow_radicand),
        "short-columns": (fde, "column_sums", short_columns),
        "narrow-integral": (fde, "IMAGE_MASK", (1 << 17) - 1),
        "band-address": (fde.Band, "address", staticmethod(band_address)),
        "byte-order": (fde, "pack_pixels", byte_order),
        "leaf-order": (fde.Classifier, "encode", leaf_order),
        "stage-count": (fde.Stage, "register_a", stage_count),
        "score-field": (fde.Detection, "encode", score_field),
        "dead-lanes": (fde, "group_lanes", dead_lanes),
        "empty-trunk": (fde.Engine, "run_sequence", empty_trunk),
        "branch-mask": (fde.Engine, "run_sequence", branch_mask),
    }


def mutate(name):
    table = mutations()
    if name not in table:
        raise SystemExit(f"unknown mutation {name}; choose from {', '.join(table)}")
    owner, attribute, replacement = table[name]
    if owner is None:
        replacement()
    else:
        setattr(owner, attribute, replacement)


def mutation_sweep():
    # Every mutation must make some check fail, and every check must fail under some mutation
    failing = {}
    for name in mutations():
        result = subprocess.run([sys.executable, __file__, "--mutate", name], capture_output=True, text=True)
        failed = [line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL")]
        failing[name] = failed
        print(f"{name:18s} exit {result.returncode}  {len(failed)} failed: {' '.join(failed)}")
    passed = failed = 0
    for name, checks in failing.items():
        if checks:
            passed += 1
        else:
            failed += 1
            print(f"FAIL mutation {name} was not caught")
    caught = {check for checks in failing.values() for check in checks}
    for function in CHECKS:
        if function.__name__ in caught:
            passed += 1
        else:
            failed += 1
            print(f"FAIL check {function.__name__} never failed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--mutate", metavar="NAME",
                        help="break one part of the model first, so checks must fail; 'all' runs each in turn")
    args = parser.parse_args()
    if args.mutate == "all":
        return mutation_sweep()
    if args.mutate:
        mutate(args.mutate)
        print(f"model mutated: {args.mutate}")

    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:  # every failure, assertion or crash, is reported the same way
            failed += 1
            detail = str(error) or traceback.format_exc(limit=1).strip().splitlines()[-1]
            print(f"FAIL {function.__name__}: {type(error).__name__} {detail}"[:400])
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
