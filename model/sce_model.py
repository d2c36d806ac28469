"""Bit-exact reference model of Lulo-SCE: change detection, mask dilation,
descriptor order and the fused three-layer tile computation."""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

TILE = 16
WINDOW = 22
CHANNELS = 8
LAYERS = 3
TAPS = 9
LUMA_BEATS = 32
WINDOW_BEATS = WINDOW * WINDOW
WEIGHT_WORDS = 54

LUMA_AMOUNT = 0
LUMA_RANDOM = 1

MASK32 = 0xFFFFFFFF


# Test data hash

def pixel_hash(seed, x, y, channel):
    """32-bit hash of (seed, x, y, channel), the same one the testbench computes."""
    seed = np.asarray(seed, dtype=np.uint64)
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    channel = np.asarray(channel, dtype=np.uint64)
    h = (seed * 0x9E3779B1 + x * 0x85EBCA77 + y * 0xC2B2AE3D + channel * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def to_int8(values):
    values = np.asarray(values, dtype=np.int64) & 0xFF
    return np.where(values >= 128, values - 256, values)


# Frame description

@dataclass
class LumaEntry:
    mode: int = LUMA_AMOUNT
    amount: int = 0
    length: int = LUMA_BEATS


@dataclass
class Frame:
    seed: int
    columns: int
    rows: int
    threshold: int
    shift: tuple
    bias: np.ndarray
    scale: np.ndarray
    weights: np.ndarray
    constant_pixel: int = None
    luma: dict = field(default_factory=dict)
    window_length: dict = field(default_factory=dict)

    @property
    def tiles(self):
        return self.columns * self.rows

    @property
    def width(self):
        return TILE * self.columns

    @property
    def height(self):
        return TILE * self.rows


# Luma and change detection

def luma_beats(frame, tile, beats):
    """Current and reference pixels of beats 0 to beats-1 of a tile's luma window."""
    entry = frame.luma.get(tile, LumaEntry())
    row, column = divmod(tile, frame.columns)
    beat = np.arange(beats)
    pixel_row = beat // 2
    pixel_column = (beat % 2)[:, None] * 8 + np.arange(8)[None, :]
    x = TILE * column + pixel_column
    y = TILE * row + pixel_row[:, None] + np.zeros((1, 8), dtype=np.int64)
    position = pixel_row[:, None] * TILE + pixel_column
    base_hash = pixel_hash(frame.seed, x, y, 8)
    base = (base_hash & 0xFF).astype(np.int64)
    other = (pixel_hash(frame.seed, x, y, 9) & 0xFF).astype(np.int64)
    swap = ((base_hash >> 8) & 1).astype(bool)

    if entry.mode == LUMA_RANDOM:
        reference, current = base.copy(), other.copy()
    else:
        difference = np.clip(entry.amount - 255 * position, 0, 255)
        low = (base * (256 - difference)) >> 8
        high = low + difference
        changed = difference > 0
        reference = np.where(changed, np.where(swap, high, low), base)
        current = np.where(changed, np.where(swap, low, high), base)

    # Beats past the 32nd carry unrelated pixels so that counting them shows up in the SAD.
    extra = beat >= LUMA_BEATS
    reference = np.where(extra[:, None], base, reference)
    current = np.where(extra[:, None], other, current)
    return current, reference


def tile_sad(frame, tile):
    entry = frame.luma.get(tile, LumaEntry())
    counted = min(entry.length, LUMA_BEATS)
    current, reference = luma_beats(frame, tile, counted)
    return int(np.abs(current - reference).sum())


def change_mask(frame):
    mask = np.zeros((frame.rows, frame.columns), dtype=bool)
    for tile in range(frame.tiles):
        row, column = divmod(tile, frame.columns)
        mask[row, column] = tile_sad(frame, tile) > frame.threshold
    return mask


def dilate(mask):
    rows, columns = mask.shape
    padded = np.zeros((rows + 2, columns + 2), dtype=bool)
    padded[1:-1, 1:-1] = mask
    result = np.zeros_like(mask)
    for dy in range(3):
        for dx in range(3):
            result |= padded[dy:dy + rows, dx:dx + columns]
    return result


def descriptor_word(tile, row, column):
    return (tile & 0x1FFF) | ((row & 0x7F) << 16) | ((column & 0x7F) << 24)


def descriptors(frame, mask=None):
    if mask is None:
        mask = change_mask(frame)
    issued = dilate(mask)
    words = []
    for tile in range(frame.tiles):
        row, column = divmod(tile, frame.columns)
        if issued[row, column]:
            words.append(descriptor_word(tile, row, column))
    return words


# Input tiles

def frame_pixels(frame, y, x):
    """Signed 8-channel pixels at frame positions, zero outside the frame."""
    y = np.asarray(y, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    inside = (y >= 0) & (y < frame.height) & (x >= 0) & (x < frame.width)
    channel = np.arange(CHANNELS)
    if frame.constant_pixel is None:
        values = to_int8(pixel_hash(frame.seed, np.where(inside, x, 0)[..., None],
                                    np.where(inside, y, 0)[..., None], channel))
    else:
        values = np.full(y.shape + (CHANNELS,), to_int8(frame.constant_pixel), dtype=np.int64)
    return np.where(inside[..., None], values, 0)


def input_window(frame, row, column, length=WINDOW_BEATS):
    """The 22x22 window as the engine holds it, a short window completed with zeros."""
    y, x = np.mgrid[0:WINDOW, 0:WINDOW]
    window = frame_pixels(frame, TILE * row - 3 + y, TILE * column - 3 + x)
    if length < WINDOW_BEATS:
        flat = window.reshape(WINDOW_BEATS, CHANNELS)
        flat[length:] = 0
        window = flat.reshape(WINDOW, WINDOW, CHANNELS)
    return window


# Arithmetic

def requantize(accumulator, bias, scale, shift):
    """y = sat8(relu((acc + bias) * scale + round) >>> shift), exact in 64-bit integers."""
    accumulator = np.asarray(accumulator, dtype=np.int64)
    bias = np.asarray(bias, dtype=np.int64)
    scale = np.asarray(scale, dtype=np.int64)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    product = (accumulator + bias) * scale
    assert np.all(np.abs(product) < (1 << 49))
    value = np.maximum(product + rounding, 0) >> shift
    return np.minimum(value, 127)


def requantize_scalar(accumulator, bias, scale, shift):
    """Pure integer form of the requantizer, used to cross-check the vector form."""
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    value = (accumulator + bias) * scale + rounding
    value = max(value, 0) >> shift
    return min(value, 127)


def convolve(source, layer_weights):
    """Valid 3x3 convolution: output (y, x) is centred on source (y + 1, x + 1).
    layer_weights[tap, output, input] with tap = 3 * ky + kx."""
    height, width = source.shape[0] - 2, source.shape[1] - 2
    accumulator = np.zeros((height, width, layer_weights.shape[1]), dtype=np.int64)
    for tap in range(TAPS):
        ky, kx = divmod(tap, 3)
        patch = source[ky:ky + height, kx:kx + width, :].astype(np.int64)
        accumulator += patch @ layer_weights[tap].astype(np.int64).T
    return accumulator


def layer_output(frame, layer, accumulator):
    return requantize(accumulator, frame.bias[layer], frame.scale[layer], frame.shift[layer])


def zero_outside(frame, values, top, left):
    height, width = values.shape[:2]
    y = top + np.arange(height)[:, None]
    x = left + np.arange(width)[None, :]
    inside = (y >= 0) & (y < frame.height) & (x >= 0) & (x < frame.width)
    return np.where(inside[..., None], values, 0)


def tile_result(frame, row, column, window):
    """Fused computation of one tile from its 22x22 window, as the engine does it."""
    top, left = TILE * row, TILE * column
    layer1 = layer_output(frame, 0, convolve(window, frame.weights[0]))
    layer1 = zero_outside(frame, layer1, top - 2, left - 2)
    layer2 = layer_output(frame, 1, convolve(layer1, frame.weights[1]))
    layer2 = zero_outside(frame, layer2, top - 1, left - 1)
    return layer_output(frame, 2, convolve(layer2, frame.weights[2]))


def frame_result(frame):
    """Each layer over the whole frame with zero padding, for the model's self-check."""
    y, x = np.mgrid[0:frame.height, 0:frame.width]
    values = frame_pixels(frame, y, x)
    for layer in range(LAYERS):
        padded = np.zeros((frame.height + 2, frame.width + 2, CHANNELS), dtype=np.int64)
        padded[1:-1, 1:-1] = values
        values = layer_output(frame, layer, convolve(padded, frame.weights[layer]))
    return values


def frame_results(frame, words=None):
    """Expected result tiles in descriptor order, honouring short and long windows."""
    if words is None:
        words = descriptors(frame)
    tiles = []
    for ordinal, word in enumerate(words):
        row = (word >> 16) & 0x7F
        column = (word >> 24) & 0x7F
        length = frame.window_length.get(ordinal, WINDOW_BEATS)
        window = input_window(frame, row, column, min(length, WINDOW_BEATS))
        tiles.append(tile_result(frame, row, column, window))
    return tiles


def result_beats(tile):
    """256 result beats of one tile, channel c in bits [8c+7:8c]."""
    flat = tile.reshape(TILE * TILE, CHANNELS).astype(np.uint64)
    beats = np.zeros(TILE * TILE, dtype=np.uint64)
    for channel in range(CHANNELS):
        beats |= flat[:, channel] << np.uint64(8 * channel)
    return [int(value) for value in beats]


# Weight memory

def weight_words(weights):
    """Weight memory image. At 32 lanes word 18l + 9g + t holds output channels 4g..4g+3,
    byte 8o + i for input i and output 4g + o."""
    words = [0] * 64
    for layer in range(LAYERS):
        for group in range(2):
            for tap in range(TAPS):
                word = 0
                for output_channel in range(4):
                    for input_channel in range(CHANNELS):
                        value = int(weights[layer, tap, 4 * group + output_channel, input_channel]) & 0xFF
                        word |= value << (64 * output_channel + 8 * input_channel)
                words[18 * layer + 9 * group + tap] = word
    return words


def weights_from_words(words, lanes=32):
    """Rebuild weights[layer, tap, output, input] the way the MAC array addresses the memory."""
    weights = np.zeros((LAYERS, TAPS, CHANNELS, CHANNELS), dtype=np.int64)
    outputs = lanes // CHANNELS
    for layer in range(LAYERS):
        for group in range(CHANNELS // outputs):
            for tap in range(TAPS):
                if lanes == 32:
                    word = words[18 * layer + 9 * group + tap]
                    half = 0
                else:
                    word = words[18 * layer + 9 * (group // 2) + tap]
                    half = group % 2
                for output_channel in range(outputs):
                    for input_channel in range(CHANNELS):
                        lane = 2 * half + output_channel if lanes == 16 else output_channel
                        byte = (word >> (64 * lane + 8 * input_channel)) & 0xFF
                        weights[layer, tap, outputs * group + output_channel, input_channel] = byte - 256 if byte >= 128 else byte
    return weights


def lane_schedule_result(frame, row, column, window, lanes):
    """Tile computed group by group from the packed weight memory at 16 or 32 lanes."""
    words = weight_words(frame.weights)
    weights = weights_from_words(words, lanes)
    outputs = lanes // CHANNELS
    top, left = TILE * row, TILE * column
    values = window
    origins = [(top - 2, left - 2), (top - 1, left - 1), None]
    for layer in range(LAYERS):
        accumulator = np.zeros((values.shape[0] - 2, values.shape[1] - 2, CHANNELS), dtype=np.int64)
        for group in range(CHANNELS // outputs):
            channels = slice(outputs * group, outputs * (group + 1))
            group_weights = weights[layer][:, channels, :]
            accumulator[..., channels] = convolve(values, group_weights)
        values = layer_output(frame, layer, accumulator)
        if origins[layer] is not None:
            values = zero_outside(frame, values, *origins[layer])
    return values


# Self-check

def random_frame(generator, columns, rows):
    weights = generator.integers(-128, 128, size=(LAYERS, TAPS, CHANNELS, CHANNELS))
    bias = generator.integers(-20000, 40000, size=(LAYERS, CHANNELS))
    scale = generator.integers(600, 3000, size=(LAYERS, CHANNELS))
    return Frame(seed=int(generator.integers(1, 1 << 30)), columns=columns, rows=rows,
                 threshold=100, shift=(20, 19, 19), bias=bias, scale=scale, weights=weights)


def self_check():
    generator = np.random.default_rng(7)
    failures = 0

    # Tiles against the frame-level zero-padded layers
    for columns, rows in [(1, 1), (3, 2), (2, 3)]:
        frame = random_frame(generator, columns, rows)
        whole = frame_result(frame)
        for tile in range(frame.tiles):
            row, column = divmod(tile, columns)
            window = input_window(frame, row, column)
            mine = tile_result(frame, row, column, window)
            expected = whole[TILE * row:TILE * (row + 1), TILE * column:TILE * (column + 1)]
            if not np.array_equal(mine, expected):
                print(f"tile {tile} of {columns}x{rows} differs from the frame-level result")
                failures += 1

    # 16 lanes against 32 lanes
    frame = random_frame(generator, 2, 2)
    for tile in range(frame.tiles):
        row, column = divmod(tile, 2)
        window = input_window(frame, row, column)
        reference = tile_result(frame, row, column, window)
        for lanes in (32, 16):
            if not np.array_equal(lane_schedule_result(frame, row, column, window, lanes), reference):
                print(f"tile {tile} differs at {lanes} lanes")
                failures += 1

    # Weight packing round trip
    words = weight_words(frame.weights)
    if not np.array_equal(weights_from_words(words), frame.weights):
        print("weight packing does not round-trip")
        failures += 1

    # Requantizer extremes, vector form against pure integers
    accumulators = [1_179_648, -1_179_648, 100_000, 0, -1, 1]
    biases = [0x7FFFFFFF, -0x80000000, 0x7FFF0000, 0]
    scales = [0xFFFF, 1, 0, 0x8000]
    for shift in (0, 1, 2, 31, 47, 48, 49, 62, 63):
        for accumulator in accumulators:
            for bias in biases:
                for scale in scales:
                    vector = int(requantize(np.array([accumulator]), bias, scale, shift)[0])
                    scalar = requantize_scalar(accumulator, bias, scale, shift)
                    if vector != scalar:
                        print(f"requantizer differs at acc {accumulator} bias {bias} scale {scale} shift {shift}")
                        failures += 1
    if requantize_scalar(100_000, 0x7FFF0000, 1, 0) != 127:
        print("requantizer wraps at bias 0x7FFF0000")
        failures += 1

    # Dilation and descriptor order
    mask = np.zeros((3, 4), dtype=bool)
    mask[0, 0] = True
    frame = Frame(seed=1, columns=4, rows=3, threshold=0, shift=(0, 0, 0), bias=None, scale=None, weights=None)
    expected = [descriptor_word(t, t // 4, t % 4) for t in (0, 1, 4, 5)]
    if descriptors(frame, mask) != expected:
        print("dilation of a corner tile is wrong")
        failures += 1

    # Luma amounts give the stated SAD, short and long windows
    frame = Frame(seed=5, columns=2, rows=1, threshold=0, shift=(0, 0, 0), bias=None, scale=None, weights=None)
    for amount in (0, 1, 255, 256, 4097, 65280):
        frame.luma = {0: LumaEntry(amount=amount)}
        if tile_sad(frame, 0) != amount:
            print(f"luma amount {amount} gives SAD {tile_sad(frame, 0)}")
            failures += 1
    frame.luma = {0: LumaEntry(amount=65280, length=31)}
    if tile_sad(frame, 0) != 65280 - 8 * 255:
        print("short luma window counts the wrong pixels")
        failures += 1
    frame.luma = {0: LumaEntry(amount=300, length=40)}
    if tile_sad(frame, 0) != 300:
        print("long luma window counts discarded beats")
        failures += 1

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-check", action="store_true", help="run the model's own checks")
    options = parser.parse_args()
    if options.self_check:
        failures = self_check()
        print("model self-check", "failed" if failures else "passed")
        return 1 if failures else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
