import argparse
import sys
from pathlib import Path

import numpy as np

# SIZES
WIDTH = 1024
PAIRS = 512
BAND_ROWS = 16
SAMPLE_BITS = 14
LABEL_ENTRIES = 32

STILL = 0
WEAK = 1
STRONG = 2

SHOT_OFFSETS = ((0, 0), (0, 1), (1, 1), (1, 0))

# RING FIELDS
CONFIG_BITS = 384
FIELDS = (
    ("run", 0, 1, 1),
    ("frame_bands", 1, 8, 1),
    ("reference_shot", 9, 2, 1),
    ("weak_threshold", 11, 8, 1),
    ("strong_threshold", 19, 8, 1),
    ("weight", 27, 9, 4),
    ("noise_offset", 63, 12, 16),
    ("noise_slope", 255, 8, 16),
    ("diagonal_rule", 383, 1, 1),
)


def default_config():
    return {
        "run": 0,
        "frame_bands": 16,
        "reference_shot": 0,
        "weak_threshold": 32,
        "strong_threshold": 96,
        "weight": [0, 64, 160, 256],
        "noise_offset": [256] * 16,
        "noise_slope": [8] * 16,
        "diagonal_rule": 0,
    }


def pack_config(config):
    word = 0
    for name, position, width, count in FIELDS:
        values = config[name] if count > 1 else [config[name]]
        assert len(values) == count, name
        for i, value in enumerate(values):
            assert 0 <= value < (1 << width), (name, value)
            word |= value << (position + i * width)
    return word


def unpack_config(word):
    config = {}
    for name, position, width, count in FIELDS:
        values = [(word >> (position + i * width)) & ((1 << width) - 1) for i in range(count)]
        config[name] = values if count > 1 else values[0]
    return config


def strip_rows(config):
    bands = config["frame_bands"] or 256
    return BAND_ROWS * bands


# COLOR INDICES
def color_index(shot, rows, columns):
    dy, dx = SHOT_OFFSETS[shot]
    y = np.arange(rows)[:, None]
    x = np.arange(columns)[None, :]
    return 2 * ((y + dy) % 2) + ((x + dx) % 2)


def color_planes(strip):
    """Return the samples of color index 0 to 3 (R, G1, G2, B) as four planes."""
    rows, columns, _ = strip.shape
    planes = np.zeros((4, rows, columns), dtype=np.int64)
    for shot in range(4):
        index = color_index(shot, rows, columns)
        for k in range(4):
            planes[k] = np.where(index == k, strip[:, :, shot], planes[k])
    return planes


def mirror(plane, rows, columns):
    return np.pad(plane, ((rows, rows), (columns, columns)), mode="reflect")


def smooth(plane):
    """1-2-1 in both directions over a plane padded by one on every side."""
    horizontal = plane[:, :-2] + 2 * plane[:, 1:-1] + plane[:, 2:]
    return horizontal[:-2] + 2 * horizontal[1:-1] + horizontal[2:]


# SCORING
def noise(level, config):
    segment = level >> 10
    offset = np.array(config["noise_offset"], dtype=np.int64)[segment]
    slope = np.array(config["noise_slope"], dtype=np.int64)[segment]
    return offset + ((slope * level) >> 8)


def score(strip, config):
    """Return the class of every pixel and the smoothed sums E and V."""
    red, green1, green2, blue = color_planes(strip)

    # terms over rows -1..H and columns -1..1024
    red = mirror(red, 1, 2)
    blue = mirror(blue, 1, 2)
    green1 = mirror(green1, 1, 1)
    green2 = mirror(green2, 1, 1)

    g = green1 - green2
    dr = 2 * red[:, 1:-1] - red[:, :-2] - red[:, 2:]
    db = 2 * blue[:, 1:-1] - blue[:, :-2] - blue[:, 2:]
    e = (np.abs(g) >> 2) ** 2 + (np.abs(dr) >> 3) ** 2 + (np.abs(db) >> 3) ** 2

    n = noise((green1 + green2) >> 1, config)

    energy = smooth(e)
    variance = smooth(n)

    classes = np.full(energy.shape, STILL, dtype=np.int64)
    weak = 16 * energy > config["weak_threshold"] * variance
    strong = 16 * energy > config["strong_threshold"] * variance
    classes[weak] = WEAK
    classes[strong] = STRONG
    return classes, energy, variance


# REGIONS
def band_regions(classes, label_entries, diagonal_rule=False):
    """Label the motion regions of one band.

    Motion pixels touch when they are 8-connected. With the diagonal rule, diagonal
    neighbours touch only when both are strong.

    Returns the region of every pixel (the number of the region's first
    opening, -1 for a still pixel), the opening number of every opening pixel
    (-1 elsewhere), the kept mask and the overflow flag.
    """
    rows, columns = classes.shape
    motion = classes != STILL
    strong = classes == STRONG
    parent = {}

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    openings = np.full((rows, columns), -1, dtype=np.int64)
    label = np.full((rows, columns), -1, dtype=np.int64)
    count = 0
    for y in range(rows):
        for x in np.flatnonzero(motion[y]):
            earlier = [(y, x - 1), (y - 1, x - 1), (y - 1, x), (y - 1, x + 1)]
            earlier = [label[v, u] for v, u in earlier
                       if 0 <= v and 0 <= u < columns and motion[v, u]
                       and not (diagonal_rule and u != x and v != y and not (strong[y, x] and strong[v, u]))]
            if not earlier:
                openings[y, x] = count
                label[y, x] = count
                parent[count] = count
                count += 1
                continue
            label[y, x] = earlier[0]
            for other in earlier[1:]:
                union(earlier[0], other)

    region = np.full((rows, columns), -1, dtype=np.int64)
    for y, x in zip(*np.nonzero(motion)):
        region[y, x] = find(label[y, x])

    reserved = label_entries - 1
    kept_regions = set(region[classes == STRONG].tolist())
    kept_regions |= {find(i) for i in range(reserved, count)}
    kept = np.isin(region, sorted(kept_regions)) & motion
    return region, openings, kept, count > reserved


def regions(classes, label_entries=LABEL_ENTRIES, diagonal_rule=False):
    rows = classes.shape[0]
    region = np.full(classes.shape, -1, dtype=np.int64)
    openings = np.full(classes.shape, -1, dtype=np.int64)
    kept = np.zeros(classes.shape, dtype=bool)
    overflow = False
    for top in range(0, rows, BAND_ROWS):
        band = slice(top, top + BAND_ROWS)
        result = band_regions(classes[band], label_entries, diagonal_rule)
        region[band], openings[band], kept[band], band_overflow = result
        overflow |= band_overflow
    return region, openings, kept, overflow


# WEIGHTS
def dilate(mask):
    rows, columns = mask.shape
    padded = np.pad(mask, 1)
    grown = np.zeros_like(mask)
    for dy in range(3):
        for dx in range(3):
            grown |= padded[dy:dy + rows, dx:dx + columns]
    return grown


def weight_indices(kept):
    index = np.zeros(kept.shape, dtype=np.int64)
    for top in range(0, kept.shape[0], BAND_ROWS):
        band = kept[top:top + BAND_ROWS]
        ring1 = dilate(band)
        ring2 = dilate(ring1)
        index[top:top + BAND_ROWS] = band.astype(np.int64) + ring1 + ring2
    return index


# REPAIR
def composite(strip):
    red, green1, green2, blue = color_planes(strip)
    return np.stack([red * 4, (green1 + green2) * 2, blue * 4], axis=-1)


def sobel_direction(window):
    gx = (window[0][2] + 2 * window[1][2] + window[2][2]) - (window[0][0] + 2 * window[1][0] + window[2][0])
    gy = (window[0][0] + 2 * window[0][1] + window[0][2]) - (window[2][0] + 2 * window[2][1] + window[2][2])
    same_sign = ((gx > 0) & (gy > 0)) | ((gx < 0) & (gy < 0))
    return np.select(
        [np.abs(gx) > 2 * np.abs(gy), np.abs(gy) > 2 * np.abs(gx), same_sign],
        [0, 2, 1],
        3)


def repair(strip, index, config):
    """Return the repaired colors (R, G, B) of every pixel on the 16-bit scale."""
    rows, columns, _ = strip.shape
    shot = config["reference_shot"]
    mosaic = mirror(strip[:, :, shot].astype(np.int64), 1, 1)
    window = [[mosaic[i:i + rows, j:j + columns] for j in range(3)] for i in range(3)]
    direction = sobel_direction(window)
    center_index = color_index(shot, rows, columns)

    # candidates by position
    center = window[1][1] * 4
    horizontal = (window[1][0] + window[1][2]) * 2
    vertical = (window[0][1] + window[2][1]) * 2
    diagonal = np.select(
        [direction == 1, direction == 3],
        [(window[0][0] + window[2][2]) * 2, (window[0][2] + window[2][0]) * 2],
        window[0][0] + window[0][2] + window[2][0] + window[2][2])
    orthogonal = np.select(
        [direction == 0, direction == 2],
        [vertical, horizontal],
        window[0][1] + window[1][0] + window[1][2] + window[2][1])

    def rebuild_red_blue(k):
        place = center_index ^ k
        return np.select([place == 0, place == 1, place == 2], [center, horizontal, vertical], diagonal)

    green_center = (center_index == 1) | (center_index == 2)
    rebuilt = [rebuild_red_blue(0), np.where(green_center, center, orthogonal), rebuild_red_blue(3)]

    rebuilt = np.stack(rebuilt, axis=-1)
    current = composite(strip)
    blend = np.minimum(np.array(config["weight"], dtype=np.int64), 256)[index][:, :, None]
    return current + ((blend * (rebuilt - current)) >> 8), direction


# STRIP
def run_strip(strip, config, label_entries=LABEL_ENTRIES):
    strip = np.asarray(strip, dtype=np.int64)
    assert strip.shape == (strip_rows(config), WIDTH, 4), strip.shape
    assert strip.min() >= 0 and strip.max() < (1 << SAMPLE_BITS)

    classes, energy, variance = score(strip, config)
    region, openings, kept, overflow = regions(classes, label_entries, bool(config.get("diagonal_rule", 0)))
    index = weight_indices(kept)
    colors, direction = repair(strip, index, config)

    return {
        "beats": output_beats(colors),
        "colors": colors,
        "classes": classes,
        "energy": energy,
        "variance": variance,
        "region": region,
        "openings": openings,
        "kept": kept,
        "weight_index": index,
        "direction": direction,
        "label_overflow": overflow,
        "diagonal_rule": bool(config.get("diagonal_rule", 0)),
    }


# BEAT FORMATS
def input_beats(strip):
    beats = []
    for row in strip:
        for c in range(PAIRS):
            beat = 0
            for p in range(2):
                for s in range(4):
                    beat |= int(row[2 * c + p, s]) << (56 * p + SAMPLE_BITS * s)
            beats.append(beat)
    return beats


def strip_from_beats(beats, rows):
    assert len(beats) == rows * PAIRS, len(beats)
    strip = np.zeros((rows, WIDTH, 4), dtype=np.int64)
    for i, beat in enumerate(beats):
        y, c = divmod(i, PAIRS)
        for p in range(2):
            for s in range(4):
                strip[y, 2 * c + p, s] = (beat >> (56 * p + SAMPLE_BITS * s)) & 0x3FFF
    return strip


def output_beats(colors):
    beats = []
    for row in colors:
        for c in range(PAIRS):
            beat = 0
            for p in range(2):
                for k in range(3):
                    beat |= int(row[2 * c + p, k]) << (48 * p + 16 * k)
            beats.append(beat)
    return beats


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_case(directory):
    directory = Path(directory)
    config = unpack_config(read_hex(directory / "config.hex")[0])
    strip = strip_from_beats(read_hex(directory / "input.hex"), strip_rows(config))
    return strip, config


def write_case(directory, strip, config, result):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "config.hex", [pack_config(dict(config, run=0))], CONFIG_BITS // 4)
    write_hex(directory / "input.hex", input_beats(strip), 28)
    write_expect(directory, result)


def write_expect(directory, result):
    write_hex(Path(directory) / "expect.hex", result["beats"], 24)
    write_hex(Path(directory) / "status.hex", [int(result["label_overflow"])], 1)


def write_dump(directory, result):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, key in (("classes", "classes"), ("kept", "kept"), ("weights", "weight_index")):
        rows = ["".join(str(int(v)) for v in row) for row in result[key]]
        (directory / f"{name}.txt").write_text("\n".join(rows) + "\n")
    write_expect(directory, result)


# SUMMARY
def summary(result, label_entries=LABEL_ENTRIES):
    classes = result["classes"]
    region = result["region"]
    kept = result["kept"]
    lines = []
    counts = [int(np.count_nonzero(classes == k)) for k in (STILL, WEAK, STRONG)]
    lines.append(f"classes still {counts[0]} weak {counts[1]} strong {counts[2]}")
    for top in range(0, classes.shape[0], BAND_ROWS):
        band = slice(top, top + BAND_ROWS)
        ids = set(region[band][region[band] >= 0].tolist())
        kept_ids = set(region[band][kept[band]].tolist())
        openings = int(np.count_nonzero(result["openings"][band] >= 0))
        lines.append(f"band {top // BAND_ROWS} openings {openings} regions {len(ids)} "
                     f"kept {len(kept_ids)} dropped {len(ids) - len(kept_ids)}")
    histogram = [int(np.count_nonzero(result["weight_index"] == i)) for i in range(4)]
    lines.append("weight index " + " ".join(f"{i}:{h}" for i, h in enumerate(histogram)))
    ratio = 16 * result["energy"] / np.maximum(result["variance"], 1)
    line = f"16E/V largest on a still pixel {ratio[classes == STILL].max(initial=0):.1f}"
    if np.any(classes != STILL):
        line += f", smallest on a motion pixel {ratio[classes != STILL].min():.1f}"
    lines.append(line)
    lines.append(f"label_overflow {int(result['label_overflow'])} (LABEL_ENTRIES {label_entries}), "
                 f"diagonal_rule {int(result['diagonal_rule'])}")
    return "\n".join(lines)


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case directory with config.hex, input.hex, expect.hex and status.hex")
    parser.add_argument("--dump", metavar="DIR",
                        help="write classes, kept mask, weight indices and the recomputed expect files")
    parser.add_argument("--label-entries", type=int, default=LABEL_ENTRIES)
    parser.add_argument("--diagonal-rule", type=int, choices=(0, 1),
                        help="override ring position 383 (ECO revision), which the case sets otherwise")
    args = parser.parse_args()

    strip, config = read_case(args.case)
    if args.diagonal_rule is not None:
        config["diagonal_rule"] = args.diagonal_rule
    result = run_strip(strip, config, args.label_entries)
    print(summary(result, args.label_entries))
    if args.dump:
        write_dump(args.dump, result)

    expect = read_hex(Path(args.case) / "expect.hex")
    status = read_hex(Path(args.case) / "status.hex")[0] & 1
    errors = 0
    if len(expect) != len(result["beats"]):
        print(f"expect.hex has {len(expect)} beats, the model gives {len(result['beats'])}")
        errors += 1
    for i, (want, got) in enumerate(zip(expect, result["beats"])):
        if want != got:
            errors += 1
            if errors <= 10:
                y, c = divmod(i, PAIRS)
                print(f"beat {i} (row {y} pair {c}) expect {want:024x} model {got:024x}")
    if status != int(result["label_overflow"]):
        errors += 1
        print(f"status.hex gives label_overflow {status}, the model {int(result['label_overflow'])}")

    print("PASS" if errors == 0 else f"FAIL {errors} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
