#!/usr/bin/env python3
import math
import pathlib
import random
import sys

FRAMES = 3


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bitrev(value, bits):
    result = 0
    for bit in range(bits):
        if value >> bit & 1:
            result |= 1 << (bits - 1 - bit)
    return result


def twiddle_table():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 512
        real = min(32767, round_half_away(32768 * math.cos(angle)))
        imag = -min(32767, round_half_away(32768 * math.sin(angle)))
        table.append((real, imag))
    return table


TWIDDLE = twiddle_table()


def butterfly(a, b, weight):
    sum_real = a[0] + b[0]
    sum_imag = a[1] + b[1]
    difference_real = a[0] - b[0]
    difference_imag = a[1] - b[1]
    y0 = (rnd(sum_real, 1), rnd(sum_imag, 1))
    product_real = difference_real * weight[0] - difference_imag * weight[1]
    product_imag = difference_real * weight[1] + difference_imag * weight[0]
    y1 = (sat16(rnd(product_real, 16)), sat16(rnd(product_imag, 16)))
    return y0, y1


def forward(samples):
    data = list(samples)
    for forward_pass in range(9):
        span = 256 >> forward_pass
        for index in range(512):
            if index & span:
                continue
            k = (index % span) * (256 // span)
            data[index], data[index + span] = butterfly(data[index], data[index + span], TWIDDLE[k])
    return data


def chirp_multiply(spectrum, chirp):
    products = []
    for j in range(512):
        f = (256 + j) % 512
        _, y1 = butterfly(spectrum[bitrev(f, 9)], (0, 0), chirp[f])
        products.append(y1)
    return products


def inverse(data):
    data = list(data)
    for inverse_pass in range(6):
        span = 32 >> inverse_pass
        for index in range(512):
            if index & span:
                continue
            local = index % 64
            real, imag = TWIDDLE[(local % span) * (256 // span)]
            data[index], data[index + span] = butterfly(data[index], data[index + span], (real, -imag))
    return data


def detector_beats(fine, block, shift):
    """Beats in the detector's order: channel g, then n with lanes n and n + 32."""
    beats = []
    for channel in range(8):
        for n in range(32):
            valid = 0
            data = 0
            position = 0
            for lane, sample in enumerate((n, n + 32)):
                value = fine[64 * channel + bitrev(sample, 6)]
                power = value[0] * value[0] + value[1] * value[1]
                if 8 <= sample <= 55:
                    valid |= 1 << lane
                    data |= min(255, power >> shift) << (8 * lane)
                    position |= (sample - 8) << (6 * lane)
            beats.append((n == 31, valid, block, channel, position, data))
    return beats


def frame(samples, chirps, shift):
    spectrum = forward(samples)
    beats = []
    for block in range(4):
        fine = inverse(chirp_multiply(spectrum, chirps[block]))
        beats += detector_beats(fine, block, shift)
    return beats


def sine_quarter():
    return [round_half_away(32767 * math.sin(2 * math.pi * x / 1024)) for x in range(257)]


def chirp_coefficient(phase, quarter):
    q = phase >> 8
    x = phase & 0xFF
    if q == 0:
        return (quarter[256 - x], quarter[x])
    if q == 1:
        return (-quarter[x], quarter[256 - x])
    if q == 2:
        return (-quarter[256 - x], -quarter[x])
    return (quarter[x], -quarter[256 - x])


def word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def make_frames(generator):
    quarter = sine_quarter()
    frames = []
    for number in range(FRAMES):
        if number == 1:
            # A full-scale square wave saturates the first forward pass.
            samples = [(32767, 32767) if i < 256 else (-32768, -32768) for i in range(512)]
            for i in generator.sample(range(512), 32):
                samples[i] = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        else:
            samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(512)]
        chirps = [[chirp_coefficient(generator.randrange(1024), quarter) for _ in range(512)] for _ in range(4)]
        shift = (5, 4, 0)[number]
        frames.append((samples, chirps, shift))
    return frames


def main():
    target = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    target.mkdir(parents=True, exist_ok=True)
    frames = make_frames(random.Random(seed))

    sample_lines = []
    chirp_lines = []
    shift_lines = []
    expected_lines = []
    for samples, chirps, shift in frames:
        for w in range(256):
            sample_lines.append(f"{(word(samples[2 * w + 1]) << 32) | word(samples[2 * w]):016x}")
        for block in range(4):
            for f in range(512):
                chirp_lines.append(f"{word(chirps[block][f]):08x}")
        shift_lines.append(f"{shift:02x}")
        for last, valid, block, channel, position, data in frame(samples, chirps, shift):
            packed = (int(last) << 35) | (valid << 33) | (block << 31) | (channel << 28) | (position << 16) | data
            expected_lines.append(f"{packed:09x}")

    (target / "samples.hex").write_text("\n".join(sample_lines) + "\n")
    (target / "chirps.hex").write_text("\n".join(chirp_lines) + "\n")
    (target / "shifts.hex").write_text("\n".join(shift_lines) + "\n")
    (target / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    print(f"reference: {FRAMES} frames, {len(expected_lines)} beats")


if __name__ == "__main__":
    main()
