import argparse
import importlib.util
import os
import random
import sys
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True


class CheckError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckError(message)


def load_model(path):
    spec = importlib.util.spec_from_file_location("vtt_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["vtt_model"] = module
    spec.loader.exec_module(module)
    return module


# SCENES
def shifted_scene(vtt, gen, offset, seed=5):
    """Window equal to the reference frame moved by whole level-2 pixels."""
    scene = gen.texture(seed)
    reference = gen.render(scene, np.eye(2), (gen.CENTRE, gen.CENTRE))
    shift = (4 * offset[0], 4 * offset[1])
    translation = (gen.CENTRE + shift[0], gen.CENTRE + shift[1])
    window = gen.render(scene, np.eye(2), translation)
    template = gen.cut_template(reference)
    notes = []
    hinv = [gen.inverse_hessian(template[level], level, notes) for level in range(vtt.LEVELS)]
    config = vtt.Config(pose=gen.encode_pose(np.eye(2), (gen.CENTRE, gen.CENTRE)), hinv=hinv)
    return window, template, config, translation


def random_level2(seed, size=24):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(size)] for _ in range(size)]


def flat_template(pixels):
    return [[(pixel, 0, 0) for pixel in row] for row in pixels]


# PYRAMID
def check_pyramid_constant(vtt, gen):
    for value in (0, 1, 137, 254, 255):
        levels = vtt.pyramid([[value] * vtt.WINDOW_SIZE for _ in range(vtt.WINDOW_SIZE)])
        for level, image in enumerate(levels):
            expect(len(image) == vtt.level_size(level), f"level {level} size {len(image)}")
            expect(all(pixel == value for row in image for pixel in row), f"level {level} of {value} not constant")


def check_pyramid_rounding(vtt, gen):
    blocks = {(0, 0, 0, 1): 0, (1, 1, 0, 0): 1, (1, 1, 1, 0): 1, (2, 1, 0, 0): 1,
              (3, 2, 2, 2): 2, (255, 255, 255, 254): 255, (0, 255, 0, 255): 128}
    window = [[0] * vtt.WINDOW_SIZE for _ in range(vtt.WINDOW_SIZE)]
    for index, block in enumerate(blocks):
        x = 2 * index
        window[0][x], window[0][x + 1], window[1][x], window[1][x + 1] = block
    level1 = vtt.pyramid(window)[1]
    for index, (block, expected) in enumerate(blocks.items()):
        expect(level1[0][index] == expected, f"block {block} gave {level1[0][index]}, expected {expected}")


# BANK MAPS
def check_window_bank_map(vtt, gen):
    seen = {}
    for level in range(vtt.LEVELS):
        upper = vtt.WINDOW_BASE[level + 1] if level + 1 < vtt.LEVELS else 384
        for y in range(vtt.level_size(level)):
            for word in range(vtt.row_words(level)):
                bank, address = vtt.window_location(level, y, word)
                expect(vtt.WINDOW_BASE[level] <= address < upper, f"level {level} word at {address}")
                expect(bank == (y % 2) * 2 + word % 2, f"level {level} row {y} word {word} in bank {bank}")
                expect((bank, address) not in seen, f"bank {bank} address {address} used twice")
                seen[(bank, address)] = (level, y, word)
    for bank in range(vtt.BANKS):
        used = sorted(address for b, address in seen if b == bank)
        expected = list(range(360)) + (list(range(360, 384)) if bank % 2 == 0 else list(range(360, 384, 2)))
        expect(used == expected, f"bank {bank} addresses not as planned")


def check_window_bank_reads(vtt, gen):
    window = gen.render(gen.texture(3), np.eye(2), (gen.CENTRE, gen.CENTRE))
    levels = vtt.pyramid(window)
    banks = vtt.window_banks(levels)
    for level, image in enumerate(levels):
        limit = vtt.level_size(level) - 2
        lower = vtt.WINDOW_BASE[level]
        upper = vtt.WINDOW_BASE[level + 1] if level + 1 < vtt.LEVELS else 384
        for yi in range(limit + 1):
            for xi in range(limit + 1):
                expected = (image[yi][xi], image[yi][xi + 1], image[yi + 1][xi], image[yi + 1][xi + 1])
                got = vtt.neighbourhood_from_banks(banks, level, xi, yi)
                expect(got == expected, f"level {level} ({xi}, {yi}) read {got}, expected {expected}")
                reads = vtt.sample_reads(level, xi, yi)
                expect(len({bank for bank, _ in reads}) == len(reads), "two reads of one bank")
                expect(all(lower <= address < upper for _, address in reads), "read outside the level")
                last = (xi >> 3) + 1 == vtt.row_words(level)
                expect(len(reads) == (2 if last else 4), f"level {level} ({xi}, {yi}) issues {len(reads)} reads")


def check_template_bank_map(vtt, gen):
    template = gen.cut_template(gen.render(gen.texture(7), np.eye(2), (gen.CENTRE, gen.CENTRE)))
    beats = vtt.template_beats(template)
    expect(len(beats) == vtt.TEMPLATE_BEATS, f"{len(beats)} template beats")
    expect(vtt.template_from_beats(beats) == template, "template packet does not round trip")
    for lanes in (2, 3):
        banks = vtt.template_banks(template, lanes)
        for level in range(vtt.LEVELS):
            size = vtt.template_size(level)
            rows = [vtt.lane_rows(lane, level, lanes) for lane in range(lanes)]
            expect(sum(rows) == size and max(rows) - min(rows) <= 1, f"level {level} shares {rows}")
            for lane in range(lanes):
                first = vtt.lane_first_row(lane, level, lanes)
                flat = [entry for row in template[level][first:first + rows[lane]] for entry in row]
                for index in range(0, len(flat), 2):
                    word = banks[lane][vtt.TEMPLATE_BASE[level] + index // 2]
                    expect(word is not None and vtt.unpack_entry(word & vtt.MASK32) == flat[index]
                           and vtt.unpack_entry(word >> 32) == flat[index + 1],
                           f"lanes {lanes} lane {lane} level {level} entry {index}")
        total = sum(word is not None for lane in banks for word in lane)
        expect(total == vtt.TEMPLATE_BEATS, f"{total} template words for {lanes} lanes")
    expect(vtt.template_beat_target(256, 2) == (1, 0), "row 16 of level 0 is not at lane 1 address 0")


def check_window_packet(vtt, gen):
    window = gen.render(gen.texture(9), np.eye(2), (gen.CENTRE, gen.CENTRE))
    beats = vtt.window_beats(window)
    expect(len(beats) == vtt.WINDOW_BEATS, f"{len(beats)} window beats")
    expect(beats[12 * 5 + 3] & 0xFF == window[5][24] and beats[12 * 5 + 3] >> 56 == window[5][31],
           "beat 63 does not hold pixels 24 to 31 of row 5")
    expect(vtt.window_from_beats(beats) == window, "window packet does not round trip")


# BILINEAR
def check_bilinear_ramp(vtt, gen):
    image = [[x + y for x in range(vtt.WINDOW_SIZE)] for y in range(vtt.WINDOW_SIZE)]
    rng = random.Random(11)
    for _ in range(2000):
        xi = rng.randrange(95)
        yi = rng.randrange(95)
        fx = rng.randrange(256)
        fy = rng.randrange(256)
        low = rng.randrange(1 << 21)
        x = (xi << 29) | (fx << 21) | low
        y = (yi << 29) | (fy << 21) | low
        expected = 16 * (xi + yi) + ((256 * (fx + fy) + 2048) >> 12)
        got = vtt.bilinear(image, x, y)
        expect(got == expected, f"ramp at ({x}, {y}) gave {got}, expected {expected}")
    inside = 94 << 29
    expect(vtt.bilinear(image, inside, inside) is not None, "xi = 94 dropped")
    expect(vtt.bilinear(image, 95 << 29, inside) is None, "xi = 95 kept")
    expect(vtt.bilinear(image, inside, 95 << 29) is None, "yi = 95 kept")
    expect(vtt.bilinear(image, -1, inside) is None, "x just below 0 kept")
    expect(vtt.bilinear(image, 0, 0) == 0, "corner not kept")


def check_sample_positions(vtt, gen):
    pose = (vtt.ONE_Q29 + 12345, -987654, 456789, vtt.ONE_Q29 - 4321, -(3 << 24) - 77, (50 << 24) + 99)
    for level in range(vtt.LEVELS):
        x, y = vtt.sample_position(pose, level, -3, 5)
        tx = (pose[4] * 32) // (1 << level)
        ty = (pose[5] * 32) // (1 << level)
        expect((x, y) == (pose[0] * -3 + pose[1] * 5 + tx, pose[2] * -3 + pose[3] * 5 + ty),
               f"level {level} position")


# NCC
def check_ncc_integer_shift(vtt, gen):
    for offset in ((0, 0), (3, -5), (-8, -8), (8, 8), (-8, 6), (7, -8)):
        window, template, config, _ = shifted_scene(vtt, gen, offset)
        level2 = vtt.pyramid(window)[2]
        result = vtt.ncc_search(level2, template[2], config.pose)
        expect(result.valid and (result.dx, result.dy) == offset,
               f"shift {offset} found ({result.dx}, {result.dy})")
        expect(result.num == result.var > 0, f"shift {offset} num {result.num} var {result.var}")


def check_ncc_best_rule(vtt, gen):
    pose = vtt.RESET_POSE[:4] + (48 << 24, 48 << 24)
    ties = 0
    for seed in range(12):
        image = random_level2(seed)
        template = flat_template(random_level2(100 + seed, 8))
        if seed % 3 == 0:
            # make two neighbouring candidates read alike
            for row in range(6, 14):
                for x in range(9, 18):
                    image[row][x] = 20 + 40 * ((row - 6) % 4)
            template = flat_template([[40 * (row % 4) + column for column in range(8)] for row in range(8)])
        result = vtt.ncc_search(image, template, pose)
        valid = [c for c in result.candidates if c.inside and c.var > 0]
        expect(valid, "no valid candidate")
        best = max(Fraction(c.num * abs(c.num), c.var) for c in valid)
        first = next(c for c in valid if Fraction(c.num * abs(c.num), c.var) == best)
        ties += sum(Fraction(c.num * abs(c.num), c.var) == best for c in valid) > 1
        expect((result.dx, result.dy, result.num, result.var) == (first.dx, first.dy, first.num, first.var),
               f"seed {seed}: peak ({result.dx}, {result.dy}), expected ({first.dx}, {first.dy})")
    expect(ties > 0, "no tie was exercised")


def check_ncc_validity(vtt, gen):
    flat = [[90] * 24 for _ in range(24)]
    template = flat_template(random_level2(3, 8))
    pose = vtt.RESET_POSE[:4] + (48 << 24, 48 << 24)
    result = vtt.ncc_search(flat, template, pose)
    expect(not result.valid and (result.dx, result.dy, result.num, result.var) == (0, 0, 0, 0),
           "flat image gave a peak")

    far = vtt.RESET_POSE[:4] + (80 << 24, 20 << 24)
    result = vtt.ncc_search(random_level2(4), template, far)
    for candidate in result.candidates:
        xs = [20 + u + candidate.dx for u in range(-4, 4)]
        ys = [5 + v + candidate.dy for v in range(-4, 4)]
        inside = min(xs) >= 0 and max(xs) <= 23 and min(ys) >= 0 and max(ys) <= 23
        expect(candidate.inside == inside, f"candidate ({candidate.dx}, {candidate.dy}) inside {candidate.inside}")
    expect(result.valid and result.dx <= 0 and result.dy >= -1, "peak outside the valid candidates")

    negative = [[200 - 6 * x for x in range(24)] for _ in range(24)]
    for y in range(24):
        negative[y][(7 * y) % 24] += 3
    ramp = flat_template([[10 * column + row for column in range(8)] for row in range(8)])
    result = vtt.ncc_search(negative, ramp, pose)
    expect(result.valid and result.num < 0, "negative correlations gave no peak")


# LK AND UPDATE
def check_lk_aligned(vtt, gen):
    for offset in ((0, 0), (2, -3)):
        window, template, config, _ = shifted_scene(vtt, gen, offset)
        for lanes in (2, 3):
            result = vtt.run(window, template, config, lanes)
            expect((result.ncc.dx, result.ncc.dy) == offset, f"NCC found ({result.ncc.dx}, {result.ncc.dy})")
            expect(result.counts == [1, 1, 1] and result.converged, f"iterations {result.counts}")
            for item in result.iterations:
                expect(all(value == 0 for lane in item.lanes for value in lane.sums),
                       f"level {item.level} sums not zero")
                expect(item.dropped == 0, f"level {item.level} dropped {item.dropped}")
            expect(result.pose == result.start_pose, "aligned pose moved")


def check_lanes_agree(vtt, gen):
    scene = gen.normal_scene()
    results = [vtt.run(scene.window, scene.template, scene.config, lanes) for lanes in (1, 2, 3)]
    for result in results[1:]:
        expect(result.record == results[0].record, "record depends on the lane count")
        expect([item.totals for item in result.iterations] == [item.totals for item in results[0].iterations],
               "sums depend on the lane count")


def check_lk_tracks(vtt, gen):
    truth = (gen.CENTRE + 1.3, gen.CENTRE - 0.7)
    scene = gen.tracking_scene(13, np.eye(2), truth, np.eye(2), (gen.CENTRE, gen.CENTRE))
    result = vtt.run(scene.window, scene.template, scene.config)
    matrix, translation = gen.decode_pose(result.pose)
    expect(np.max(np.abs(translation - np.array(truth))) < 0.05, f"tracked to {translation}, truth {truth}")
    expect(np.max(np.abs(matrix - np.eye(2))) < 0.005, f"matrix drifted to {matrix.tolist()}")


def diagonal_hinv(vtt, level, scale=1):
    words = [0] * vtt.HINV_WORDS
    shifts = [18, 18, 18, 18, 23 - level, 23 - level]
    for term in range(6):
        words[vtt.HINV_INDEX[(term, term)]] = scale << shifts[term]
    return words


def check_update_shifts(vtt, gen):
    pose = vtt.RESET_POSE
    for level in range(vtt.LEVELS):
        totals = [12345, -67890, 1, -1, 2 ** 30, -(2 ** 30) + 7]
        step = vtt.update(pose, totals, diagonal_hinv(vtt, level), level, 1, 1)
        expect(step.delta == totals, f"level {level} identity increment {step.delta}")
        words = [0] * vtt.HINV_WORDS
        words[vtt.HINV_INDEX[(0, 0)]] = 1
        words[vtt.HINV_INDEX[(4, 4)]] = 1
        step = vtt.update(pose, [-1, 0, 0, 0, -1, 0], words, level, 1, 1)
        expect(step.delta[0] == -1 and step.delta[4] == -1, "shift does not round toward minus infinity")
    words = [0] * vtt.HINV_WORDS
    words[vtt.HINV_INDEX[(0, 3)]] = 1 << 18
    step = vtt.update(pose, [0, 0, 0, 5, 0, 0], words, 0, 1 << 30, 1 << 30)
    expect(step.delta[0] == 5 and step.delta[3] == 0, "upper triangle is not mirrored")
    step = vtt.update(pose, [5, 0, 0, 0, 0, 0], words, 0, 1 << 30, 1 << 30)
    expect(step.delta[3] == 5 and step.delta[0] == 0, "lower triangle is not mirrored")
    big = vtt.update(pose, [2 ** 40 - 1, 0, 0, 0, -(2 ** 40), 0], diagonal_hinv(vtt, 0, 1 << 7), 0, 1, 1)
    expect(big.delta[0] == 2 ** 31 - 1 and big.delta[4] == -(2 ** 31), "increment not saturated")


def check_convergence_strict(vtt, gen):
    pose = vtt.RESET_POSE
    for term in range(6):
        for sign in (1, -1):
            totals = [0] * 6
            totals[term] = sign * 1000
            matrix_term = term < 4
            at = vtt.update(pose, totals, diagonal_hinv(vtt, 1), 1,
                            1000 if matrix_term else 2000, 2000 if matrix_term else 1000)
            above = vtt.update(pose, totals, diagonal_hinv(vtt, 1), 1,
                               1001 if matrix_term else 2000, 2000 if matrix_term else 1001)
            expect(not at.converged, f"term {term} at the threshold converged")
            expect(above.converged, f"term {term} below the threshold did not converge")
    zero = vtt.update(pose, [0] * 6, diagonal_hinv(vtt, 0), 0, 0, 0)
    expect(not zero.converged, "threshold 0 converged")


def check_composition(vtt, gen):
    rng = random.Random(17)
    for _ in range(300):
        pose = (vtt.ONE_Q29 + rng.randrange(-2 ** 27, 2 ** 27), rng.randrange(-2 ** 27, 2 ** 27),
                rng.randrange(-2 ** 27, 2 ** 27), vtt.ONE_Q29 + rng.randrange(-2 ** 27, 2 ** 27),
                rng.randrange(-2 ** 30, 2 ** 30), rng.randrange(-2 ** 30, 2 ** 30))
        delta = [rng.randrange(-2 ** 22, 2 ** 22) for _ in range(4)] + [rng.randrange(-2 ** 23, 2 ** 23)
                                                                        for _ in range(2)]
        words = diagonal_hinv(vtt, 0)
        step = vtt.update(pose, delta, words, 0, 0, 0)
        a, b, c, d, tx, ty = (Fraction(value) for value in pose)
        da, db, dc, dd, dtx, dty = (Fraction(value) for value in delta)
        one = Fraction(vtt.ONE_Q29)
        expected = (a - (a * da + b * dc) / one, b - (a * db + b * dd) / one,
                    c - (c * da + d * dc) / one, d - (c * db + d * dd) / one,
                    tx - (a * dtx + b * dty) / one, ty - (c * dtx + d * dty) / one)
        for index, (got, want) in enumerate(zip(step.pose, expected)):
            expect(0 <= got - want < 1, f"pose term {index}: {got}, exact {float(want)}")
    step = vtt.update(vtt.RESET_POSE, [0] * 6, diagonal_hinv(vtt, 0), 0, 0, 0)
    expect(step.pose == vtt.RESET_POSE, "zero increment moved the pose")
    step = vtt.update((3 * vtt.ONE_Q29, 0, 0, vtt.ONE_Q29, 100 << 24, 0), [-(2 ** 31), 0, 0, 0, -(2 ** 31), 0],
                      diagonal_hinv(vtt, 0), 0, 0, 0)
    expect(step.pose[0] == 2 ** 31 - 1 and step.pose[4] == 2 ** 31 - 1, "composition not saturated")


def check_level_sequence(vtt, gen):
    scene = gen.normal_scene()
    for limits in ((0, 0, 0), (3, 0, 2), (0, 4, 0), (1, 1, 1)):
        scene.config.iter_limit = limits
        result = vtt.run(scene.window, scene.template, scene.config)
        order = [item.level for item in result.iterations]
        expect(order == sorted(order, reverse=True), f"levels ran in order {order}")
        for level in range(vtt.LEVELS):
            expect(result.counts[level] <= limits[level], f"level {level} ran {result.counts[level]}")
            if limits[level] == 0:
                expect(result.counts[level] == 0, f"level {level} not skipped")
        last = result.iterations[-1].step.converged if result.iterations else False
        expect(result.converged == last, "converged bit is not the last iteration's")
        expect(result.record[1] == result.counts[2] | (result.counts[1] << 8) | (result.counts[0] << 16),
               "record word 1")
    expect(result.record[10] == sum(item.dropped for item in result.iterations), "record word 10")


ENDINGS = ("converged", "few_samples", "iter_limit")


def ending_bits(vtt, result):
    status = result.record[0]
    return tuple((status >> place) & 1 for place in
                 (vtt.STATUS_CONVERGED, vtt.STATUS_FEW_SAMPLES, vtt.STATUS_ITER_LIMIT))


def check_ending_bits(vtt, gen):
    scenes = [gen.normal_scene(), gen.flat_used_scene((-1.0, 1.0), (1, 1, 1)), gen.pushed_off_level0_scene(),
              gen.all_outside_scene()]
    seen = set()
    for scene in scenes:
        for limits in ((0, 0, 0), (0, 0, 1), (0, 3, 0), (1, 1, 1), (2, 2, 3), (1, 0, 0), (8, 8, 8)):
            scene.config.iter_limit = limits
            result = vtt.run(scene.window, scene.template, scene.config)
            bits = ending_bits(vtt, result)
            label = f"limits {limits}, bits {bits}"
            if not result.iterations:
                expect(bits == (0, 0, 0) and result.ending == "none", f"{label}: ending bit set with no iteration")
                seen.add("none")
                continue
            expect(sum(bits) == 1, f"{label}: not exactly one ending bit")
            expect(result.ending == ENDINGS[bits.index(1)], f"{label}: ending {result.ending}")
            last = result.iterations[-1]
            enough = vtt.template_size(last.level) ** 2 - last.dropped >= vtt.min_used_samples(last.level)
            at_limit = result.counts[last.level] == limits[last.level]
            expect(bits[0] == int(last.step.converged and enough), f"{label}: converged bit")
            expect(bits[1] == int(last.step.converged and not enough), f"{label}: few samples bit")
            expect(bits[2] == int(not last.step.converged and at_limit), f"{label}: iteration limit bit")
            seen.add(result.ending)
            if bits[1] and at_limit:
                seen.add("few_samples at the limit")
    expect(seen == {"none", "few_samples at the limit"} | set(ENDINGS), f"endings seen {sorted(seen)}")

    # With thresholds 0 a lost target runs to the limit, and only the dropped count shows it
    scene = gen.all_outside_scene()
    scene.config.thresh_a = 0
    scene.config.thresh_t = 0
    scene.config.iter_limit = (1, 1, 1)
    result = vtt.run(scene.window, scene.template, scene.config)
    expect(ending_bits(vtt, result) == (0, 0, 1), f"lost target with thresholds 0: bits {ending_bits(vtt, result)}")
    everything = sum(vtt.template_size(level) ** 2 for level in range(vtt.LEVELS))
    expect(result.record[10] == everything, f"lost target dropped {result.record[10]} of {everything}")


CHECKS = [
    check_pyramid_constant,
    check_pyramid_rounding,
    check_window_bank_map,
    check_window_bank_reads,
    check_template_bank_map,
    check_window_packet,
    check_bilinear_ramp,
    check_sample_positions,
    check_ncc_integer_shift,
    check_ncc_best_rule,
    check_ncc_validity,
    check_lk_aligned,
    check_lanes_agree,
    check_lk_tracks,
    check_update_shifts,
    check_convergence_strict,
    check_composition,
    check_level_sequence,
    check_ending_bits,
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-checks of the Mudbank-VTT reference model.")
    parser.add_argument("--model", default=os.path.join(HERE, "vtt_model.py"), help="model file to check")
    arguments = parser.parse_args(argv)

    vtt = load_model(os.path.abspath(arguments.model))
    sys.path.insert(0, HERE)
    import gen_cases as gen

    failures = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            check(vtt, gen)
            print(f"PASS {name}")
        except CheckError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
