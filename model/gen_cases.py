# Haro-HMU case generator

import argparse
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hmu_model import FrameConfig, div, run_frame

MAGIC = 0x484D0002
COLUMNS = 1024
HEADER_WORDS = 4
FRAME_HEADER_WORDS = 8
WORD_LIMIT = 60000
UNITY_GAIN = 4096
PLANES = ("phase", "modulation", "right", "left", "bottom", "top")


@dataclass
class Frame:
    width: int
    height: int
    config: FrameConfig
    table_index: int
    phase: list
    modulation: list
    right: list
    left: list
    bottom: list
    top: list


class Source:
    """Deterministic random values built only on random.random(), whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def chance(self, probability):
        return self.generator.random() < probability

    def pick(self, values):
        return values[self.integer(0, len(values) - 1)]


def clamp(value, low, high):
    return max(low, min(high, value))


def grid(width, height, value):
    return [[value] * width for _ in range(height)]


# Case file words

def calibration_word(gain, offset):
    return (offset & 0xFFFF) << 16 | gain


def pixel_words(frame, r, c):
    intensity = (
        frame.right[r][c]
        | frame.left[r][c] << 10
        | frame.bottom[r][c] << 20
        | frame.top[r][c] << 30
    )
    low = intensity & 0xFFFFFFFF
    high = frame.phase[r][c] << 16 | frame.modulation[r][c] << 8 | intensity >> 32
    return low, high


def model_result(frame, tables):
    return run_frame(
        frame.width,
        frame.height,
        frame.config,
        tables[frame.table_index],
        frame.phase,
        frame.modulation,
        frame.right,
        frame.left,
        frame.bottom,
        frame.top,
    )


def encode_case(frames, table0, table1):
    """Return the case file words and the model result of each frame."""
    tables = (table0, table1)
    words = [MAGIC, len(frames), 0, 0]
    for table in tables:
        if len(table) != COLUMNS:
            raise ValueError("a calibration table needs 1024 columns")
        words += [calibration_word(gain, offset) for gain, offset in table]

    results = []
    for frame in frames:
        if frame.width % 2 or not 64 <= frame.width <= 1024 or not 2 <= frame.height <= 4096:
            raise ValueError(f"frame size {frame.width} x {frame.height} is not allowed")
        config = frame.config
        words += [
            frame.width,
            frame.height,
            config.mod_min,
            config.conf_gain,
            config.trust_min,
            config.slope_shift,
            frame.table_index,
            0,
        ]
        for r in range(frame.height):
            for c in range(frame.width):
                words += pixel_words(frame, r, c)

        result = model_result(frame, tables)
        results.append(result)
        for r in range(frame.height):
            for c in range(frame.width):
                words.append(result["quality"][r][c] << 16 | result["height"][r][c])

    words[2] = len(words)
    return words, results


def decode_case(words):
    if words[0] != MAGIC or words[2] != len(words):
        raise ValueError("bad magic or word count")

    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    tables = []
    for index in range(2):
        start = HEADER_WORDS + index * COLUMNS
        tables.append([(word & 0xFFFF, signed(word >> 16)) for word in words[start:start + COLUMNS]])

    frames = []
    position = HEADER_WORDS + 2 * COLUMNS
    for _ in range(words[1]):
        width, height, mod_min, conf_gain, trust_min, slope_shift, table_index, _ = words[position:position + 8]
        position += FRAME_HEADER_WORDS
        count = width * height
        planes = {name: [] for name in PLANES}
        for i in range(count):
            low = words[position + 2 * i]
            high = words[position + 2 * i + 1]
            intensity = (high & 0xFF) << 32 | low
            planes["right"].append(intensity & 0x3FF)
            planes["left"].append(intensity >> 10 & 0x3FF)
            planes["bottom"].append(intensity >> 20 & 0x3FF)
            planes["top"].append(intensity >> 30 & 0x3FF)
            planes["modulation"].append(high >> 8 & 0xFF)
            planes["phase"].append(high >> 16)
        position += 2 * count
        expected = words[position:position + count]
        position += count
        frames.append({
            "width": width,
            "height": height,
            "config": FrameConfig(mod_min, conf_gain, trust_min, slope_shift),
            "table": tables[table_index],
            "table_index": table_index,
            "planes": planes,
            "expected": expected,
        })
    if position != len(words):
        raise ValueError("frames do not fill the file")
    return frames


# Calibration tables

def drifting_table(source, gain_range, offset_range, step):
    gain_low, gain_high = gain_range
    offset_low, offset_high = offset_range
    gain = (gain_low + gain_high) // 2
    offset = (offset_low + offset_high) // 2
    table = []
    for _ in range(COLUMNS):
        gain = clamp(gain + source.integer(-step, step), gain_low, gain_high)
        offset = clamp(offset + source.integer(-step, step), offset_low, offset_high)
        table.append((gain, offset))
    return table


def phase_for_height(target, gain, offset):
    """Return the phase whose phase height is target, or the nearest one below it."""
    if gain == 0:
        return 0
    estimate = clamp(((target - offset) << 12) // gain, 0, 65535)
    best = estimate
    for phase in range(max(0, estimate - 2), min(65535, estimate + 3)):
        value = (phase * gain >> 12) + offset
        if value == target:
            return phase
        if value < target:
            best = phase
    return best


# Surfaces

def intensity_pair(total, quotient):
    first = (total * (1024 + quotient) + 1024) // 2048
    second = total - first
    return clamp(first, 0, 1022), clamp(second, 0, 1022)


def surface(base, tilt_x, tilt_y, curvature, center, slope_shift):
    """Return a function of (r, c) giving a height and the x and y quotients of its slopes.

    Tilts are in 1/16 LSB a pixel and curvature in 1/256 LSB a pixel squared.
    """
    center_r, center_c = center
    scale = 1 << slope_shift

    def evaluate(r, c):
        dr = r - center_r
        dc = c - center_c
        value = base + (tilt_x * c + tilt_y * r) // 16 + curvature * (dr * dr + dc * dc) // 256
        quotient_x = (tilt_x * scale) // 16 + (2 * curvature * dc * scale) // 256
        quotient_y = (tilt_y * scale) // 16 + (2 * curvature * dr * scale) // 256
        return clamp(value, 0, 65535), clamp(quotient_x, -1000, 1000), clamp(quotient_y, -1000, 1000)

    return evaluate


def surface_frame(source, width, height, config, table, shape, modulation_range, phase_noise=3, table_index=0):
    planes = {name: grid(width, height, 0) for name in PLANES}
    low, high = modulation_range
    for r in range(height):
        for c in range(width):
            value, quotient_x, quotient_y = shape(r, c)
            gain, offset = table[c]
            phase = phase_for_height(value, gain, offset) + source.integer(-phase_noise, phase_noise)
            planes["phase"][r][c] = clamp(phase, 0, 65535)
            planes["modulation"][r][c] = source.integer(low, high)
            total_x = source.integer(300, 1200)
            total_y = source.integer(300, 1200)
            right, left = intensity_pair(total_x, quotient_x + source.integer(-4, 4))
            bottom, top = intensity_pair(total_y, quotient_y + source.integer(-4, 4))
            planes["right"][r][c] = right
            planes["left"][r][c] = left
            planes["bottom"][r][c] = bottom
            planes["top"][r][c] = top
    return Frame(width, height, config, table_index, **planes)


def random_shape(source, width, height, slope_shift):
    base = source.integer(4000, 40000)
    tilt_x = source.integer(-120, 120)
    tilt_y = source.integer(-120, 120)
    curvature = source.integer(-6, 6)
    center = (source.integer(0, height - 1), source.integer(0, width - 1))
    return surface(base, tilt_x, tilt_y, curvature, center, slope_shift)


def saturate(frame, source, r, c):
    channel = source.pick(("right", "left", "bottom", "top"))
    getattr(frame, channel)[r][c] = 1023


def mark_cluster(frame, source, rows, columns, kind):
    for r in rows:
        for c in columns:
            if not (0 <= r < frame.height and 0 <= c < frame.width):
                continue
            if kind == "saturated":
                saturate(frame, source, r, c)
            else:
                frame.modulation[r][c] = source.integer(0, max(0, frame.config.mod_min - 1))


def scatter_clusters(frame, source, count, kind, largest=3):
    for _ in range(count):
        rows = source.integer(1, min(largest, frame.height))
        columns = source.integer(1, largest)
        top_row = source.integer(0, frame.height - rows)
        first_column = source.integer(0, frame.width - columns)
        mark_cluster(frame, source, range(top_row, top_row + rows), range(first_column, first_column + columns), kind)


def ordinary_frame(source, width, height, config, table, table_index=0, clusters=2):
    shape = random_shape(source, width, height, config.slope_shift)
    frame = surface_frame(source, width, height, config, table, shape, (80, 240), table_index=table_index)
    scatter_clusters(frame, source, clusters, "saturated")
    scatter_clusters(frame, source, clusters, "low")
    return frame


# Statistics

def quality_counts(results):
    counts = [0, 0, 0, 0]
    for result in results:
        for row in result["quality"]:
            for code in row:
                counts[code] += 1
    return "quality 0/1/2/3: " + "/".join(str(count) for count in counts)


def blended_count(results):
    count = 0
    for result in results:
        for r, row in enumerate(result["quality"]):
            for c, code in enumerate(row):
                if code == 2 and result["hp"][r][c] != result["h"][r][c]:
                    count += 1
    return count


def pixels(result):
    for r in range(len(result["hp"])):
        for c in range(len(result["hp"][0])):
            yield r, c


# Cases

def case_workload():
    source = Source(101)
    config = FrameConfig(mod_min=40, conf_gain=32, trust_min=128, slope_shift=4)
    table = drifting_table(source, (3700, 4500), (-300, 300), 6)
    frames = []
    for index in range(4):
        shape = surface(
            base=6000 + 5000 * index,
            tilt_x=source.integer(-200, 200),
            tilt_y=source.integer(-200, 200),
            curvature=source.pick((-3, -2, 2, 3)),
            center=(source.integer(10, 54), source.integer(10, 54)),
            slope_shift=config.slope_shift,
        )
        frame = surface_frame(source, 64, 60, config, table, shape, (110, 230))
        scatter_clusters(frame, source, 4, "saturated")
        scatter_clusters(frame, source, 4, "low")
        frames.append(frame)
    return frames, table, table, lambda results: [quality_counts(results), f"blended {blended_count(results)}"]


def case_gaps():
    source = Source(102)
    config = FrameConfig(mod_min=32, conf_gain=40, trust_min=150, slope_shift=3)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    frames = [ordinary_frame(source, 64, 8, config, table) for _ in range(3)]
    return frames, table, table, lambda results: [quality_counts(results)]


def calibration_dependencies(result, changed):
    """Count pixels whose result depends on the calibration of another, changed column."""
    height = len(result["hp"])
    width = len(result["hp"][0])
    mask = sum(1 << c for c in changed)
    columns = [[0] * width for _ in range(height)]
    crossing = 0
    for r in range(height):
        for c in range(width):
            columns[r][c] = 1 << c
            if not result["trust"][r][c]:
                if c > 0:
                    columns[r][c] |= columns[r][c - 1]
                if r > 0:
                    columns[r][c] |= columns[r - 1][c]
            if columns[r][c] & mask & ~(1 << c):
                crossing += 1
    return crossing


def case_calibration():
    source = Source(103)
    config = FrameConfig(mod_min=32, conf_gain=32, trust_min=128, slope_shift=4)
    table0 = drifting_table(source, (3800, 4400), (-200, 200), 8)
    changed = list(range(8, 16)) + list(range(40, 48))
    table1 = list(table0)
    for c in changed:
        gain, offset = table0[c]
        table1[c] = (gain + 300 + 11 * c, offset - 57)

    frames = [ordinary_frame(source, 64, 8, config, table0)]

    # Keep untrusted pixels away from the changed columns so that every pixel depends on its own
    # column's calibration only, and a table change between stripe-rows gives one of the two results.
    shape = random_shape(source, 64, 8, config.slope_shift)
    second = surface_frame(source, 64, 8, config, table0, shape, (150, 240))
    mark_cluster(second, source, range(2, 4), range(24, 27), "saturated")
    mark_cluster(second, source, range(5, 7), range(29, 31), "low")
    mark_cluster(second, source, range(3, 6), range(55, 58), "low")
    for c in range(20, 36):
        second.modulation[0][c] = 100
    frames.append(second)
    frames.append(Frame(64, 8, config, 1, second.phase, second.modulation, second.right,
                        second.left, second.bottom, second.top))

    def describe(results):
        differing = sum(
            1 for r, c in pixels(results[1]) if results[1]["height"][r][c] != results[2]["height"][r][c]
        )
        crossing = calibration_dependencies(results[1], changed)
        if crossing:
            raise ValueError(f"{crossing} pixels of frame 2 depend on another changed column")
        return [
            f"{len(changed)} changed columns",
            f"frames 2 and 3 differ in {differing} pixels",
            "pixels depending on another changed column 0",
            quality_counts(results),
        ]

    return frames, table0, table1, describe


def slope_intensities(source, slope, slope_shift):
    """Return an intensity pair whose quotient shifted right by slope_shift is slope."""
    low = slope << slope_shift
    high = low + (1 << slope_shift) - 1
    for _ in range(100):
        total = source.integer(400, 1600)
        first, second = intensity_pair(total, source.integer(low, high))
        if div(first - second, first + second) >> slope_shift == slope:
            return first, second
    raise ValueError(f"no intensities for slope {slope}")


def case_tilt_patch():
    source = Source(104)
    config = FrameConfig(mod_min=32, conf_gain=32, trust_min=128, slope_shift=7)
    table = [(UNITY_GAIN, 20 + c % 7) for c in range(COLUMNS)]
    width = 64
    height = 16
    planes = {name: grid(width, height, 0) for name in PLANES}
    slope_pairs = ((1, 0), (0, 1), (2, -1), (-1, 2))
    patch_rows = range(3, 13)
    patch_columns = range(20, 44)
    for r in range(height):
        for c in range(width):
            target = 100 + (r + c) // 2
            planes["phase"][r][c] = target - table[c][1]
            inside = r in patch_rows and c in patch_columns
            planes["modulation"][r][c] = source.integer(0, 20) if inside else source.integer(180, 240)
            slope_x, slope_y = slope_pairs[(r + c // 4) % 4]
            planes["right"][r][c], planes["left"][r][c] = slope_intensities(source, slope_x, config.slope_shift)
            planes["bottom"][r][c], planes["top"][r][c] = slope_intensities(source, slope_y, config.slope_shift)
    frames = [Frame(width, height, config, 0, **planes)]

    def describe(results):
        result = results[0]
        untrusted = [(r, c) for r, c in pixels(result) if not result["trust"][r][c]]
        if any(result["gx"][r][c] + result["gy"][r][c] != 1 for r, c in pixels(result)):
            raise ValueError("gx + gy is not 1 everywhere")
        if any(result["hp"][r][c] != 100 + (r + c) // 2 for r, c in pixels(result)):
            raise ValueError("phase height is not the plane")
        worst = max(abs(2 * result["h"][r][c] - (200 + r + c)) for r, c in untrusted)
        rows = sorted({r for r, _ in untrusted})
        columns = sorted({c for _, c in untrusted})
        return [
            f"patch {len(patch_columns)} x {len(patch_rows)} low modulation",
            f"untrusted rows {rows[0]}-{rows[-1]} columns {columns[0]}-{columns[-1]}, {len(untrusted)} pixels",
            "gx + gy = 1 at every pixel",
            f"worst |h - (100 + (x + y) / 2)| in the untrusted region {worst / 2}",
        ]

    return frames, table, table, describe


def case_dark_full():
    source = Source(105)
    config = FrameConfig(mod_min=32, conf_gain=32, trust_min=100, slope_shift=0)
    table = drifting_table(source, (3900, 4300), (-100, 100), 5)
    for c in range(0, 8):
        table[c] = (65535, 32767)
    for c in range(56, 64):
        table[c] = (source.integer(0, 100), -32768)
    width = 64
    height = 8
    planes = {name: grid(width, height, 500) for name in PLANES}
    planes["modulation"] = grid(width, height, 200)

    def set_pixel(r, c, **values):
        for name, value in values.items():
            planes[name][r][c] = value

    for r in range(height):
        for c in range(width):
            planes["phase"][r][c] = 20000 + 37 * c + source.integer(-3, 3)

    # full-scale phase
    for c in range(48, 52):
        set_pixel(0, c, phase=65535)
        set_pixel(0, c + 4, phase=0)

    # dark run, flagged by its modulation
    for c in range(12, 45):
        set_pixel(1, c, right=0, left=0, bottom=0, top=0, modulation=0)

    # dark run that stays trusted
    for c in range(48, 56):
        set_pixel(1, c, right=0, left=0, bottom=0, top=0)

    # full-scale intensities
    full_scale = [
        dict(right=1023, left=1023, bottom=1023, top=1023),
        dict(right=1023, left=0),
        dict(right=0, left=1023),
        dict(bottom=1023, top=0),
        dict(bottom=0, top=1023),
        dict(right=1023, left=1023, bottom=0, top=0),
        dict(right=0, left=0, bottom=1023, top=1023),
    ]
    for index, values in enumerate(full_scale):
        set_pixel(2, 2 + 9 * index, **values)

    # one zero denominator at a time
    for c in range(width):
        if c % 4 == 0:
            set_pixel(3, c, right=0, left=0, bottom=source.integer(1, 1022), top=source.integer(0, 1022))
        elif c % 4 == 1:
            set_pixel(3, c, right=source.integer(1, 1022), left=source.integer(0, 1022), bottom=0, top=0)
        elif c % 4 == 2:
            level = source.integer(1, 1022)
            set_pixel(3, c, right=level, left=level)
        else:
            level = source.integer(1, 1022)
            set_pixel(3, c, bottom=level, top=level, right=1022, left=0)

    # climb into the top clamp below trusted rows
    for c in range(width):
        set_pixel(4, c, phase=65000)
        set_pixel(5, c, phase=65000, right=1000, left=0, modulation=60)

    # fall into the bottom clamp
    for c in range(width):
        set_pixel(6, c, phase=300)
        set_pixel(7, c, phase=300, right=0, left=1000, modulation=60)

    frames = [Frame(width, height, config, 0, **planes)]

    def describe(results):
        result = results[0]
        frame = frames[0]
        hp_high = hp_low = integrator_high = integrator_low = 0
        zero_x = zero_y = full_quotient = dark = 0
        for r, c in pixels(result):
            gain, offset = table[c]
            raw = (frame.phase[r][c] * gain >> 12) + offset
            hp_high += raw > 65535
            hp_low += raw < 0
            total = result["integrator_sum"][r][c]
            if total is not None:
                raw = (total + c % 2) >> 1
                integrator_high += raw > 65535
                integrator_low += raw < 0
            zero_x += frame.right[r][c] + frame.left[r][c] == 0
            zero_y += frame.bottom[r][c] + frame.top[r][c] == 0
            full_quotient += abs(result["qx"][r][c]) == 1024 or abs(result["qy"][r][c]) == 1024
            dark += frame.right[r][c] + frame.left[r][c] + frame.bottom[r][c] + frame.top[r][c] == 0
        saturated = sum(result["saturated"][r][c] for r, c in pixels(result))
        dark_step = max(abs(result["h"][1][c] - result["h"][1][c - 1]) for c in range(13, 45))
        return [
            f"dark pixels {dark}, R + Lf = 0 at {zero_x}, B + T = 0 at {zero_y}",
            f"largest step of the integrated height along the flagged dark run {dark_step}",
            f"saturated {saturated}, quotient of magnitude 1024 at {full_quotient}",
            f"phase height clamps high {hp_high} low {hp_low}",
            f"integrator clamps high {integrator_high} low {integrator_low}",
            quality_counts(results),
        ]

    return frames, table, table, describe


def tie_offset(weight, integrated, odd):
    """Return the smallest phase height difference giving a fraction of 128 with q of the given parity."""
    for magnitude in range(1, 64):
        for step in (magnitude, -magnitude):
            total = weight * step
            if total % 256 != 128:
                continue
            quotient = (256 * integrated + total) >> 8
            if quotient % 2 == odd:
                return step
    return None


def case_ties():
    source = Source(106)
    config = FrameConfig(mod_min=16, conf_gain=32, trust_min=200, slope_shift=3)
    table = drifting_table(source, (3600, 4096), (-150, 150), 6)
    shape = random_shape(source, 64, 8, config.slope_shift)
    frame = surface_frame(source, 64, 8, config, table, shape, (200, 250))
    tie_weights = (128, 64, 192, 96, 160, 32)
    for r in range(8):
        for c in range(64):
            if source.chance(0.55):
                frame.modulation[r][c] = source.pick(tie_weights)
    tables = (table, table)

    # move each untrusted pixel's phase height onto a tie
    first = model_result(frame, tables)
    for r in range(1, 8):
        for c in range(1, 64):
            if first["trust"][r][c] or first["D"][r][c]:
                continue
            weight = first["w"][r][c]
            integrated = first["h"][r][c]
            step = tie_offset(weight, integrated, (r + c) % 2)
            if step is None or source.chance(0.15):
                continue
            gain, offset = table[c]
            frame.phase[r][c] = phase_for_height(clamp(integrated + step, 0, 65535), gain, offset)
    frames = [frame]

    def describe(results):
        result = results[0]
        even_ties = odd_ties = odd_sum_even_column = odd_sum_odd_column = 0
        for r, c in pixels(result):
            if result["integrator_sum"][r][c] is not None and result["integrator_sum"][r][c] % 2:
                if c % 2:
                    odd_sum_odd_column += 1
                else:
                    odd_sum_even_column += 1
            total = result["w"][r][c] * result["hp"][r][c] + (256 - result["w"][r][c]) * result["h"][r][c]
            if total % 256 == 128:
                if (total >> 8) % 2:
                    odd_ties += 1
                else:
                    even_ties += 1
        return [
            f"blend ties with q even {even_ties}, q odd {odd_ties}",
            f"odd integrator sums in even columns {odd_sum_even_column}, odd columns {odd_sum_odd_column}",
            quality_counts(results),
        ]

    return frames, table, table, describe


def case_specular():
    source = Source(107)
    config = FrameConfig(mod_min=48, conf_gain=36, trust_min=140, slope_shift=4)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    layouts = [
        [
            (range(3, 4), range(5, 8), "saturated"),
            (range(4, 5), range(12, 14), "low"),
            (range(3, 5), range(20, 22), "saturated"),
            (range(7, 8), range(28, 29), "low"),
            (range(8, 9), range(30, 32), "saturated"),
            (range(7, 9), range(36, 37), "low"),
            (range(2, 3), range(42, 43), "saturated"),
            (range(5, 6), range(46, 47), "low"),
            (range(6, 7), range(50, 51), "saturated"),
            (range(0, 1), range(0, 2), "low"),
            (range(9, 10), range(62, 64), "saturated"),
            (range(9, 10), range(10, 13), "saturated"),
            (range(5, 6), range(0, 1), "saturated"),
            (range(4, 5), range(63, 64), "low"),
        ],
        [
            (range(0, 1), range(30, 33), "saturated"),
            (range(0, 2), range(63, 64), "low"),
            (range(3, 4), range(14, 16), "low"),
            (range(4, 5), range(40, 41), "saturated"),
            (range(2, 4), range(52, 54), "low"),
            (range(5, 7), range(22, 23), "saturated"),
            (range(4, 6), range(8, 9), "low"),
            (range(7, 8), range(58, 60), "saturated"),
            (range(8, 10), range(0, 1), "low"),
            (range(9, 10), range(44, 46), "low"),
            (range(6, 8), range(63, 64), "saturated"),
        ],
        [
            (range(0, 1), range(50, 53), "low"),
            (range(0, 1), range(0, 1), "saturated"),
            (range(3, 5), range(33, 34), "saturated"),
            (range(2, 3), range(17, 19), "low"),
            (range(5, 6), range(26, 27), "saturated"),
            (range(6, 7), range(26, 27), "low"),
            (range(7, 8), range(5, 7), "low"),
            (range(8, 9), range(60, 62), "saturated"),
            (range(9, 10), range(0, 2), "saturated"),
            (range(9, 10), range(63, 64), "low"),
        ],
    ]
    frames = []
    for layout in layouts:
        shape = random_shape(source, 64, 10, config.slope_shift)
        frame = surface_frame(source, 64, 10, config, table, shape, (150, 240))
        for rows, columns, kind in layout:
            mark_cluster(frame, source, rows, columns, kind)
        frames.append(frame)

    def flagged_rows(result, r, c):
        columns = range(max(0, c - 1), min(64, c + 2))
        return {i for i in range(max(0, r - 1), min(10, r + 2)) if any(result["F"][i][j] for j in columns)}

    def describe(results):
        lines = []
        for upper in (2, 3, 4, 5, 7, 8):
            crossing = 0
            for result in results:
                for c in range(64):
                    crossing += flagged_rows(result, upper, c) == {upper + 1}
                    crossing += flagged_rows(result, upper + 1, c) == {upper}
            lines.append(f"rows {upper}/{upper + 1}: {crossing} pixels flagged only from across the edge")
        edge_columns = 0
        for before, after in zip(results, results[1:]):
            for c in range(64):
                last_flagged = any(before["F"][9][j] for j in range(max(0, c - 1), min(64, c + 2)))
                first_flagged = any(after["F"][0][j] for j in range(max(0, c - 1), min(64, c + 2)))
                if last_flagged and not after["D"][0][c]:
                    edge_columns += 1
                if first_flagged and not before["D"][9][c]:
                    edge_columns += 1
        border = sum(
            result["F"][r][c]
            for result in results
            for r, c in pixels(result)
            if r in (0, 9) or c in (0, 63)
        )
        lines.append(f"frame-edge pixels left unflagged beside a flag in the other frame {edge_columns}")
        lines.append(f"raw flags on the first or last row or column {border}")
        lines.append(quality_counts(results))
        return lines

    return frames, table, table, describe


def case_wide():
    source = Source(108)
    config = FrameConfig(mod_min=36, conf_gain=34, trust_min=130, slope_shift=5)
    table = drifting_table(source, (3500, 4700), (-400, 400), 10)
    frames = [ordinary_frame(source, 1024, 6, config, table, clusters=12) for _ in range(2)]

    def describe(results):
        gains = [gain for gain, _ in table]
        return [f"gain {min(gains)} to {max(gains)} over 1024 columns", quality_counts(results)]

    return frames, table, table, describe


def case_narrow():
    source = Source(109)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    configs = [
        FrameConfig(mod_min=0, conf_gain=32, trust_min=0, slope_shift=0),
        FrameConfig(mod_min=60, conf_gain=255, trust_min=255, slope_shift=7),
        FrameConfig(mod_min=16, conf_gain=8, trust_min=40, slope_shift=1),
        FrameConfig(mod_min=100, conf_gain=64, trust_min=200, slope_shift=3),
        FrameConfig(mod_min=128, conf_gain=16, trust_min=10, slope_shift=5),
        FrameConfig(mod_min=40, conf_gain=0, trust_min=1, slope_shift=6),
    ]
    frames = [ordinary_frame(source, 64, 2, config, table, clusters=1) for config in configs]

    def describe(results):
        lines = []
        for index, (config, result) in enumerate(zip(configs, results)):
            lines.append(
                f"frame {index + 1} MOD_MIN {config.mod_min} CONF_GAIN {config.conf_gain} "
                f"TRUST_MIN {config.trust_min} SLOPE_SHIFT {config.slope_shift}, {quality_counts([result])}"
            )
        return lines

    return frames, table, table, describe


def case_frames():
    source = Source(110)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    configs = [
        FrameConfig(mod_min=20, conf_gain=64, trust_min=70, slope_shift=4),
        FrameConfig(mod_min=60, conf_gain=64, trust_min=100, slope_shift=4),
        FrameConfig(mod_min=20, conf_gain=64, trust_min=140, slope_shift=4),
        FrameConfig(mod_min=60, conf_gain=64, trust_min=60, slope_shift=4),
    ]
    frames = []
    for config in configs:
        shape = random_shape(source, 64, 12, config.slope_shift)
        frame = surface_frame(source, 64, 12, config, table, shape, (100, 220))
        for r in range(12):
            for c in range(64):
                near_edge = r in (0, 1, 10, 11) or c in (0, 1, 62, 63)
                if near_edge and source.chance(0.5):
                    frame.modulation[r][c] = 40
        frames.append(frame)

    def describe(results):
        tables = (table, table)
        lines = []
        for index, frame in enumerate(frames):
            changed = 0
            for other in (index - 1, index + 1):
                if not 0 <= other < len(frames):
                    continue
                swapped = Frame(frame.width, frame.height, configs[other], 0, frame.phase, frame.modulation,
                                frame.right, frame.left, frame.bottom, frame.top)
                result = model_result(swapped, tables)
                changed = max(changed, sum(
                    1 for r, c in pixels(result)
                    if (result["height"][r][c], result["quality"][r][c])
                    != (results[index]["height"][r][c], results[index]["quality"][r][c])
                ))
            forty = sum(1 for row in frame.modulation for value in row if value == 40)
            lines.append(
                f"frame {index + 1}: {forty} pixels of modulation 40, up to {changed} results change "
                f"with a neighbouring frame's configuration, {quality_counts([results[index]])}"
            )
        return lines

    return frames, table, table, describe


def case_size_change():
    source = Source(111)
    config = FrameConfig(mod_min=32, conf_gain=32, trust_min=128, slope_shift=4)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    sizes = ((64, 8), (128, 5), (96, 12), (64, 3))
    frames = [ordinary_frame(source, width, height, config, table) for width, height in sizes]
    return frames, table, table, lambda results: [quality_counts(results)]


def case_trust():
    source = Source(112)
    config = FrameConfig(mod_min=24, conf_gain=32, trust_min=150, slope_shift=3)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    shape = random_shape(source, 64, 8, config.slope_shift)
    frame = surface_frame(source, 64, 8, config, table, shape, (150, 250), phase_noise=40)
    for r in range(8):
        for c in range(64):
            if source.chance(0.5):
                frame.modulation[r][c] = source.integer(30, 149)
    mark_cluster(frame, source, range(1, 3), range(50, 52), "saturated")

    # place the example pixel with both neighbours anchored at 1200
    anchor_r, anchor_c = 4, 20
    for r, c in ((anchor_r, anchor_c - 1), (anchor_r - 1, anchor_c)):
        gain, offset = table[c]
        frame.phase[r][c] = phase_for_height(1200, gain, offset)
        frame.modulation[r][c] = 220
    gain, offset = table[anchor_c]
    frame.phase[anchor_r][anchor_c] = phase_for_height(1000, gain, offset)
    frame.modulation[anchor_r][anchor_c] = 100
    frame.right[anchor_r][anchor_c] = frame.left[anchor_r][anchor_c] = 400
    frame.bottom[anchor_r][anchor_c] = frame.top[anchor_r][anchor_c] = 300
    frames = [frame]

    def describe(results):
        result = results[0]
        r, c = anchor_r, anchor_c
        return [
            quality_counts(results),
            f"quality 2 pixels with phase and integrated heights apart {blended_count(results)}",
            f"pixel ({r}, {c}): w {result['w'][r][c]}, hp {result['hp'][r][c]}, h {result['h'][r][c]}, "
            f"height {result['height'][r][c]}, quality {result['quality'][r][c]}",
        ]

    return frames, table, table, describe


def case_random():
    source = Source(113)
    table = []
    for _ in range(COLUMNS):
        gain = source.integer(0, 65535) if source.chance(0.1) else source.integer(2048, 8191)
        offset = source.integer(-32768, 32767) if source.chance(0.1) else source.integer(-2000, 2000)
        table.append((gain, offset))
    frames = []
    for _ in range(3):
        width = 2 * source.integer(32, 128)
        height = source.integer(2, 20)
        config = FrameConfig(
            mod_min=source.integer(0, 40),
            conf_gain=source.integer(0, 255),
            trust_min=source.integer(0, 255),
            slope_shift=source.integer(0, 7),
        )
        planes = {name: grid(width, height, 0) for name in PLANES}
        for r in range(height):
            for c in range(width):
                planes["phase"][r][c] = source.integer(0, 65535)
                planes["modulation"][r][c] = source.integer(0, 255)
                dark_pixel = source.chance(0.08)
                for name in ("right", "left", "bottom", "top"):
                    if dark_pixel or source.chance(0.1):
                        planes[name][r][c] = 0
                    else:
                        planes[name][r][c] = source.integer(0, 1022)
                if not dark_pixel and source.chance(0.04):
                    planes[source.pick(("right", "left", "bottom", "top"))][r][c] = 1023
        frames.append(Frame(width, height, config, 0, **planes))

    # add a frame of unrelated intensities with every pixel blended
    # Modulation stays under 32, so confidence stays under 255 even at high gain, and no pixel is flagged or trusted.
    # Odd rows have small intensities, whose small denominators make every low remainder bit of the divider count.
    extra = Source(114)
    width, height = 256, 24
    config = FrameConfig(mod_min=0, conf_gain=extra.integer(160, 255), trust_min=255, slope_shift=0)
    planes = {name: grid(width, height, 0) for name in PLANES}
    for r in range(height):
        for c in range(width):
            planes["phase"][r][c] = extra.integer(0, 65535)
            planes["modulation"][r][c] = extra.integer(0, 31)
            for name in ("right", "left", "bottom", "top"):
                planes[name][r][c] = extra.integer(0, 1022 if r % 2 == 0 else 15)
    frames.append(Frame(width, height, config, 0, **planes))

    def describe(results):
        lines = []
        for index, (frame, result) in enumerate(zip(frames, results)):
            config = frame.config
            dark = sum(
                1 for r, c in pixels(result)
                if frame.right[r][c] + frame.left[r][c] + frame.bottom[r][c] + frame.top[r][c] == 0
            )
            saturated = sum(result["saturated"][r][c] for r, c in pixels(result))
            lines.append(
                f"frame {index + 1}: {frame.width} x {frame.height}, MOD_MIN {config.mod_min} "
                f"CONF_GAIN {config.conf_gain} TRUST_MIN {config.trust_min} SLOPE_SHIFT {config.slope_shift}, "
                f"saturated {saturated}, dark {dark}, {quality_counts([result])}"
            )
        return lines

    return frames, table, table, describe


def swapped_config(frame, config):
    return Frame(frame.width, frame.height, config, frame.table_index, frame.phase, frame.modulation,
                 frame.right, frame.left, frame.bottom, frame.top)


def changed_results(result, other):
    return sum(
        1 for r, c in pixels(result)
        if (result["height"][r][c], result["quality"][r][c]) != (other["height"][r][c], other["quality"][r][c])
    )


def case_early_sof():
    source = Source(115)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
    dark = FrameConfig(mod_min=250, conf_gain=120, trust_min=255, slope_shift=5)
    bright = FrameConfig(mod_min=3, conf_gain=26, trust_min=20, slope_shift=0)
    plain = FrameConfig(mod_min=40, conf_gain=48, trust_min=140, slope_shift=3)

    # Keep four frames for each lane count L, in the order 3, 4, 5. The frames of the first pair
    # differ in every setting, and those of the second pair only in H.
    frames = []
    for lanes in (3, 4, 5):
        frames.append(ordinary_frame(source, 78, 4 * lanes - 1, dark, table))
        frames.append(ordinary_frame(source, 78, 2 * lanes, bright, table))
        frames.append(ordinary_frame(source, 88, 5 * lanes, plain, table))
        frames.append(ordinary_frame(source, 88, 2 * lanes + 1, plain, table))

    def describe(results):
        tables = (table, table)
        lines = []
        for index, lanes in enumerate((3, 4, 5)):
            first, second, third, fourth = frames[4 * index:4 * index + 4]
            before = model_result(swapped_config(second, first.config), tables)
            after = model_result(swapped_config(first, second.config), tables)
            lines.append(
                f"L = {lanes}: {first.width} x {first.height} then {second.width} x {second.height}, "
                f"{changed_results(results[4 * index + 1], before)} of the second frame's results change "
                f"with the first frame's configuration and {changed_results(results[4 * index], after)} "
                f"of the first frame's with the second's; {third.width} x {third.height} then "
                f"{fourth.width} x {fourth.height}"
            )
        lines.append(quality_counts(results))
        return lines

    return frames, table, table, describe


def case_busy_flush():
    source = Source(116)
    config = FrameConfig(mod_min=32, conf_gain=40, trust_min=150, slope_shift=3)
    table = drifting_table(source, (3800, 4400), (-200, 200), 8)

    # Keep two frames of W x L for each lane count L, in the order 3, 4, 5
    frames = [ordinary_frame(source, 66, lanes, config, table) for lanes in (3, 4, 5) for _ in range(2)]
    return frames, table, table, lambda results: [quality_counts(results)]


CASES = {
    "workload": (case_workload, "four 64 x 60 frames of a curved, tilted surface with specular clusters, H a multiple of 3, 4 and 5"),
    "gaps": (case_gaps, "three ordinary 64 x 8 frames for idle gaps and the flush"),
    "calibration": (case_calibration, "the third frame repeats the second with calibration table 1"),
    "tilt_patch": (case_tilt_patch, "an untrusted patch on a tilted plane with gx + gy = 1"),
    "dark_full": (case_dark_full, "dark runs, full-scale intensities, zero denominators and clamps"),
    "ties": (case_ties, "blend ties with q even and odd, odd integrator sums in both column parities"),
    "specular": (case_specular, "flag clusters on stripe-row edges and frame edges, H = 10"),
    "wide": (case_wide, "two 1024 x 6 frames"),
    "narrow": (case_narrow, "six 64 x 2 frames, each with its own configuration"),
    "frames": (case_frames, "four frames whose configuration changes the result of modulation 40"),
    "size_change": (case_size_change, "frame sizes 64 x 8, 128 x 5, 96 x 12 and 64 x 3"),
    "trust": (case_trust, "unflagged pixels below TRUST_MIN blended with the integrated height"),
    "random": (case_random, "three random sizes and configurations with saturated and dark pixels"),
    "early_sof": (case_early_sof, "for L = 3, 4 and 5: 78 x (4L - 1) then 78 x 2L with every setting changed, 88 x 5L then 88 x (2L + 1)"),
    "busy_flush": (case_busy_flush, "for L = 3, 4 and 5: two 66 x L frames, whose last rows wait for the flush"),
}


README = """\
.. Generated by model/gen_cases.py. Edit the generator, not this file.

Test cases
==========

Each ``.hex`` file in this folder holds one test case for the testbench:
the calibration tables, the pixel inputs of every frame and the heights and
quality codes that the reference model ``model/hmu_model.py`` computes for
them. The files are written by ``model/gen_cases.py``, and you must not edit
them by hand. To rewrite them, run this from the repository root::

    python3 model/gen_cases.py tests/cases

To check that the files match the generator, run::

    python3 model/gen_cases.py --check tests/cases

File format
-----------

A file has one 32-bit hexadecimal word per line, for ``$readmemh``.

=================== ===========================================================
Words               Contents
=================== ===========================================================
0                   magic 0x484D0002
1                   number of frames
2                   number of words in the file
3                   0
4 to 1027           calibration table 0, word c = {offset[15:0], gain[15:0]}
1028 to 2051        calibration table 1, equal to table 0 unless a case uses it
=================== ===========================================================

Each frame follows in order. It has 8 header words (W, H, ``MOD_MIN``,
``CONF_GAIN``, ``TRUST_MIN``, ``SLOPE_SHIFT``, the calibration table used for
the frame and 0), then two input words for each pixel in raster order, and
then one expected word for each pixel in raster order.

=============== ===============================================================
Word            Contents
=============== ===============================================================
input word 0    intensity[31:0], with intensity = {T, B, Lf, R}
input word 1    {P[15:0], M[7:0], intensity[39:32]}
expected word   {14'b0, quality[1:0], height[15:0]}
=============== ===============================================================

Cases
-----

"""


def readme_text():
    width = max(len(text) for _, text in CASES.values())
    rule = "=" * 16 + " " + "=" * width + "\n"
    lines = [rule, f"{'File':<16} Contents\n", rule]
    lines += [f"{name + '.hex':<16} {text}\n" for name, (_, text) in CASES.items()]
    lines.append(rule)
    return README + "".join(lines)


def build_case(name):
    builder, _ = CASES[name]
    frames, table0, table1, describe = builder()
    words, results = encode_case(frames, table0, table1)
    if len(words) >= WORD_LIMIT:
        raise ValueError(f"{name}.hex has {len(words)} words, the limit is {WORD_LIMIT}")
    return words, describe(results)


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        print(f"{name}.hex: generating", flush=True)
        words, lines = build_case(name)
        text = "".join(f"{word:08x}\n" for word in words)
        (folder / f"{name}.hex").write_text(text)
        print(f"{name}.hex: {len(words)} words", flush=True)
        for line in lines:
            print(f"  {line}", flush=True)
    (folder / "README.rst").write_text(readme_text())
    print("README.rst: written", flush=True)


def check_cases(folder):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write_cases(fresh)
        expected = sorted(path.name for path in fresh.iterdir())
        present = sorted(path.name for path in folder.glob("*.hex")) + (
            ["README.rst"] if (folder / "README.rst").exists() else []
        )
        failures = 0
        for name in expected:
            committed = folder / name
            if not committed.exists():
                print(f"MISSING {committed}")
                failures += 1
            elif committed.read_bytes() != (fresh / name).read_bytes():
                print(f"DIFFERS {committed}")
                failures += 1
            else:
                print(f"SAME    {committed}")
        for name in sorted(set(present) - set(expected)):
            print(f"EXTRA   {folder / name}")
            failures += 1
    if failures:
        print(f"CHECK FAIL: {failures} case files are missing, differ or are not generated")
        return 1
    print(f"CHECK PASS: {len(expected)} files match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the Haro-HMU test cases.")
    parser.add_argument("folder", type=Path, help="case folder, normally tests/cases")
    parser.add_argument("--check", action="store_true", help="compare the folder with fresh cases")
    arguments = parser.parse_args()
    if arguments.check:
        return check_cases(arguments.folder)
    write_cases(arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
