import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import knot_model as km  # noqa: E402

SEED = 4721
CASES = Path(__file__).resolve().parent / "cases"
FULL_SCALE = (1 << km.SAMPLE_BITS) - 1


# SCENE
@dataclass
class MovingObject:
    name: str
    rectangles: list          # (top, left, height, width) relative to the origin
    origin: tuple             # (row, column) in shot 0
    step: tuple               # (rows, columns) moved between consecutive shots
    outcome: str              # kept, dropped or a role checked by its case
    color: tuple = None       # red, green, blue
    change: tuple = None      # added to the background instead of a color

    def mask(self, shot, rows, columns):
        mask = np.zeros((rows, columns), dtype=bool)
        row = self.origin[0] + self.step[0] * shot
        column = self.origin[1] + self.step[1] * shot
        for top, left, height, width in self.rectangles:
            y0, x0 = max(row + top, 0), max(column + left, 0)
            y1, x1 = max(row + top + height, 0), max(column + left + width, 0)
            mask[y0:y1, x0:x1] = True
        return mask

    def footprint(self, rows, columns):
        union = np.zeros((rows, columns), dtype=bool)
        for shot in range(4):
            union |= self.mask(shot, rows, columns)
        return km.dilate(union)


def gradient(rows, columns, corner_values):
    """Bilinear ramp between the four corner values (top left, top right, bottom left, bottom right)."""
    v = np.linspace(0.0, 1.0, rows)[:, None]
    u = np.linspace(0.0, 1.0, columns)[None, :]
    top_left, top_right, bottom_left, bottom_right = corner_values
    return ((1 - v) * ((1 - u) * top_left + u * top_right)
            + v * ((1 - u) * bottom_left + u * bottom_right))


def shots_of(background, objects):
    rows, columns, _ = background.shape
    scenes = np.repeat(background[None], 4, axis=0)
    for shot in range(4):
        for item in objects:
            mask = item.mask(shot, rows, columns)
            if item.color is None:
                scenes[shot][mask] = background[mask] + item.change
            else:
                scenes[shot][mask] = item.color
    return scenes


def noise_variance(level, config):
    segment = np.clip(level, 0, FULL_SCALE).astype(np.int64) >> 10
    offset = np.array(config["noise_offset"], dtype=float)[segment]
    slope = np.array(config["noise_slope"], dtype=float)[segment]
    return offset + slope * level / 256


def capture(scenes, config, rng):
    """Sample every shot through its color filter and add shot noise."""
    _, rows, columns, _ = scenes.shape
    channel_of_index = np.array([0, 1, 1, 2])
    strip = np.zeros((rows, columns, 4))
    for shot in range(4):
        channel = channel_of_index[km.color_index(shot, rows, columns)]
        strip[:, :, shot] = np.take_along_axis(scenes[shot], channel[:, :, None], axis=2)[:, :, 0]
    deviation = np.sqrt(noise_variance(strip, config))
    strip += rng.normal(0.0, 1.0, strip.shape) * deviation
    return np.clip(np.rint(strip), 0, FULL_SCALE).astype(np.int64)


def curved_noise_model(base, gain, bend):
    """Fit the 16 segments to the variance base + gain * L - bend * L^2."""
    def variance(level):
        return base + gain * level - bend * level * level
    offsets, slopes = [], []
    for segment in range(16):
        low, high = 1024 * segment, 1024 * segment + 1023
        slope = round((variance(high) - variance(low)) / 1023 * 256)
        offsets.append(round(variance(low) - slope * low / 256))
        slopes.append(slope)
    return offsets, slopes


def set_pixel(strip, row, column, red, green1, green2, blue):
    values = (red, green1, green2, blue)
    for shot in range(4):
        dy, dx = km.SHOT_OFFSETS[shot]
        strip[row, column, shot] = values[2 * ((row + dy) % 2) + ((column + dx) % 2)]


def tie_level(config, threshold, near):
    """Find a green level whose noise n makes threshold * n / 4 a square q * q."""
    for distance in range(2048):
        for level in (near - distance, near + distance):
            n = int(km.noise(np.array([level]), config)[0])
            if threshold * n % 4 == 0:
                q = int(np.sqrt(threshold * n // 4))
                if q * q == threshold * n // 4:
                    return level, q
    raise SystemExit(f"no level near {near} ties with threshold {threshold}")


def tie_patch(strip, config, top, left, height, width, threshold, pulses):
    """Write a noise-free flat patch with green pulses of q, 2q, ... on |G1 - G2| >> 2.

    A lone pulse of q has 16E = threshold * V at its own pixel.
    """
    planes = km.color_planes(strip)
    area = (slice(top, top + height), slice(left, left + width))
    red = int(np.median(planes[0][area]))
    blue = int(np.median(planes[3][area]))
    level, q = tie_level(config, threshold, int(np.median(planes[1][area])))
    for row in range(top, top + height):
        for column in range(left, left + width):
            set_pixel(strip, row, column, red, level, level, blue)
    for row, column, scale in pulses:
        set_pixel(strip, row, column, red, level + 2 * q * scale, level - 2 * q * scale, blue)
    return level, q


# CHECKS
def describe(name, config, result, objects):
    print(f"== {name}: frame_bands {config['frame_bands']} reference_shot {config['reference_shot']} "
          f"thresholds {config['weak_threshold']}/{config['strong_threshold']} weights {config['weight']}")
    print(km.summary(result))
    rows, columns = result["classes"].shape
    for item in objects:
        area = item.footprint(rows, columns)
        classes = result["classes"][area]
        kept = np.count_nonzero(result["kept"] & area)
        print(f"  {item.name:<20} weak {np.count_nonzero(classes == km.WEAK):>4} "
              f"strong {np.count_nonzero(classes == km.STRONG):>4} kept {kept:>4}")


def require(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


def check_outcomes(result, objects):
    rows, columns = result["classes"].shape
    for item in objects:
        area = item.footprint(rows, columns)
        motion = area & (result["classes"] != km.STILL)
        strong = area & (result["classes"] == km.STRONG)
        kept = area & result["kept"]
        require(np.any(motion), f"{item.name} shows no motion")
        if item.outcome == "kept":
            require(np.array_equal(kept, motion), f"{item.name} is not kept whole")
        elif item.outcome == "seeded":
            require(np.count_nonzero(kept & ~strong) >= 8, f"{item.name} keeps too few weak pixels")
        elif item.outcome == "reserved":
            require(np.array_equal(kept, motion), f"{item.name} is not kept whole")
            require(not np.any(strong), f"{item.name} has a strong pixel")
        elif item.outcome == "dropped":
            require(not np.any(strong), f"{item.name} has a strong pixel")
            require(not np.any(kept), f"{item.name} is partly kept")


def area_of(objects, outcome, rows):
    area = np.zeros((rows, km.WIDTH), dtype=bool)
    for item in objects:
        if item.outcome == outcome:
            area |= item.footprint(rows, km.WIDTH)
    return area


def check_classes_and_weights(result):
    for k in (km.STILL, km.WEAK, km.STRONG):
        require(np.any(result["classes"] == k), f"class {k} missing")
    for i in range(4):
        require(np.any(result["weight_index"] == i), f"weight index {i} missing")


# WORKLOAD
def workload(rng):
    config = km.default_config()
    config.update(frame_bands=2, reference_shot=2, weak_threshold=24, strong_threshold=80,
                  weight=[12, 72, 176, 256])
    config["noise_offset"], config["noise_slope"] = curved_noise_model(40.0, 0.5, 1.0e-5)
    rows = km.strip_rows(config)

    # smooth ramps with sharp horizontal and vertical edges
    background = np.stack([
        gradient(rows, km.WIDTH, (2500, 7000, 3500, 9000)),
        gradient(rows, km.WIDTH, (4000, 12000, 6000, 14000)),
        gradient(rows, km.WIDTH, (3000, 2000, 5000, 4000)),
    ], axis=-1)
    background[20:, 300:420] = (6000, 9000, 3000)
    background[:, 560:600, 1] += 3000
    background[:, 700:] += (600, 900, 400)
    background[6:10, 860:980] = (12000, 8000, 11000)

    weak, strong = (0, 400, 0), (0, 2000, 0)
    objects = [
        MovingObject("left border", [(0, 0, 6, 5)], (3, -6), (1, 2), "kept", color=(11000, 3000, 2000)),
        MovingObject("top border", [(0, 0, 4, 10)], (-2, 120), (0, 3), "kept", color=(1500, 13000, 9000)),
        MovingObject("bottom border", [(0, 0, 5, 8)], (29, 200), (1, -2), "kept", color=(12000, 12000, 12000)),
        MovingObject("right border", [(0, 0, 7, 6)], (20, 1021), (0, 1), "kept", color=(9000, 2000, 12000)),
        MovingObject("diagonal", [(0, 0, 4, 4), (4, 4, 4, 4)], (3, 460), (1, 1), "kept", color=(14000, 15000, 1000)),
        MovingObject("weak only", [(0, 0, 8, 3)], (4, 640), (0, 2), "dropped", change=weak),
        MovingObject("seam seed", [(0, 0, 4, 4)], (8, 780), (0, 3), "seam", change=strong),
        MovingObject("seam weak part", [(0, 0, 11, 4)], (12, 780), (0, 3), "seam", change=weak),
        MovingObject("weak with seed", [(0, 0, 8, 3)], (19, 900), (0, 2), "seeded", change=weak),
        MovingObject("its seed", [(0, 0, 2, 3)], (25, 900), (0, 2), "kept", change=strong),
        MovingObject("comb arms", [(0, 0, 6, 2), (0, 10, 6, 2), (0, 20, 6, 2)], (17, 620), (0, 1), "comb", change=weak),
        MovingObject("comb back", [(0, 0, 2, 26)], (23, 620), (1, 0), "comb", change=weak),
        MovingObject("hook", [(0, 0, 11, 2)], (17, 606), (0, 1), "hook", change=strong),
        MovingObject("hook foot", [(0, 0, 2, 13)], (24, 606), (1, 0), "hook", change=strong),
        MovingObject("vee left arm", [(0, 0, 10, 2)], (17, 724), (0, 1), "vee", change=weak),
        MovingObject("vee right arm", [(4, 0, 6, 2)], (17, 750), (0, 1), "vee", change=weak),
        MovingObject("vee seed", [(0, 0, 4, 2)], (17, 750), (0, 1), "vee", change=strong),
        MovingObject("vee base", [(0, 0, 2, 30)], (25, 724), (1, 0), "vee", change=weak),
    ]

    strip = capture(shots_of(background, objects), config, rng)

    # pixels exactly on the weak and the strong threshold
    weak_tie, strong_tie = (22, 479), (23, 524)
    ties = [
        tie_patch(strip, config, 18, 468, 11, 24, config["weak_threshold"], [(*weak_tie, 1), (22, 481, 4)]),
        tie_patch(strip, config, 18, 512, 11, 24, config["strong_threshold"], [(*strong_tie, 1)]),
    ]

    result = km.run_strip(strip, config)
    describe("workload", config, result, objects)
    check_outcomes(result, objects)
    check_classes_and_weights(result)

    # a tie stays below its threshold
    for name, (level, q) in zip(("weak", "strong"), ties):
        print(f"  {name} tie at green level {level} with |G1 - G2| >> 2 = {q}")
    energy, variance = result["energy"], result["variance"]
    require(16 * energy[weak_tie] == config["weak_threshold"] * variance[weak_tie], "weak tie is not exact")
    require(16 * energy[strong_tie] == config["strong_threshold"] * variance[strong_tie], "strong tie is not exact")
    require(result["classes"][weak_tie] == km.STILL and result["weight_index"][weak_tie] == 2,
            "weak tie is not a still pixel beside a kept one")
    require(result["classes"][strong_tie] == km.WEAK and result["weight_index"][strong_tie] == 0,
            "strong tie is not a weak pixel of a dropped region")

    # weak comb kept only through the merge of its root into the hook
    comb, hook = area_of(objects, "comb", rows), area_of(objects, "hook", rows)
    motion = comb & (result["classes"] != km.STILL)
    seed = hook & (result["classes"] == km.STRONG)
    require(np.any(seed), "hook has no strong pixel")
    require(not np.any(comb & ~hook & (result["classes"] == km.STRONG)), "comb has a strong pixel")
    require(np.array_equal((comb | hook) & result["kept"], (comb | hook) & (result["classes"] != km.STILL)),
            "comb and hook are not kept whole")
    require(len(set(result["region"][motion | seed].tolist())) == 1, "comb and hook are not one region")
    require(np.count_nonzero(result["openings"][comb & ~hook] >= 0) >= 3, "comb opens fewer than three times")

    # vee kept through the strong flag of the root its merge retires
    vee = area_of(objects, "vee", rows)
    motion = vee & (result["classes"] != km.STILL)
    strong_rows = np.nonzero(np.any(vee & (result["classes"] == km.STRONG), axis=1))[0]
    require(strong_rows.size and strong_rows.max() < 23, "vee has a strong pixel low down")
    require(np.array_equal(vee & result["kept"], motion), "vee is not kept whole")
    require(len(set(result["region"][motion].tolist())) == 1, "vee is not one region")

    # seam object in both bands, kept only above the edge
    area = area_of(objects, "seam", rows)
    motion = area & (result["classes"] != km.STILL)
    require(motion[15].any() and motion[16].any(), "seam object does not cross the band edge")
    require(np.array_equal(result["kept"][:16] & area[:16], motion[:16]), "seam object is not kept above the edge")
    require(not (area[16:] & (result["classes"][16:] == km.STRONG)).any(), "seam object has a strong pixel below the edge")
    require(not (area[16:] & result["kept"][16:]).any(), "seam object is kept below the edge")
    return strip, config, result


# OVERFLOW
def overflow(rng):
    config = km.default_config()
    config.update(frame_bands=1, reference_shot=0)
    rows = km.strip_rows(config)
    background = np.stack([
        gradient(rows, km.WIDTH, (5000, 6000, 5000, 6000)),
        gradient(rows, km.WIDTH, (7000, 9000, 7000, 9000)),
        gradient(rows, km.WIDTH, (4000, 4500, 4000, 4500)),
    ], axis=-1)

    # blobs opening in row 0, then two weak blobs numbered 30 and 31, then the rest
    weak, strong = (0, 200, 0), (0, 2500, 0)
    objects = []
    for i in range(29):
        outcome = "dropped" if i in (5, 14, 23) else "kept"
        change = weak if outcome == "dropped" else strong
        objects.append(MovingObject(f"upper {i}", [(0, 0, 3, 2)], (1, 8 + 30 * i), (0, 1), outcome, change=change))
    objects += [
        MovingObject("last own entry", [(0, 0, 3, 2)], (4, 960), (0, 1), "dropped", change=weak),
        MovingObject("first shared entry", [(0, 0, 3, 2)], (7, 985), (0, 1), "reserved", change=weak),
    ]
    for i in range(36):
        outcome = "reserved" if i in (28, 31, 34) else "kept"
        change = weak if outcome == "reserved" else strong
        objects.append(MovingObject(f"lower {i}", [(0, 0, 3, 2)], (10, 20 + 24 * i), (0, 1), outcome, change=change))

    # a weak arm opened early that joins a weak arm opened late
    faint = (0, 185, 0)
    objects += [
        MovingObject("joined left arm", [(0, 0, 12, 2)], (1, 930), (0, 1), "joined", change=faint),
        MovingObject("joined bar", [(0, 0, 2, 14)], (11, 930), (1, 0), "joined", change=faint),
        MovingObject("joined right arm", [(0, 0, 3, 2)], (10, 942), (0, 1), "joined", change=faint),
    ]

    strip = capture(shots_of(background, objects), config, rng)
    result = km.run_strip(strip, config)
    reported = [item for item in objects if item.change in (weak, faint)]
    describe("overflow", config, result, reported)
    check_outcomes(result, objects)
    require(result["label_overflow"], "no overflow")

    # opening numbers decide the weak regions
    reserved = km.LABEL_ENTRIES - 1
    openings = result["openings"]
    for item in reported:
        numbers = openings[item.footprint(rows, km.WIDTH) & (openings >= 0)]
        if item.outcome == "dropped":
            require(numbers.max() < reserved, f"{item.name} opens after the table is full")
        if item.outcome == "reserved":
            require(numbers.min() >= reserved, f"{item.name} opens before the table is full")
        if item.name == "last own entry":
            require(numbers.tolist() == [reserved - 1], f"{item.name} opens as {numbers.tolist()}")
        if item.name == "first shared entry":
            require(numbers.tolist() == [reserved], f"{item.name} opens as {numbers.tolist()}")
    joined = area_of(objects, "joined", rows)
    numbers = openings[joined & (openings >= 0)]
    motion = joined & (result["classes"] != km.STILL)
    print(f"  joined arms open as {sorted(numbers.tolist())}")
    require(numbers.min() < reserved <= numbers.max(), "joined arms do not straddle the full table")
    require(np.array_equal(result["kept"] & joined, motion), "joined arms are not kept whole")
    require(not np.any(joined & (result["classes"] == km.STRONG)), "joined arms have a strong pixel")
    require(len(set(result["region"][motion].tolist())) == 1, "joined arms are not one region")

    unlimited = km.run_strip(strip, config, label_entries=1 << 20)
    changed = np.count_nonzero(unlimited["kept"] != result["kept"])
    print(f"  kept pixels that an unlimited table would drop: {changed}")
    require(changed > 0, "the reserved entry changes nothing")
    require(not unlimited["label_overflow"], "unlimited table overflows")
    return strip, config, result


# EDGES
def edges(rng):
    config = km.default_config()
    config.update(frame_bands=1, reference_shot=3, weak_threshold=28, strong_threshold=88,
                  weight=[0, 100, 300, 511])
    rows = km.strip_rows(config)

    # flat colored margins, so a wrong Bayer parity at the mirror shows up
    flat = np.array([9000.0, 5000.0, 2500.0])
    hump = np.sin(np.pi * np.clip((np.arange(km.WIDTH) - 48) / (km.WIDTH - 96), 0, 1)) ** 2
    background = np.broadcast_to(flat + hump[:, None] * (-4000, 6000, 3500), (rows, km.WIDTH, 3)).copy()

    objects = [
        MovingObject("top left corner", [(0, 0, 4, 4)], (-1, -1), (1, 1), "kept", color=(2000, 14000, 12000)),
        MovingObject("near left border", [(0, 0, 4, 3)], (9, 2), (1, 0), "kept", color=(1000, 1000, 15000)),
        MovingObject("top border", [(0, 0, 3, 12)], (-2, 400), (1, 2), "kept", color=(14000, 14000, 14000)),
        MovingObject("bottom border", [(0, 0, 4, 12)], (13, 600), (1, -2), "kept", color=(1000, 2000, 1000)),
        MovingObject("right border", [(0, 0, 5, 3)], (1, 1021), (0, 1), "kept", color=(3000, 15000, 3000)),
        MovingObject("near right border", [(0, 0, 4, 3)], (9, 1019), (1, 0), "kept", color=(15000, 15000, 2000)),
    ]

    strip = capture(shots_of(background, objects), config, rng)
    result = km.run_strip(strip, config)
    describe("edges", config, result, objects)
    check_outcomes(result, objects)
    check_classes_and_weights(result)

    # repaired pixels on the outer columns whose window lies in the flat margin
    still = ~area_of(objects, "kept", rows)
    for column in (0, km.WIDTH - 1):
        repaired = still[:, column] & (result["weight_index"][:, column] > 0)
        error = np.abs(result["colors"][repaired, column] - 4 * flat).max()
        print(f"  flat pixels repaired in column {column}: {np.count_nonzero(repaired)}, "
              f"largest error {error:.0f}")
        require(repaired.any(), f"no flat pixel repaired in column {column}")
        require(error < 1000, f"flat pixels in column {column} are rebuilt from the wrong colors")
    return strip, config, result


# QUIET
def quiet(rng):
    config = km.default_config()
    config.update(frame_bands=1, reference_shot=1, weak_threshold=40, strong_threshold=120)
    rows = km.strip_rows(config)
    background = np.stack([
        gradient(rows, km.WIDTH, (800, 15000, 3000, 13000)),
        gradient(rows, km.WIDTH, (1200, 15500, 4000, 14000)),
        gradient(rows, km.WIDTH, (600, 14000, 2000, 12000)),
    ], axis=-1)

    strip = capture(shots_of(background, []), config, rng)
    result = km.run_strip(strip, config)
    describe("quiet", config, result, [])
    require(np.all(result["classes"] == km.STILL), "quiet case has motion")

    require(np.array_equal(result["colors"], km.composite(strip)), "quiet output differs from the composite")
    return strip, config, result


# DENSE
FIELD_TOP = 8
FIELD_LEFT = 20
FIELD_BLOCK = 8                   # columns that share one noise level
FIELD_SPREAD = 0.15
LOW_NOISE_SHARE = 0.5
LATTICE_ROWS = (9, 12)
SEED_ROWS = 5
SEED_COUNT = 24
SEED_FIRST = 16
SEED_PITCH = 42
SEED_MARGIN = 1024
LADDER_COLUMNS = slice(2, 5)      # strong top, weak below
BAR_COLUMNS = slice(10, 13)       # weak only


def log_uniform(rng, low_bits, high_bits, count):
    return [int(v) for v in np.rint(2.0 ** rng.uniform(low_bits, high_bits, count)) - 1]


def chroma_differences(red, blue):
    red = km.mirror(red, 0, 2)
    blue = km.mirror(blue, 0, 2)
    dr = (2 * red[:, 1:-1] - red[:, :-2] - red[:, 2:])[:, 1:-1]
    db = (2 * blue[:, 1:-1] - blue[:, :-2] - blue[:, 2:])[:, 1:-1]
    return dr, db


def green_difference(rng, target):
    """A signed g whose (|g| >> 2)^2 comes closest to the target, with random low bits."""
    size = np.rint(np.sqrt(np.maximum(target, 0))).astype(np.int64)
    sign = np.where(rng.random(size.shape) < 0.5, -1, 1)
    return sign * (4 * size + rng.integers(0, 4, size.shape))


def resized(g, size):
    sign = -1 if g < 0 else 1
    return sign * (4 * size + (abs(g) & 3))


@dataclass
class Picture:
    red: np.ndarray
    blue: np.ndarray
    level: np.ndarray                 # (G1 + G2) >> 1
    g: np.ndarray = None              # G1 - G2

    def greens(self):
        green1 = self.level + (self.g + 1) // 2
        return green1, green1 - self.g

    def fits(self):
        green1, green2 = self.greens()
        return (np.minimum(green1, green2) >= 0) & (np.maximum(green1, green2) <= FULL_SCALE)

    def strip(self):
        green1, green2 = self.greens()
        planes = [self.red, green1, green2, self.blue]
        rows, columns = self.red.shape
        strip = np.zeros((rows, columns, 4), dtype=np.int64)
        for shot in range(4):
            strip[:, :, shot] = np.choose(km.color_index(shot, rows, columns), planes)
        return strip


def tune_seed(picture, config, center, low, high):
    """Move the largest 16E - strong_threshold * V of a seed into [low, high] through g."""
    columns = slice(center - 3, center + 4)
    for _ in range(80):
        _, energy, variance = km.score(picture.strip(), config)
        margin = (16 * energy[:SEED_ROWS, columns]
                  - config["strong_threshold"] * variance[:SEED_ROWS, columns])
        row, column = np.unravel_index(np.argmax(margin), margin.shape)
        largest = int(margin[row, column])
        if low <= largest <= high:
            return largest
        need = (low + high) // 2 - largest
        column += center - 3

        # with s = |g| >> 2, the peak moves 16E in steps of 64 * (2s + 1) and a corner in steps of 16 * (2s + 1)
        for y, x, weight in ((row, column, 4), (row + 1 if row < 2 else row - 1, column + 1, 1)):
            size = abs(int(picture.g[y, x])) >> 2
            wanted = int(round(np.sqrt(max(size * size + need / (16 * weight), 0))))
            if wanted == size and weight == 1:
                wanted = max(size + (1 if need > 0 else -1), 0)
            change = 16 * weight * (wanted * wanted - size * size)
            if weight == 1 or abs(need - change) < abs(need):
                old = picture.g[y, x]
                picture.g[y, x] = resized(old, wanted)
                if not picture.fits()[y, x]:
                    picture.g[y, x] = old
                    continue
                break
    raise SystemExit(f"seed at column {center} does not settle")


def tune_lattice(picture, config, rng):
    """Bring lattice pixels within two units of V above or below the weak threshold.

    The lattice pitch is 3, so each pixel is tuned through its own 3x3 window alone, by g
    or by a level step within the segment.
    """
    weak = config["weak_threshold"]
    noise = km.noise(np.arange(FULL_SCALE + 1), config)
    _, energy, variance = km.score(picture.strip(), config)
    margin = 16 * energy - weak * variance
    points = [(y, x) for y in LATTICE_ROWS for x in range(FIELD_LEFT + 4, km.WIDTH - 2, 3)]
    settled = []
    for y, x in points:
        above = rng.random() < 0.5
        low, high = (1, 2 * weak) if above else (1 - 2 * weak, 0)
        current = int(margin[y, x])
        for _ in range(8):
            if low <= current <= high:
                break
            goal = rng.integers(low, high + 1)

            # every single change of g or level in the window, best first
            best = None
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    v, u = y + dy, x + dx
                    weight = (2 - abs(dy)) * (2 - abs(dx))
                    size = abs(int(picture.g[v, u])) >> 2
                    moves = [("g", wanted, 16 * weight * (wanted * wanted - size * size))
                             for wanted in range(max(size - 2, 0), size + 3) if wanted != size]
                    level = int(picture.level[v, u])
                    for other in range(max(level - 64, level & ~1023), min(level + 65, (level | 1023) + 1)):
                        change = int(noise[other] - noise[level])
                        if change != 0:
                            moves.append(("level", other, -weak * weight * change))
                    for kind, value, change in moves:
                        distance = abs(current + change - goal)
                        if best is None or distance < best[0]:
                            best = (distance, v, u, kind, value, change)

            _, v, u, kind, value, change = best
            old = picture.g[v, u], picture.level[v, u]
            if kind == "g":
                picture.g[v, u] = resized(picture.g[v, u], value)
            else:
                picture.level[v, u] = value
            if not picture.fits()[v, u]:
                picture.g[v, u], picture.level[v, u] = old
                break
            current += change
        if low <= current <= high:
            settled.append((y, x, above))
    return settled


def dense(rng):
    config = km.default_config()
    config.update(frame_bands=1, reference_shot=1, weak_threshold=40, strong_threshold=104,
                  weight=[16, 80, 176, 240])
    config["noise_offset"] = log_uniform(rng, 4, 12, 16)
    config["noise_slope"] = log_uniform(rng, 0, 8, 16)
    rows = km.strip_rows(config)
    weak, strong = config["weak_threshold"], config["strong_threshold"]
    y = np.arange(rows)[:, None]
    x = np.arange(km.WIDTH)[None, :]

    # ratio targets of 16E/V
    ratio = np.zeros((rows, km.WIDTH))
    field = (y >= FIELD_TOP) & (x >= FIELD_LEFT)
    ratio[field] = weak * rng.uniform(1 - FIELD_SPREAD, 1 + FIELD_SPREAD, np.count_nonzero(field))
    ratio[:, LADDER_COLUMNS] = 0.5 * (weak + strong)
    ratio[0:2, LADDER_COLUMNS] = 2.5 * strong
    ratio[:, BAR_COLUMNS] = 0.5 * (weak + strong)

    # seeds as round bumps, peaks alternating between even and odd columns
    bump = np.exp(-(np.arange(-2, 3)[:, None] ** 2 + np.arange(-2, 3)[None, :] ** 2) / 2.0)
    seeds = [SEED_FIRST + SEED_PITCH // 2 + SEED_PITCH * i + i % 2 for i in range(SEED_COUNT)]
    for center in seeds:
        ratio[0:SEED_ROWS, center - 2:center + 3] = 1.55 * strong * bump
    active = ratio > 0

    # Seeds take levels of low noise, so that one step of g at a corner moves 16E by less
    # than the seed margin.
    scale = np.arange(FULL_SCALE + 1)
    quiet_levels = scale[(km.noise(scale, config) <= 255) & (scale >= 1024) & (scale <= FULL_SCALE - 1024)]
    field_levels = scale[(km.noise(scale, config) <= 255) & (scale >= 256) & (scale <= FULL_SCALE - 256)]
    require(quiet_levels.size > 0 and field_levels.size > 0, "no level of low noise")
    level = rng.integers(0, FULL_SCALE + 1, (rows, km.WIDTH))
    seed_area = np.zeros((rows, km.WIDTH), dtype=bool)
    for center in seeds:
        seed_area[:SEED_ROWS, center - 3:center + 4] = True
    level[seed_area] = rng.choice(quiet_levels, np.count_nonzero(seed_area))

    # field levels in blocks of similar noise, half of them low
    blocks = km.WIDTH // FIELD_BLOCK
    block_level = np.where(rng.random(blocks) < LOW_NOISE_SHARE,
                           rng.choice(field_levels, blocks), rng.integers(64, FULL_SCALE - 64, blocks))
    block_levels = np.repeat(block_level, FIELD_BLOCK)[None, :] + rng.integers(-64, 65, (rows, km.WIDTH))
    level[field] = np.clip(block_levels, 0, FULL_SCALE)[field]
    target = ratio * km.noise(level, config) / 16

    # red and blue over the full scale, with perturbations in the field
    planes = []
    for _ in range(2):
        base = rng.uniform(1200, FULL_SCALE - 1200, (rows, 1))
        wave = (np.minimum(base - 300, FULL_SCALE - 300 - base)
                * np.cos(2 * np.pi * x / rng.uniform(600, 1400) + rng.uniform(0, 2 * np.pi)))
        smallest = np.minimum(np.minimum(target, np.roll(target, 1, axis=1)), np.roll(target, -1, axis=1))
        amplitude = np.where(field, 1.2 * np.sqrt(smallest), 1)
        perturbation = np.rint(rng.uniform(-1, 1, (rows, km.WIDTH)) * amplitude).astype(np.int64)
        planes.append(np.rint(base + wave).astype(np.int64) + perturbation)
    dr, db = chroma_differences(*planes)
    chroma = (np.abs(dr) >> 3) ** 2 + (np.abs(db) >> 3) ** 2

    # g fills each pixel up to its target, and levels move where a green leaves the scale
    picture = Picture(planes[0], planes[1], level)
    for _ in range(40):
        target = ratio * km.noise(picture.level, config) / 16
        picture.g = green_difference(rng, target - chroma)
        picture.g[~active] = rng.integers(-3, 4, np.count_nonzero(~active))
        outside = ~picture.fits()
        if not outside.any():
            break
        half = np.abs(picture.g[outside]) // 2 + 2
        picture.level[outside] = rng.integers(half, FULL_SCALE - half)
    require(not outside.any(), "green samples out of range")

    # weak threshold at the median of the field, then the lattice and the seeds
    _, energy, variance = km.score(picture.strip(), config)
    config["weak_threshold"] = int(np.rint(np.median(16 * energy[field] / variance[field])))
    lattice = tune_lattice(picture, config, rng)
    margins = []
    for i, center in enumerate(seeds):
        low, high = (1, SEED_MARGIN) if (i // 2) % 2 == 0 else (1 - SEED_MARGIN, 0)
        margins.append(tune_seed(picture, config, center, low, high))

    strip = picture.strip()
    result = km.run_strip(strip, config)
    describe("dense", config, result, [])
    check_classes_and_weights(result)
    require(result["label_overflow"], "no overflow")
    energy, variance = result["energy"], result["variance"]
    weak = config["weak_threshold"]

    # spread of the inputs
    red, green1, green2, blue = km.color_planes(strip)
    require(all(strip[:, :, s].min() < 512 and strip[:, :, s].max() > FULL_SCALE - 512 for s in range(4)),
            "a shot does not span the scale")
    require(set(((green1 + green2) >> 1).ravel() >> 10) == set(range(16)), "a noise segment is missing")
    for name, difference in zip(("dr", "db"), chroma_differences(red, blue)):
        for sign in (-1, 1):
            low_bits = set((difference[np.sign(difference) == sign] & 7).tolist())
            require(low_bits == set(range(8)), f"{name} misses low bits {sorted(set(range(8)) - low_bits)}")

    # field and lattice around the weak threshold
    ratio = 16 * energy / variance
    close = np.abs(ratio[field] / weak - 1) < 0.05
    print(f"  field median 16E/V {np.median(ratio[field]):.2f}, {close.mean():.0%} of the field within 5%, "
          f"{len(lattice)} lattice pixels within 2 V")
    require(close.mean() > 0.5, "field spreads too far from the weak threshold")
    require(len(lattice) > 400, "too few lattice pixels settle")
    margin = 16 * energy - weak * variance
    require(all((margin[y, x] > 0) == above and abs(margin[y, x]) <= 2 * weak for y, x, above in lattice),
            "lattice margins differ from their tuning")

    # seeds decided by their largest margin, each in its own label entry
    region, openings = result["region"], result["openings"]
    kept_seeds = 0
    for i, center in enumerate(seeds):
        area = np.zeros(region.shape, dtype=bool)
        area[:SEED_ROWS, center - 3:center + 4] = True
        labels = set(region[area & (region >= 0)].tolist())
        require(len(labels) == 1, f"seed at column {center} is not one region")
        members = np.isin(region, sorted(labels))
        require(not members[FIELD_TOP - 2:].any(), f"seed at column {center} reaches the field")
        require(openings[members].max() < km.LABEL_ENTRIES - 1, f"seed at column {center} opens late")
        require(result["kept"][members].all() == (margins[i] > 0), f"seed at column {center} has the wrong outcome")
        kept_seeds += margins[i] > 0
    print(f"  {len(seeds)} seeds, {kept_seeds} kept, largest margins from {min(margins)} to {max(margins)}")

    # ladder kept through its strong top, bar dropped, both crossing every row start
    classes, kept = result["classes"], result["kept"]
    ladder, bar = slice(0, 8), slice(8, 16)
    require((classes[:, LADDER_COLUMNS] != km.STILL).any(axis=1).all(), "ladder misses a row")
    require(np.array_equal(kept[:, ladder], classes[:, ladder] != km.STILL), "ladder is not kept whole")
    require(len(set(region[:, ladder][kept[:, ladder]].tolist())) == 1, "ladder is not one region")
    require(not (classes[3:, ladder] == km.STRONG).any(), "ladder has a strong pixel below its top")
    require((classes[:, BAR_COLUMNS] != km.STILL).any(axis=1).all(), "bar misses a row")
    require(not (classes[:, bar] == km.STRONG).any() and not kept[:, bar].any(), "bar is not a dropped weak region")
    return strip, config, result


# EXTREMES
PROBE_ROWS = (2, 7, 12, 13)       # strong, noise and two chroma rows in each band
STRONG_PROBES = 28
STRONG_FIRST = 20
STRONG_PITCH = 36
STRONG_MARGIN = 1024
NOISE_FIRST = 24
NOISE_PITCH = 16
NOISE_KINDS = (("below", 8192, 16383), ("above", 4096, 8191), ("below", 16384, 20414), ("above", 16384, 20414))
CHROMA_FIRST = (24, 48)
CHROMA_PITCH = 48
CHROMA_TERMS = (1030, 1250)       # |d| >> 3, whose square lies in [2^20, 2^21)
SQUARE_BIT = 1 << 20
CORNERS = ((-1, -1), (-1, 1), (1, -1), (1, 1))


def four_squares(value):
    """Four squares that add up to value, largest first."""
    for first in range(int(np.sqrt(value)), -1, -1):
        for second in range(min(first, int(np.sqrt(value - first ** 2))), -1, -1):
            for third in range(min(second, int(np.sqrt(value - first ** 2 - second ** 2))), -1, -1):
                rest = value - first ** 2 - second ** 2 - third ** 2
                fourth = int(np.sqrt(rest))
                if fourth * fourth == rest and fourth <= third:
                    return first, second, third, fourth
    raise SystemExit(f"{value} is not a sum of four squares")


def signed_term(rng, size):
    """A g with |g| >> 2 equal to size, either sign and random low bits."""
    return int(rng.choice((-1, 1))) * (4 * size + int(rng.integers(0, 4)))


def tent(step):
    """Heights of columns -4 to 4 of a tent whose tip has a second difference of 2 * step.

    The slope halves in steps beyond the tip, so every other column bends by about step / 4.
    """
    drops = np.concatenate(([0], np.cumsum((step, 3 * step // 4, step // 2, step // 4))))
    return drops[-1] - drops[np.abs(np.arange(-4, 5))]


def flatten(picture, row, column, level):
    picture.level[row - 2:row + 3, column - 3:column + 4] = level


def extremes(rng):
    config = km.default_config()
    config.update(frame_bands=2, reference_shot=2, weak_threshold=219, strong_threshold=251,
                  weight=[24, 88, 168, 256])
    offsets = [256] * 4 + [int(v) for v in rng.integers(1024, 4096, 12)]
    slopes = [8] * 4 + [int(v) for v in rng.integers(96, 256, 12)]
    offsets[12:14] = [4095, 4095]
    slopes[12:14] = [255, 255]
    config["noise_offset"], config["noise_slope"] = offsets, slopes
    rows = km.strip_rows(config)
    weak, strong = config["weak_threshold"], config["strong_threshold"]
    scale = np.arange(FULL_SCALE + 1)
    noise = km.noise(scale, config)

    def level_for(low, high, swing=0):
        usable = (noise >= low) & (noise <= high) & (scale > swing) & (scale < FULL_SCALE - swing)
        require(usable.any(), f"no level with noise in [{low}, {high}] and room for {swing}")
        return int(rng.choice(scale[usable]))

    def variance_at(row, column):
        return 16 * int(noise[picture.level[row, column]])

    # quiet background, flat along rows and different from row to row, with both ends of the scale in every shot
    red = np.repeat(rng.integers(500, FULL_SCALE - 500, (rows, 1)), km.WIDTH, axis=1)
    blue = np.repeat(rng.integers(500, FULL_SCALE - 500, (rows, 1)), km.WIDTH, axis=1)
    red[0:2] = [[0], [FULL_SCALE]]
    blue[0:2] = [[FULL_SCALE], [0]]
    red[-2:] = [[FULL_SCALE], [0]]
    blue[-2:] = [[0], [FULL_SCALE]]
    level = rng.integers(200, 4000, (rows, km.WIDTH))
    picture = Picture(red, blue, level, rng.integers(-3, 4, (rows, km.WIDTH)))

    strong_probes, noise_probes, chroma_probes = [], [], []
    for top in range(0, rows, km.BAND_ROWS):
        band = top // km.BAND_ROWS
        strong_row, noise_row = top + PROBE_ROWS[0], top + PROBE_ROWS[1]

        # strong probes: one pixel within STRONG_MARGIN of strong_threshold * V, V from 2^16 up
        for k in range(STRONG_PROBES):
            column = STRONG_FIRST + STRONG_PITCH * k + k % 2
            above = (k // 2) % 2 == 0
            low = 4096 * ((k + k // 4) % 4 + 1)
            high = min(low + 4095, int(noise.max()))
            flatten(picture, strong_row, column, level_for(low, high, 2 * int(np.sqrt(strong * high / 4)) + 4))
            limit = strong * variance_at(strong_row, column)
            size = int(np.sqrt((limit - STRONG_MARGIN) / 64))
            margin = int(rng.integers(1, STRONG_MARGIN + 1) if above else rng.integers(1 - STRONG_MARGIN, 1))
            margin -= (limit + margin - 64 * size * size) % 16
            margin += 16 if above and margin < 1 else 0
            corners = four_squares((limit + margin - 64 * size * size) // 16)
            picture.g[strong_row, column] = signed_term(rng, size)
            for (dy, dx), corner in zip(CORNERS, rng.permutation(corners)):
                picture.g[strong_row + dy, column + dx] = signed_term(rng, int(corner))
            strong_probes.append((strong_row, column, margin))

        # noise probes: a strong center beside a pixel just off the weak threshold
        for k in range((km.WIDTH - 2 * NOISE_FIRST) // NOISE_PITCH + 1):
            center = NOISE_FIRST + NOISE_PITCH * k + (k // 4) % 2
            side = 1 if k % 2 == 0 else -1
            kind, low, high = NOISE_KINDS[(k // 2) % len(NOISE_KINDS)]
            flatten(picture, noise_row, center, level_for(low, high, 2 * int(np.sqrt(1.25 * strong * high / 4)) + 8))
            variance = variance_at(noise_row, center)
            center_size = int(np.ceil(np.sqrt(1.25 * strong * variance / 64)))
            base = 32 * center_size ** 2 - weak * variance
            size = int(np.sqrt(-base / 64))
            size -= base + 64 * size * size > 0
            size += kind == "above"
            picture.g[noise_row, center] = signed_term(rng, center_size)
            picture.g[noise_row, center + side] = signed_term(rng, size)
            noise_probes.append((noise_row, center, center + side, kind))

        # chroma probes: one red or blue second difference whose square lies in [2^20, 2^21)
        for half, first in enumerate(CHROMA_FIRST):
            row = top + PROBE_ROWS[2 + half]
            for color, plane in enumerate((picture.red, picture.blue)):
                peaks = (half + color + band) % 2 == 0
                centers = range(first + CHROMA_PITCH * color, km.WIDTH - 16, 2 * CHROMA_PITCH)
                tents = [(c + i % 2, 4 * int(rng.integers(*CHROMA_TERMS)) + int(rng.integers(0, 4)))
                         for i, c in enumerate(centers)]
                foot = max(tent(step).max() for _, step in tents)
                plane[row, :] = FULL_SCALE - foot if peaks else foot
                for column, step in tents:
                    plane[row, column - 4:column + 5] += tent(step) if peaks else -tent(step)
                    chroma_probes.append((row, column, color))

    # chroma probe levels from the scores, which do not depend on the levels
    _, energy, _ = km.score(picture.strip(), config)
    for row, column, _ in chroma_probes:
        lowest, highest = 0, (16 * int(energy[row, column]) - 1) // strong
        for dy, dx in CORNERS + ((-1, 0), (1, 0), (0, -1), (0, 1)):
            weight = (2 - abs(dy)) * (2 - abs(dx))
            score = 16 * int(energy[row + dy, column + dx])
            lowest = max(lowest, -(-(score - 16 * weight * SQUARE_BIT) // weak))
            highest = min(highest, (score - 1) // weak)
        flatten(picture, row, column, level_for(-(-lowest // 16), highest // 16))

    require(picture.fits().all(), "green samples out of range")
    strip = picture.strip()
    result = km.run_strip(strip, config)
    describe("extremes", config, result, [])
    classes, energy, variance, kept = result["classes"], result["energy"], result["variance"], result["kept"]
    region, openings = result["region"], result["openings"]
    strong_margin = 16 * energy - strong * variance
    weak_margin = 16 * energy - weak * variance

    # a weight change shows at every probe pixel
    rebuilt, _ = km.repair(strip, np.full(classes.shape, 3), dict(config, weight=[256] * 4))
    shows = np.abs(rebuilt - km.composite(strip)).max(axis=2) >= 1024

    # strong probes: alone in their own label entry, decided by the margin alone
    for row, column, margin in strong_probes:
        top = row - row % km.BAND_ROWS
        members = region[top:top + km.BAND_ROWS] == region[row, column]
        require(strong_margin[row, column] == margin and abs(margin) <= STRONG_MARGIN + 16,
                f"strong probe at {row}, {column} is off its margin")
        require(np.count_nonzero(members) == 1 and openings[row, column] < km.LABEL_ENTRIES - 1,
                f"strong probe at {row}, {column} is not a region of its own")
        require(kept[row, column] == (margin > 0) and shows[row, column],
                f"strong probe at {row}, {column} does not show")
    values = [int(variance[row, column]) for row, column, _ in strong_probes]
    print(f"  {len(strong_probes)} strong probes, V from {min(values)} to {max(values)}, "
          f"{sum(margin > 0 for *_, margin in strong_probes)} kept")

    # noise probes: the pixel beside a strong center crosses the weak threshold when one term of V loses
    # bit 13 (or 14) of n, or gains bit 13
    reach = weak * 8192
    for row, center, column, kind in noise_probes:
        n = int(variance[row, column]) // 16
        require(classes[row, center] == km.STRONG and kept[row, center],
                f"noise probe at {row}, {center} has no strong center")
        if kind == "below":
            require(-reach < weak_margin[row, column] <= 0 and n >= 8192,
                    f"noise probe at {row}, {column} is not just below the weak threshold")
        else:
            require(0 < weak_margin[row, column] <= reach and not n & 8192,
                    f"noise probe at {row}, {column} is not just above the weak threshold")
        require(shows[row, column], f"noise probe at {row}, {column} does not show")
    print(f"  {len(noise_probes)} noise probes, n from {min(int(variance[r, c]) // 16 for r, _, c, _ in noise_probes)} "
          f"to {max(int(variance[r, c]) // 16 for r, _, c, _ in noise_probes)}")

    # chroma probes: every neighbour falls to still without the square's bit 20
    red, _, _, blue = km.color_planes(strip)
    for row, column, color in chroma_probes:
        plane = (red, blue)[color][row]
        term = abs(2 * int(plane[column]) - int(plane[column - 1]) - int(plane[column + 1])) >> 3
        require(SQUARE_BIT <= term * term < 2 * SQUARE_BIT, f"chroma probe at {row}, {column} has the term {term}")
        require(classes[row, column] == km.STRONG, f"chroma probe at {row}, {column} is not strong")
        for dy, dx in CORNERS + ((-1, 0), (1, 0), (0, -1), (0, 1)):
            weight = (2 - abs(dy)) * (2 - abs(dx))
            y, x = row + dy, column + dx
            require(kept[y, x] and 0 < weak_margin[y, x] <= 16 * weight * SQUARE_BIT and shows[y, x],
                    f"chroma probe at {row}, {column} has a neighbour off its margin")
    parities = {(row % 2, column % 2, color) for row, column, color in chroma_probes}
    require(len(parities) == 8, "chroma probes miss a row parity, column parity or color")
    print(f"  {len(chroma_probes)} chroma probes")

    require(all(strip[:, :, s].min() == 0 and strip[:, :, s].max() == FULL_SCALE for s in range(4)),
            "a shot does not reach both ends of the scale")
    return strip, config, result


# DIAGONAL RULE
# Noise-free flat picture at green level 8192, where n is 512 and V is 8192 on every pixel, so a
# lone e of 8192 raises 16E/V by 16 on each of its eight neighbours' corners and by 64 at itself.
DIAGONAL_LEVEL = 8192
DIAGONAL_SIZES = {"weak": 76, "strong": 89, "side": 53, "cross": 202}   # |g| >> 2 of a pixel of each kind
DIAGONAL_VARIANTS = ("alone", "upper side", "lower side", "strong lower", "strong lower upper side",
                     "strong lower lower side", "both strong", "strong crossing")
DIAGONAL_ROW = 6                  # row of the lower block's corner within its band
DIAGONAL_FIRST = 40
DIAGONAL_PITCH = 16
FILLER_ROW = 1
FILLER_FIRST = 600
SENTINEL_ROW = 11
SENTINEL_FIRST = 400
FIELD_PATCHES = ((2, 0), (2, 992), (3, 320), (3, 640))   # band and first column of 32
FIELD_ROWS = (2, 14)
FIELD_DENSITY = 0.2
FIELD_SIZES = (60, 110)


def diagonal_probe_outcome(variant, rule):
    """Whether the probe's weak block is kept, with the rule clear or set."""
    if variant in ("both strong", "strong crossing"):
        return True
    return not rule or variant not in ("alone", "strong lower")


def diagonal(rng):
    """Two 2x2 blocks that meet only at one corner pixel each, one weak and one strong.

    Band 0 puts the lower block's corner on even columns and band 1 on odd ones, each with the
    upper block up left and up right. In the strong crossing the two corners are the tips of two
    strong crosses, so the lower tip opens no region only if the diagonal joins them. Bands 2 and 3 hold random patches, two of them on the strip
    edges.
    """
    config = km.default_config()
    config.update(frame_bands=4, reference_shot=1, weak_threshold=96, strong_threshold=136,
                  weight=[0, 96, 192, 256])
    rows = km.strip_rows(config)
    size = np.zeros((rows, km.WIDTH), dtype=np.int64)

    def block(row, column, kind, down, across):
        for dy in (0, down):
            for dx in (0, across):
                size[row + dy, column + dx] = DIAGONAL_SIZES[kind]

    # probes: the lower corner at (row, x) and the upper corner at (row - 1, x + across)
    probes = []
    for band in (0, 1):
        column = DIAGONAL_FIRST
        row = band * km.BAND_ROWS + DIAGONAL_ROW
        for across in (-1, 1):
            for variant in DIAGONAL_VARIANTS:
                x = column + band
                lower = "strong" if variant.startswith("strong") or variant == "both strong" else "weak"
                upper = "weak" if lower == "strong" and variant not in DIAGONAL_VARIANTS[6:] else "strong"
                if variant == "strong crossing":
                    size[row + 1, x] = DIAGONAL_SIZES["cross"]
                    size[row - 2, x + across] = DIAGONAL_SIZES["cross"]
                else:
                    block(row, x, lower, 1, -across)
                    block(row - 1, x + across, upper, -1, across)
                if variant.endswith("upper side"):
                    size[row - 1, x] = DIAGONAL_SIZES["side"]
                if variant.endswith("lower side"):
                    size[row, x + across] = DIAGONAL_SIZES["side"]
                probes.append((variant, band, across, row, x))
                column += DIAGONAL_PITCH

    # random patches
    for band, first in FIELD_PATCHES:
        top = band * km.BAND_ROWS
        area = (slice(top + FIELD_ROWS[0], top + FIELD_ROWS[1]), slice(first, first + 32))
        chosen = rng.random(size[area].shape) < FIELD_DENSITY
        size[area] = np.where(chosen, rng.integers(*FIELD_SIZES, chosen.shape), 0)

    def picture():
        g = np.where(rng.random(size.shape) < 0.5, -1, 1) * (4 * size + rng.integers(0, 4, size.shape))
        return Picture(np.full(size.shape, 6000), np.full(size.shape, 4000),
                       np.full(size.shape, DIAGONAL_LEVEL), np.where(size > 0, g, 0))

    # Strong fillers before the probes and two weak sentinels after them put the rule's openings
    # at exactly 30 before the first sentinel, so one opening more or less keeps or drops one.
    sentinels = []
    for band in (0, 1):
        for k in range(2):
            row, column = band * km.BAND_ROWS + SENTINEL_ROW, SENTINEL_FIRST + 8 * k
            block(row, column, "weak", 1, 1)
            sentinels.append((band, k, row, column))
    strip = picture().strip()
    for band in (0, 1):
        opened = km.run_strip(strip, dict(config, diagonal_rule=1))["openings"][band * km.BAND_ROWS:][:km.BAND_ROWS]
        missing = km.LABEL_ENTRIES - int(np.count_nonzero(opened >= 0))
        require(missing >= 0, f"band {band} opens too often for its sentinels")
        for k in range(missing):
            block(band * km.BAND_ROWS + FILLER_ROW, FILLER_FIRST + 8 * k, "strong", 1, 1)
    strip = picture().strip()

    results = [km.run_strip(strip, dict(config, diagonal_rule=rule)) for rule in (0, 1)]
    for rule, result in enumerate(results):
        describe(f"diagonal, rule {rule}", config, result, [])
        classes, kept, openings = result["classes"], result["kept"], result["openings"]

        for variant, band, across, row, x in probes:
            name = f"{variant} probe at row {row}, column {x}"
            if variant == "strong crossing":
                tips = classes[row, x], classes[row - 1, x + across]
                sides = classes[row - 1, x], classes[row, x + across]
                require(tips == (km.STRONG, km.STRONG) and sides == (km.STILL, km.STILL), f"{name} has the wrong classes")
                require(openings[row, x] < 0 and result["region"][row, x] == result["region"][row - 1, x + across],
                        f"{name} is not joined at its tips")
                continue
            lower = np.zeros(classes.shape, dtype=bool)
            upper = np.zeros(classes.shape, dtype=bool)
            lower[row:row + 2, min(x, x - across):max(x, x - across) + 1] = True
            upper[row - 2:row, min(x, x + 2 * across) + 1:max(x, x + 2 * across)] = True
            weak_block, strong_block = (lower, upper) if variant in DIAGONAL_VARIANTS[:3] else (upper, lower)
            require(np.all(classes[strong_block] == km.STRONG), f"{name} has a strong block that is not strong")
            require(np.all((classes[weak_block] == km.STRONG) == (variant == "both strong"))
                    and np.all(classes[weak_block] != km.STILL), f"{name} has the wrong classes")
            sides = [(row - 1, x), (row, x + across)]
            for (y, u), moving in zip(sides, (variant.endswith("upper side"), variant.endswith("lower side"))):
                require(classes[y, u] == (km.WEAK if moving else km.STILL), f"{name} has the wrong side at {y}, {u}")
            outcome = diagonal_probe_outcome(variant, rule)
            require(np.all(kept[strong_block]) and np.all(kept[weak_block]) == outcome
                    and np.any(kept[weak_block]) == outcome, f"{name} has the wrong outcome")
            require(openings[lower | upper].max() < km.LABEL_ENTRIES - 1, f"{name} opens after the table is full")

        for band, k, row, column in sentinels:
            area = (slice(row, row + 2), slice(column, column + 2))
            number = int(openings[area].max())
            require(np.all(classes[area] == km.WEAK), f"sentinel {k} of band {band} is not weak")
            if rule:
                require(number == km.LABEL_ENTRIES - 2 + k, f"sentinel {k} of band {band} opens as {number}")
            require(np.all(kept[area]) == (number >= km.LABEL_ENTRIES - 1), f"sentinel {k} of band {band} is wrongly kept")
        print("  probe outcomes as planned, sentinels open as "
              + ", ".join(str(int(openings[r:r + 2, c:c + 2].max())) for _, _, r, c in sentinels))

    # every weak block shows a change of its weight at the output
    rebuilt, _ = km.repair(strip, np.full(results[0]["classes"].shape, 3), dict(config, weight=[256] * 4))
    shows = np.any(rebuilt != km.composite(strip), axis=2)
    for variant, band, across, row, x in probes:
        require(shows[row - 2:row + 2, min(x, x + 2 * across):max(x, x + 2 * across) + 1].any()
                or variant == "strong crossing", f"{variant} probe at {row}, {x} does not show")
    for band, k, row, column in sentinels:
        require(shows[row:row + 2, column:column + 2].any(), f"sentinel {k} of band {band} does not show")

    # the two settings differ at the output wherever a probe outcome differs
    changed = np.any(results[0]["colors"] != results[1]["colors"], axis=2)
    for variant, band, across, row, x in probes:
        if diagonal_probe_outcome(variant, 0) != diagonal_probe_outcome(variant, 1):
            require(changed[row - 2:row + 2, x - 3:x + 4].any(), f"{variant} probe at {row}, {x} does not show")
    field = slice(2 * km.BAND_ROWS, 4 * km.BAND_ROWS)
    differ = np.count_nonzero(results[0]["kept"][field] != results[1]["kept"][field])
    print(f"  random patches: kept pixels that the rule changes {differ}, outputs that differ "
          f"{np.count_nonzero(changed[field])}")
    require(differ > 0 and np.count_nonzero(changed[field]) > 0, "the rule changes nothing in the random patches")
    return strip, config, results


# DIAGONAL RULE PROBES
# One band for each label choice of the rule that a strong region 0 would hide. Label 0 of every
# band is a lone weak pixel that must be dropped, so a motion pixel that no selection names joins
# it and changes what is kept. Band 1 puts bright still pixels, whose n is 16 times that of the field, around the
# still pixel above its lower strong pixel, because with flat noise a pixel orthogonal to a weak
# and two strong pixels cannot stay still.
PROBE_LEVEL = 8192
PROBE_BRIGHT = 12288
PROBE_NOISE = (12, 2048, 128)             # segment, offset and slope that give n 8192 at PROBE_BRIGHT
PROBE_BANDS = (
    # pixels as (row, column, |g| >> 2), bright pixels, the pixel whose outcome a fault flips
    ([(0, 11, 120), (4, 99, 118), (4, 100, 84), (5, 100, 77)], [], (5, 100)),
    ([(0, 11, 120), (4, 100, 148), (4, 102, 178), (5, 101, 115)], [(3, 101), (4, 104), (6, 99), (6, 103)],
     (0, 11)),
    ([(0, 11, 120), (4, 99, 124), (5, 100, 94), (10, 500, 140)], [], (5, 100)),
)
PROBE_CLASSES = (
    {(0, 11): km.WEAK, (4, 99): km.STRONG, (4, 100): km.WEAK, (5, 100): km.WEAK},
    {(0, 11): km.WEAK, (4, 100): km.WEAK, (4, 102): km.STRONG, (5, 101): km.STRONG},
    {(0, 11): km.WEAK, (4, 99): km.STRONG, (5, 100): km.WEAK, (10, 500): km.STRONG},
)
PROBE_KEPT = ({(4, 99), (4, 100), (5, 100)}, {(4, 102), (5, 101)}, {(4, 99), (10, 500)})


def diagonal_probe():
    config = km.default_config()
    config.update(frame_bands=len(PROBE_BANDS), reference_shot=0, weak_threshold=96, strong_threshold=136,
                  weight=[0, 96, 192, 256], diagonal_rule=1)
    segment, offset, slope = PROBE_NOISE
    config["noise_offset"][segment] = offset
    config["noise_slope"][segment] = slope
    rows = km.strip_rows(config)
    size = np.zeros((rows, km.WIDTH), dtype=np.int64)
    level = np.full((rows, km.WIDTH), PROBE_LEVEL)
    for band, (pixels, bright, _) in enumerate(PROBE_BANDS):
        top = band * km.BAND_ROWS
        for row, column, value in pixels:
            size[top + row, column] = value
        for row, column in bright:
            level[top + row, column] = PROBE_BRIGHT
    picture = Picture(np.full(size.shape, 6000), np.full(size.shape, 4000), level, 4 * size)
    strip = picture.strip()
    result = km.run_strip(strip, config)
    describe("diagonal_probe", config, result, [])
    bright_noise, field_noise = km.noise(np.array([PROBE_BRIGHT, PROBE_LEVEL]), config)
    require(bright_noise == 16 * field_noise, "bright pixels do not have 16 times the field's n")

    # classes and outcomes of every band
    scaled = 16 * result["energy"]
    margin = np.minimum(np.abs(scaled - config["weak_threshold"] * result["variance"]),
                        np.abs(scaled - config["strong_threshold"] * result["variance"]))
    for band, (wanted, kept_pixels, (_, _, flipped)) in enumerate(zip(PROBE_CLASSES, PROBE_KEPT, PROBE_BANDS)):
        top = band * km.BAND_ROWS
        classes = np.full((km.BAND_ROWS, km.WIDTH), km.STILL)
        kept = np.zeros((km.BAND_ROWS, km.WIDTH), dtype=bool)
        for pixel, kind in wanted.items():
            classes[pixel] = kind
        for pixel in kept_pixels:
            kept[pixel] = True
        band_rows = slice(top, top + km.BAND_ROWS)
        require(np.array_equal(result["classes"][band_rows], classes), f"band {band} has the wrong classes")
        require(np.array_equal(result["kept"][band_rows], kept), f"band {band} has the wrong kept pixels")
        require(result["openings"][top, 11] == 0, f"band {band} does not open with its weak pixel")

        # the fault's outcome shows at the output
        wrong = result["kept"].copy()
        wrong[top + flipped[0], flipped[1]] ^= True
        colors, _ = km.repair(strip, km.weight_indices(wrong), config)
        differ = np.count_nonzero(np.any(colors != result["colors"], axis=2))
        print(f"  band {band}: 16E at least {int(margin[band_rows].min())} from a threshold, "
              f"outputs that a flip of {flipped} changes {differ}")
        require(differ > 0, f"band {band} does not show a flip of {flipped}")
    return strip, config, result


# MAIN
def main():
    start = time.time()
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    rng = np.random.default_rng(SEED)
    for name, build in (("workload", workload), ("overflow", overflow), ("edges", edges), ("quiet", quiet),
                        ("dense", dense), ("extremes", extremes)):
        strip, config, result = build(rng)
        km.write_case(target / name, strip, config, result)
    strip, config, results = diagonal(rng)
    for name, rule in (("diagonal", 0), ("diagonal_rule", 1)):
        km.write_case(target / name, strip, dict(config, diagonal_rule=rule), results[rule])
    strip, config, result = diagonal_probe()
    km.write_case(target / "diagonal_probe", strip, config, result)
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
