import argparse
import math
import os
import sys
import time
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vtt_model as vtt  # noqa: E402

CENTRE = 48.0
TIE_OFFSET = (1, -2)
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# TEXTURES
def texture(seed, waves=5, blobs=8, wavelengths=(12.0, 40.0), wave_amplitude=22.0,
            blob_amplitude=45.0, mean=128.0):
    rng = np.random.default_rng(seed)
    terms = []
    for _ in range(waves):
        angle = rng.uniform(0.0, math.pi)
        frequency = 2.0 * math.pi / rng.uniform(*wavelengths)
        terms.append((frequency * math.cos(angle), frequency * math.sin(angle),
                      rng.uniform(0.0, 2.0 * math.pi), wave_amplitude * rng.uniform(0.5, 1.0)))
    spots = []
    for _ in range(blobs):
        spots.append((rng.uniform(-20.0, 116.0), rng.uniform(-20.0, 116.0), rng.uniform(3.0, 9.0),
                      blob_amplitude * rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 1.0)))

    def evaluate(x, y):
        value = np.full(np.broadcast(x, y).shape, mean)
        for kx, ky, phase, amplitude in terms:
            value += amplitude * np.sin(kx * x + ky * y + phase)
        for cx, cy, radius, amplitude in spots:
            value += amplitude * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2.0 * radius * radius))
        return value

    return evaluate


def quantize(values):
    return [[int(value) for value in row] for row in np.clip(np.rint(values), 0, 255)]


def similarity(scale=1.0, degrees=0.0):
    angle = math.radians(degrees)
    return np.array([[scale * math.cos(angle), -scale * math.sin(angle)],
                     [scale * math.sin(angle), scale * math.cos(angle)]])


def render(scene, matrix, translation):
    """Window showing `scene` moved so that template point (u, v) lands at matrix (u, v) + translation."""
    ys, xs = np.mgrid[0:vtt.WINDOW_SIZE, 0:vtt.WINDOW_SIZE].astype(float)
    inverse = np.linalg.inv(matrix)
    du = xs - translation[0]
    dv = ys - translation[1]
    u = inverse[0, 0] * du + inverse[0, 1] * dv
    v = inverse[1, 0] * du + inverse[1, 1] * dv
    return quantize(scene(CENTRE + u, CENTRE + v))


# HOST SIDE: TEMPLATE AND INVERSE HESSIANS
def cut_template(reference):
    """Template levels cut from the centre of the reference frame's pyramid.

    Gradients are central differences, so each uses the reference pixels just
    outside the patch. The patch never touches the reference frame's edge.
    """
    levels = vtt.pyramid(reference)
    template = []
    for level, image in enumerate(levels):
        size = vtt.template_size(level)
        origin = (int(CENTRE) >> level) - size // 2
        rows = []
        for row in range(size):
            y = origin + row
            entries = []
            for column in range(size):
                x = origin + column
                gx = 4 * (image[y][x + 1] - image[y][x - 1])
                gy = 4 * (image[y + 1][x] - image[y - 1][x])
                entries.append((image[y][x], gx, gy))
            rows.append(entries)
        template.append(rows)
    return template


def inverse_hessian(template_level, level, notes):
    size = vtt.template_size(level)
    half = size // 2
    rows = []
    for row in range(size):
        for column in range(size):
            _, gx, gy = template_level[row][column]
            u = column - half
            v = row - half
            rows.append([gx * u / 8, gx * v / 8, gy * u / 8, gy * v / 8, gx / 8, gy / 8])
    steepest = np.array(rows)
    inverse = np.linalg.inv(steepest.T @ steepest)
    words = []
    for row, column in vtt.UPPER_TRIANGLE:
        raw = int(round(inverse[row, column] * 2.0 ** 40))
        if raw != vtt.sat32(raw):
            notes.append(f"level {level} H{row}{column} = {raw} saturated")
        words.append(vtt.sat32(raw))
    return words


def encode_pose(matrix, translation):
    matrix = np.asarray(matrix, dtype=float)
    return (round(matrix[0, 0] * vtt.ONE_Q29), round(matrix[0, 1] * vtt.ONE_Q29),
            round(matrix[1, 0] * vtt.ONE_Q29), round(matrix[1, 1] * vtt.ONE_Q29),
            round(translation[0] * vtt.ONE_Q24), round(translation[1] * vtt.ONE_Q24))


def decode_pose(pose):
    matrix = np.array([[pose[0], pose[1]], [pose[2], pose[3]]], dtype=float) / vtt.ONE_Q29
    return matrix, np.array([pose[4], pose[5]], dtype=float) / vtt.ONE_Q24


# CASE DESCRIPTION
def per_level(level2, level1, level0):
    return (level0, level1, level2)


@dataclass
class Scene:
    config: vtt.Config
    template: list
    window: list
    truth: tuple = None
    notes: list = field(default_factory=list)


def build_scene(reference_texture, window_texture, true_matrix, true_translation,
                predicted_matrix, predicted_translation, limits=(8, 8, 8), thresholds=(0.002, 0.02)):
    reference = render(reference_texture, np.eye(2), (CENTRE, CENTRE))
    template = cut_template(reference)
    window = render(window_texture, true_matrix, true_translation)
    notes = []
    hinv = [inverse_hessian(template[level], level, notes) for level in range(vtt.LEVELS)]
    config = vtt.Config(pose=encode_pose(predicted_matrix, predicted_translation), hinv=hinv,
                        iter_limit=tuple(limits),
                        thresh_a=round(thresholds[0] * vtt.ONE_Q29), thresh_t=round(thresholds[1] * vtt.ONE_Q24))
    return Scene(config, template, window, (np.asarray(true_matrix), np.asarray(true_translation)), notes)


def tracking_scene(seed, true_matrix, true_translation, predicted_matrix, predicted_translation,
                   limits=(8, 8, 8), thresholds=(0.002, 0.02), **texture_options):
    scene = texture(seed, **texture_options)
    return build_scene(scene, scene, true_matrix, true_translation, predicted_matrix, predicted_translation,
                       limits, thresholds)


# CHECKS
def levels_converged(result):
    last = {}
    for item in result.iterations:
        last[item.level] = item.step.converged
    return last


def pose_error(result, truth):
    matrix, translation = decode_pose(result.pose)
    return float(np.max(np.abs(matrix - truth[0]))), float(np.max(np.abs(translation - truth[1])))


def check_tracked(result, scene, matrix_tolerance=0.01, translation_tolerance=0.1):
    matrix_error, translation_error = pose_error(result, scene.truth)
    require(matrix_error < matrix_tolerance and translation_error < translation_tolerance,
            f"final pose off by {matrix_error:.4f} (matrix), {translation_error:.3f} px")


def check_converged_every_level(result, scene):
    converged = levels_converged(result)
    require(all(converged.get(level, False) for level in range(vtt.LEVELS)),
            f"levels converged {converged}")


def check_ncc_peak(dx, dy):
    def check(result, scene):
        require(result.ncc.valid and (result.ncc.dx, result.ncc.dy) == (dx, dy),
                f"NCC peak ({result.ncc.dx}, {result.ncc.dy}), valid {result.ncc.valid}, expected ({dx}, {dy})")
    return check


def level_samples(result, level):
    return [sample for item in result.iterations if item.level == level
            for lane in item.lanes for sample in lane.samples]


def check_edge(axis, side):
    """Samples fall on both sides of one window edge at every level."""
    def check(result, scene):
        for level in range(vtt.LEVELS):
            limit = vtt.level_size(level) - 2
            samples = level_samples(result, level)
            require(samples, f"no iteration at level {level}")
            positions = {(sample.x if axis == "x" else sample.y) >> 29 for sample in samples}
            pair = (-1, 0) if side == "low" else (limit, limit + 1)
            require(all(p in positions for p in pair),
                    f"level {level}: {axis} positions {pair} not both sampled")
            dropped = sum(not sample.inside for sample in samples)
            require(dropped > 0, f"level {level}: nothing dropped")
    return check


def check_level_outside(level):
    def check(result, scene):
        items = [item for item in result.iterations if item.level == level]
        samples = vtt.template_size(level) ** 2
        require(items and all(item.dropped == samples for item in items),
                f"level {level} not wholly outside")
        for other in range(vtt.LEVELS):
            if other != level:
                inside = sum(sample.inside for sample in level_samples(result, other))
                require(inside > 0, f"level {other} has no sample inside")
    return check


def check_used(level_counts, converged, counts):
    """Each listed level's iterations used exactly the given number of samples."""
    def check(result, scene):
        require(result.counts == list(counts), f"iterations {result.counts}, expected {list(counts)}")
        require(result.converged == converged, f"converged {result.converged}")
        for level, used in level_counts.items():
            items = [item for item in result.iterations if item.level == level]
            require(items and all(vtt.template_size(level) ** 2 - item.dropped == used for item in items),
                    f"level {level} used {[vtt.template_size(level) ** 2 - item.dropped for item in items]}")
            require(all(item.step.converged for item in items), f"level {level} failed the convergence test")
    return check


def check_ended_off_window(level):
    """The last iteration, at `level`, used no sample, passed the test and ended the run not converged."""
    def check(result, scene):
        last = result.iterations[-1]
        require(last.level == level and last.dropped == vtt.template_size(level) ** 2 and last.step.converged,
                f"last iteration at level {last.level}, {last.dropped} dropped, test {last.step.converged}")
        require(not result.converged, "converged")
        require(result.counts[level] < scene.config.iter_limit[level], "ran to the level's limit")
        require(all(result.counts[lower] == 0 for lower in range(level)), "a lower level ran")
    return check


def check_all_outside(result, scene):
    require(result.iterations, "no iteration ran")
    for item in result.iterations:
        require(item.dropped == vtt.template_size(item.level) ** 2, f"level {item.level} has samples inside")
    require(not result.ncc.valid, "NCC found a peak")


def score(candidate):
    return Fraction(candidate.num * abs(candidate.num), candidate.var)


def check_flat_first(result, scene):
    first = result.ncc.candidates[0]
    require((first.dx, first.dy) == (-8, -8) and first.inside and first.var == 0,
            f"first candidate inside {first.inside}, var {first.var}")
    require(result.ncc.valid, "no valid peak")
    require(result.ncc.candidates[1].valid, "second candidate not valid")


def check_flat_window(result, scene):
    inside = [candidate for candidate in result.ncc.candidates if candidate.inside]
    require(inside and all(candidate.var == 0 for candidate in inside), "window not flat at level 2")
    require(not result.ncc.valid and result.record[8] == 0 and result.record[9] == 0, "NCC not empty")


def check_tie(result, scene):
    valid = [candidate for candidate in result.ncc.candidates if candidate.valid]
    best = max(score(candidate) for candidate in valid)
    top = [candidate for candidate in valid if score(candidate) == best]
    require(len(top) == 2, f"{len(top)} candidates share the best score")
    first, second = top
    require(first.dy == second.dy and (first.dx + 8) // 4 == (second.dx + 8) // 4,
            "tied candidates are not in one pass")
    require((result.ncc.dx, result.ncc.dy) == (first.dx, first.dy), "tie did not keep the earlier candidate")


def check_negative(result, scene):
    valid = [candidate for candidate in result.ncc.candidates if candidate.valid]
    require(valid and all(candidate.num < 0 for candidate in valid), "some correlation is not negative")
    require(result.ncc.valid and result.ncc.num < 0, "no negative peak")


def check_counts(counts):
    def check(result, scene):
        require(result.counts == list(counts), f"iterations {result.counts}, expected {list(counts)}")
    return check


def check_level_limit_reached(level):
    def check(result, scene):
        require(result.counts[level] == scene.config.iter_limit[level] and not levels_converged(result)[level]
                and result.converged, f"iterations {result.counts}, converged {levels_converged(result)}")
    return check


def check_not_converged(result, scene):
    require(not result.converged and not any(item.step.converged for item in result.iterations),
            "an iteration converged")


ENDING_BITS = {"converged": vtt.STATUS_CONVERGED, "few_samples": vtt.STATUS_FEW_SAMPLES,
               "iter_limit": vtt.STATUS_ITER_LIMIT}


def check_ending(ending):
    """Word 0 of the record sets exactly the bit of `ending`, or none."""
    def check(result, scene):
        bits = sorted(name for name, place in ENDING_BITS.items() if (result.record[0] >> place) & 1)
        expected = [] if ending == "none" else [ending]
        require(bits == expected, f"ending bits {bits}, expected {expected}")
    return check


def check_last_used(level, used):
    """The last iteration, at `level`, used exactly `used` samples and passed the test."""
    def check(result, scene):
        last = result.iterations[-1]
        last_used = vtt.template_size(last.level) ** 2 - last.dropped
        require(last.level == level and last_used == used and last.step.converged,
                f"last iteration at level {last.level}, {last_used} used, test {last.step.converged}")
    return check


def check_level_converged(level):
    def check(result, scene):
        require(levels_converged(result).get(level, False), f"level {level} did not converge")
    return check


def check_ended_at_limit(result, scene):
    last = result.iterations[-1]
    require(result.counts[last.level] == scene.config.iter_limit[last.level],
            f"level {last.level} ran {result.counts[last.level]} of {scene.config.iter_limit[last.level]}")


def check_nothing_ran(result, scene):
    require(result.counts == [0, 0, 0] and not result.converged and result.dropped == 0, "an iteration ran")
    require(result.pose == result.start_pose, "pose changed")


def check_saturation(result, scene):
    delta = any(any(item.step.delta_saturated) for item in result.iterations)
    composed = any(any(item.step.pose_saturated) for item in result.iterations)
    require(delta and composed, f"saturation of the increment {delta}, of the pose {composed}")


def check_sum_range(result, scene):
    largest = max((abs(value) for item in result.iterations for lane in item.lanes for value in lane.sums),
                  default=0)
    require(largest < 2 ** 37, f"lane sum {largest} reaches 2^37")


def check_dropped(result, scene):
    require(result.dropped > 0, "nothing dropped")


def check_ncc_moved(minimum):
    def check(result, scene):
        require(result.ncc.valid and max(abs(result.ncc.dx), abs(result.ncc.dy)) >= minimum,
                f"NCC peak ({result.ncc.dx}, {result.ncc.dy})")
    return check


# CASES
def normal_scene(**overrides):
    options = dict(seed=11, true_matrix=similarity(1.04, 3.0), true_translation=(50.3, 46.6),
                   predicted_matrix=np.eye(2), predicted_translation=(45.0, 49.5))
    options.update(overrides)
    return tracking_scene(**options)


def edge_peak_scene(dx, dy, seed):
    matrix = similarity(1.06, -4.0)
    direction = np.array([dx, dy], dtype=float) / vtt.NCC_RANGE
    across = np.array([direction[1], direction[0]])
    true_translation = CENTRE + 26.0 * direction + 0.7 * across
    predicted = true_translation - 4.0 * 8.2 * direction
    return tracking_scene(seed, matrix, true_translation, matrix, predicted)


def drop_edge_scene(axis, side, seed):
    matrix = similarity(1.0, 1.5)
    low = 15.0
    high = vtt.WINDOW_SIZE - 1 - 14.0
    position = low if side == "low" else high
    translation = [CENTRE + 1.3, CENTRE - 0.8]
    translation[0 if axis == "x" else 1] = position
    predicted = np.array(translation) + np.array([0.7, -0.6])
    return tracking_scene(seed, matrix, translation, np.eye(2), predicted)


def level2_outside_scene():
    scene = tracking_scene(23, np.eye(2), (108.0, 47.0), np.eye(2), (108.0, 47.0))
    for row in scene.window:
        for x in range(60, vtt.WINDOW_SIZE):
            row[x] = 131
    return scene


def all_outside_scene():
    return tracking_scene(29, np.eye(2), (-40.0, 47.0), similarity(1.02, 2.0), (-40.0, 47.5))


def pushed_off_level0_scene():
    """An oversized level-0 inverse Hessian: the second level-0 step throws the pose off the window."""
    scene = normal_scene(limits=per_level(2, 2, 4))
    scene.config.hinv[0] = [vtt.sat32(value << 6) for value in scene.config.hinv[0]]
    scene.notes.append("level-0 inverse Hessian scaled by 2^6")
    return scene


def pushed_off_level1_scene():
    """Level 2 converges, then an oversized level-1 inverse Hessian throws the pose off the window."""
    scene = normal_scene(limits=per_level(8, 3, 2))
    scene.config.hinv[1] = [vtt.sat32(value << 6) for value in scene.config.hinv[1]]
    scene.notes.append("level-1 inverse Hessian scaled by 2^6")
    return scene


def lost_zero_threshold_scene():
    scene = zero_threshold(all_outside_scene())
    scene.config.iter_limit = per_level(1, 1, 1)
    return scene


def flat_used_scene(translation, limits):
    """Flat template and window: every sum is 0, so the pose stays where it is put and the
    convergence test passes at every iteration; only the samples used decide the run."""
    scene = normal_scene(predicted_matrix=np.eye(2), predicted_translation=translation, limits=limits)
    scene.template = [[[(100, 0, 0)] * vtt.template_size(level) for _ in range(vtt.template_size(level))]
                      for level in range(vtt.LEVELS)]
    scene.window = [[100] * vtt.WINDOW_SIZE for _ in range(vtt.WINDOW_SIZE)]
    scene.truth = None
    return scene


def flat_first_scene():
    scene = tracking_scene(31, similarity(1.01, 1.0), (49.2, 48.7), np.eye(2), (48.0, 48.0))
    for y in range(32):
        for x in range(32):
            scene.window[y][x] = 77
    return scene


def flat_window_scene():
    scene = tracking_scene(37, np.eye(2), (48.0, 48.0), np.eye(2), (48.0, 48.0), limits=per_level(3, 3, 3))
    scene.window = [[100] * vtt.WINDOW_SIZE for _ in range(vtt.WINDOW_SIZE)]
    return scene


def tie_scene():
    """Level 2 of the window is random but for a band that two neighbouring candidates read alike.

    The band repeats the level-2 template's row means along x, and every pixel
    of the window repeats its level-2 pixel over a 4x4 block, so the pyramid
    gives the band back exactly.
    """
    detail = texture(41, waves=4, blobs=6, wave_amplitude=20.0, blob_amplitude=30.0, mean=0.0)

    def stripes(x, y):
        return 128.0 + 55.0 * np.sin(2.0 * math.pi * y / 15.0 + 0.4) + detail(x, y)

    scene = build_scene(stripes, stripes, np.eye(2), (CENTRE, CENTRE), np.eye(2), (CENTRE, CENTRE),
                        limits=per_level(2, 2, 2))
    rng = np.random.default_rng(47)
    level2 = rng.integers(0, 256, size=(vtt.level_size(2), vtt.level_size(2)))
    dx, dy = TIE_OFFSET
    top = 12 + dy - 4
    left = 12 + dx - 4
    for row in range(8):
        mean = round(sum(entry[0] for entry in scene.template[2][row]) / 8)
        level2[top + row, left:left + 9] = mean
    window = np.kron(level2, np.ones((4, 4), dtype=int))
    scene.window = [[int(value) for value in row] for row in window]
    return scene


def negative_scene():
    """A strong ramp along x in the template and the opposite ramp in the window."""
    detail = texture(53, waves=4, blobs=8, wave_amplitude=8.0, blob_amplitude=15.0, mean=0.0)

    def forward(x, y):
        return 40.0 + 1.8 * x + detail(x, y)

    def backward(x, y):
        return 255.0 - forward(x, y)

    return build_scene(forward, backward, similarity(1.02, 2.0), (49.5, 47.3), np.eye(2), (CENTRE, CENTRE),
                       limits=per_level(2, 2, 2))


def saturation_scene():
    scene = normal_scene(seed=59, true_translation=(46.0, 51.0), predicted_translation=(49.0, 48.5),
                         limits=per_level(3, 2, 2))
    scene.config.hinv[2] = [vtt.sat32(value << 14) for value in scene.config.hinv[2]]
    scene.notes.append("level-2 inverse Hessian scaled by 2^14 and saturated")
    return scene


@dataclass
class CaseSpec:
    name: str
    description: str
    build: object
    checks: list


def case_specs():
    specs = [
        CaseSpec("track_normal", "translation, 3 degree rotation and 4% scale; converges at every level",
                 normal_scene, [check_converged_every_level, check_tracked, check_ending("converged")]),
        CaseSpec("track_rotate", "12 degree rotation and 0.9 scale from a close predicted matrix",
                 lambda: tracking_scene(107, similarity(0.9, 12.0), (47.3, 49.1), similarity(0.92, 9.0), (49.0, 50.0)),
                 [check_converged_every_level, check_tracked]),
        CaseSpec("track_far_corner", "target near the bottom right corner, 22 px from the prediction",
                 lambda: tracking_scene(101, similarity(0.95, -5.0), (79.0, 80.0), np.eye(2), (57.0, 61.0)),
                 [check_ncc_moved(5), check_dropped, check_converged_every_level, check_tracked]),
        CaseSpec("track_reset_thresholds", "reset thresholds and limits; level 2 stops at its limit",
                 lambda: normal_scene(thresholds=(vtt.RESET_THRESH_A / vtt.ONE_Q29,
                                                  vtt.RESET_THRESH_T / vtt.ONE_Q24)),
                 [check_level_limit_reached(2), check_tracked]),
        CaseSpec("workload_l0_2", "track_normal frame, thresholds 0, limit 2 at every level; never converges",
                 lambda: zero_threshold(normal_scene(limits=per_level(2, 2, 2))),
                 [check_not_converged, check_counts(per_level(2, 2, 2)), check_ending("iter_limit")]),
        CaseSpec("workload_l0_6", "track_normal frame, thresholds 0, limit 2 at levels 2 and 1 and 6 at level 0",
                 lambda: zero_threshold(normal_scene(limits=per_level(2, 2, 6))),
                 [check_not_converged, check_counts(per_level(2, 2, 6)), check_ending("iter_limit")]),
    ]
    for name, dx, dy, seed in (("left", -8, 0, 61), ("right", 8, 0, 67), ("top", 0, -8, 71), ("bottom", 0, 8, 73)):
        specs.append(CaseSpec(f"ncc_edge_{name}", f"NCC peak at ({dx}, {dy}), rotation and scale",
                              lambda dx=dx, dy=dy, seed=seed: edge_peak_scene(dx, dy, seed),
                              [check_ncc_peak(dx, dy), check_tracked]))
    for name, axis, side, seed in (("left", "x", "low", 79), ("right", "x", "high", 83),
                                   ("top", "y", "low", 89), ("bottom", "y", "high", 97)):
        specs.append(CaseSpec(f"drop_{name}", f"samples off the {name} edge at every level",
                              lambda axis=axis, side=side, seed=seed: drop_edge_scene(axis, side, seed),
                              [check_edge(axis, side)]))
    specs.extend([
        CaseSpec("drop_level2_all", "every level-2 sample outside, no NCC peak; the run ends at level 2, not converged",
                 level2_outside_scene, [check_ended_off_window(2)]),
        CaseSpec("drop_all", "every sample outside, no NCC peak; the run ends at level 2, not converged",
                 all_outside_scene, [check_all_outside, check_ended_off_window(2), check_ending("few_samples")]),
        CaseSpec("drop_off_level0", "a level-0 step throws the pose to x = -57; the next iteration ends the run",
                 pushed_off_level0_scene, [check_ended_off_window(0)]),
        CaseSpec("drop_used_min", "flat frame; exactly 16, 64 and 256 samples used at levels 2, 1 and 0; converges",
                 lambda: flat_used_scene((0.0, 0.0), per_level(2, 2, 2)),
                 [check_used({2: 16, 1: 64, 0: 256}, True, per_level(1, 1, 1)), check_ending("converged")]),
        CaseSpec("drop_used_min_less_l2", "flat frame; 15 samples used at level 2; the run ends there",
                 lambda: flat_used_scene((-4.0, 4.0), per_level(3, 2, 2)),
                 [check_used({2: 15}, False, per_level(1, 0, 0)), check_ending("few_samples")]),
        CaseSpec("drop_used_min_less_l1", "flat frame; level 2 skipped, 63 samples used at level 1; the run ends there",
                 lambda: flat_used_scene((-2.0, 2.0), per_level(0, 2, 2)),
                 [check_used({1: 63}, False, per_level(0, 1, 0)), check_ending("few_samples")]),
        CaseSpec("drop_used_min_less_l0", "flat frame; levels 2 and 1 skipped, 255 samples used at level 0; the run ends",
                 lambda: flat_used_scene((-1.0, 1.0), per_level(0, 0, 3)),
                 [check_used({0: 255}, False, per_level(0, 0, 1)), check_ending("few_samples")]),
        CaseSpec("drop_used_min_less_l0_last", "flat frame; level-0 limit 1, 255 samples used on that one iteration; "
                 "few samples, not the limit",
                 lambda: flat_used_scene((-1.0, 1.0), per_level(0, 0, 1)),
                 [check_used({0: 255}, False, per_level(0, 0, 1)), check_ended_at_limit, check_ending("few_samples")]),
        CaseSpec("drop_off_level1", "level 2 converges, a level-1 step throws the pose off; the last level-1 "
                 "iteration the limit allows uses no sample",
                 pushed_off_level1_scene,
                 [check_level_converged(2), check_last_used(1, 0), check_ended_at_limit,
                  check_ending("few_samples")]),
        CaseSpec("drop_lost_zero_threshold", "every sample outside, thresholds 0, limit 1 at every level; "
                 "ends on the limit with every sample dropped",
                 lost_zero_threshold_scene,
                 [check_all_outside, check_counts(per_level(1, 1, 1)), check_ending("iter_limit")]),
        CaseSpec("ncc_flat_first", "first NCC candidate inside with variance 0",
                 flat_first_scene, [check_flat_first]),
        CaseSpec("ncc_flat_window", "flat window, no valid NCC candidate",
                 flat_window_scene, [check_flat_window]),
        CaseSpec("ncc_tie", "two NCC candidates of one pass with exactly equal best score",
                 tie_scene, [check_tie]),
        CaseSpec("ncc_negative", "only negative correlations; the least negative is the peak",
                 negative_scene, [check_negative]),
        CaseSpec("limit_level1_zero", "level-1 limit 0, level skipped",
                 lambda: normal_scene(limits=per_level(4, 0, 6)), [check_counts_positive_skip(1)]),
        CaseSpec("limit_all_zero", "all limits 0, no iteration",
                 lambda: normal_scene(limits=per_level(0, 0, 0)), [check_nothing_ran, check_ending("none")]),
        CaseSpec("limit_level1_last", "level-1 limit 1, level-0 limit 0; the one level-1 iteration fails the test "
                 "and ends the run on the limit",
                 lambda: normal_scene(limits=per_level(8, 1, 0)),
                 [check_counts(per_level(4, 1, 0)), check_ended_at_limit, check_ending("iter_limit")]),
        CaseSpec("limit_level0_converged", "level-0 limit 2; the second level-0 iteration converges on the limit",
                 lambda: normal_scene(limits=per_level(8, 8, 2)),
                 [check_counts(per_level(4, 2, 2)), check_ended_at_limit, check_ending("converged")]),
        CaseSpec("saturate_pose", "oversized level-2 inverse Hessian saturates increment and pose",
                 saturation_scene, [check_saturation]),
    ])
    return specs


def check_counts_positive_skip(level):
    def check(result, scene):
        require(result.counts[level] == 0 and all(result.counts[other] > 0 for other in range(vtt.LEVELS)
                                                   if other != level),
                f"iterations {result.counts}")
    return check


def zero_threshold(scene):
    scene.config.thresh_a = 0
    scene.config.thresh_t = 0
    return scene


# LEVEL-0 WINDOW READS
def new_word_reads(samples, level=0):
    """Window bank reads of each sample when a bank is read only for a word other than the
    one it read last, and word wa + 1 only at xi mod 8 = 7.

    The lane starts with no word held, and a dropped sample reads nothing.
    """
    held = [None] * vtt.BANKS
    reads = []
    for sample in samples:
        count = 0
        if sample.inside:
            xi = sample.x >> 29
            yi = sample.y >> 29
            words = (xi >> 3, (xi >> 3) + 1) if xi % 8 == 7 else (xi >> 3,)
            for y in (yi, yi + 1):
                for word in words:
                    bank, address = vtt.window_location(level, y, word)
                    if held[bank] != address:
                        held[bank] = address
                        count += 1
        reads.append(count)
    return reads


def level0_reads(result):
    """Reads of every level-0 sample, by lane, over all level-0 iterations."""
    lanes = {}
    for item in result.iterations:
        if item.level == 0:
            for lane, lane_result in enumerate(item.lanes):
                lanes.setdefault(lane, []).extend(new_word_reads(lane_result.samples))
    return [lanes[lane] for lane in sorted(lanes)]


def read_figures(reads):
    """Share of samples that read at least one bank, and bank reads per sample."""
    return sum(count > 0 for count in reads) / len(reads), sum(reads) / len(reads)


def check_level0_new_words(minimum):
    """Every lane iterates at level 0 with no sample dropped and needs a new word at `minimum`
    of its samples or more."""
    def check(result, scene):
        items = [item for item in result.iterations if item.level == 0]
        require(items and all(item.dropped == 0 for item in items),
                f"level 0 dropped {[item.dropped for item in items]}")
        shares = [read_figures(reads)[0] for reads in level0_reads(result)]
        require(all(share >= minimum for share in shares),
                f"new word at {', '.join(f'{share:.3f}' for share in shares)} of the level-0 samples")
    return check


# STEEP CASES
def steep_scene(limits):
    """track_normal's texture at an 80 degree rotation and scale 2.05.

    Along a template row a level-0 sample then moves about two window rows and a
    third of a pixel, so both rows of its neighbourhood are new at nearly every
    sample.
    """
    return zero_threshold(tracking_scene(11, similarity(2.05, 80.0), (50.3, 46.6),
                                         similarity(2.02, 77.5), (47.5, 48.8), limits=limits))


def steep_case_specs():
    specs = []
    for limit in (2, 6):
        specs.append(CaseSpec(
            f"workload_steep_l0_{limit}",
            f"80 degree rotation and scale 2.05, thresholds 0, limit 2 at levels 2 and 1 and {limit} at level 0; "
            "a new window word at nearly every level-0 sample",
            lambda limit=limit: steep_scene(per_level(2, 2, limit)),
            [check_not_converged, check_counts(per_level(2, 2, limit)), check_ending("iter_limit"),
             check_level0_new_words(0.95)]))
    return specs


CASE_SETS = {
    "main": (case_specs, os.path.join(REPOSITORY, "tests", "cases"), vtt.CASE_HEADER),
    "steep": (steep_case_specs, os.path.join(REPOSITORY, "tests", "cases", "steep"),
              "// generated by model/gen_cases.py --set steep; do not edit"),
}


def write_case(path, header, config, template, window, record):
    writes = vtt.register_writes(config)
    words = [len(writes)]
    words.extend((address << 32) | (data & vtt.MASK32) for address, data in writes)
    words.extend(vtt.template_beats(template))
    words.extend(vtt.window_beats(window))
    words.extend(record)
    with open(path, "w") as handle:
        handle.write(header + "\n")
        handle.writelines(f"{word:016x}\n" for word in words)


def report_reads(paths):
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        case = vtt.read_case(path)
        result = vtt.run(case.window, case.template, case.config, keep_samples=True)
        lanes = level0_reads(result)
        if not lanes:
            print(f"{name:26s} no level-0 iteration")
            continue
        share, rate = read_figures([count for reads in lanes for count in reads])
        by_lane = " ".join(f"{read_figures(reads)[0]:.3f}" for reads in lanes)
        print(f"{name:26s} level 0 iter {result.counts[0]} samples {sum(len(reads) for reads in lanes):5d} "
              f"new word {share:.3f} (lanes {by_lane}) bank reads/sample {rate:.2f}")
    return 0


# MAIN
def summary_line(name, result, elapsed):
    ncc = f"({result.ncc.dx:+d},{result.ncc.dy:+d})" if result.ncc.valid else "none"
    counts = "/".join(str(result.counts[level]) for level in (2, 1, 0))
    matrix, translation = decode_pose(result.pose)
    return (f"{name:26s} {result.ending:11s} iter {counts:8s} ncc {ncc:9s} dropped {result.dropped:5d} "
            f"t ({translation[0]:7.2f},{translation[1]:7.2f}) {elapsed * 1000:6.0f} ms")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Mudbank-VTT case files.")
    parser.add_argument("--set", default="main", choices=sorted(CASE_SETS), help="case set to generate")
    parser.add_argument("--out", help="folder for the case files (default: the set's folder)")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--reads", nargs="+", metavar="CASE",
                        help="print the level-0 window reads of case files and generate nothing")
    arguments = parser.parse_args(argv)
    if arguments.reads:
        return report_reads(arguments.reads)

    set_specs, out, header = CASE_SETS[arguments.set]
    out = arguments.out or out
    os.makedirs(out, exist_ok=True)
    specs = [spec for spec in set_specs() if not arguments.only or spec.name in arguments.only]
    failures = 0
    start = time.perf_counter()
    for spec in specs:
        scene = spec.build()
        begin = time.perf_counter()
        result = vtt.run(scene.window, scene.template, scene.config, keep_samples=True)
        elapsed = time.perf_counter() - begin
        print(summary_line(spec.name, result, elapsed))
        for note in scene.notes:
            print(f"  note: {note}")
        try:
            for check in spec.checks + [check_sum_range]:
                check(result, scene)
        except CaseError as error:
            failures += 1
            print(f"  FAILED: {error}")
            continue
        write_case(os.path.join(out, spec.name + ".hex"), header, scene.config, scene.template, scene.window,
                   result.record)

    if not arguments.only and not failures:
        with open(os.path.join(out, "index.txt"), "w") as handle:
            handle.write(header + "\n")
            handle.writelines(f"{spec.name} {spec.description}\n" for spec in specs)
    print(f"{len(specs)} cases in {time.perf_counter() - start:.1f} s, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
