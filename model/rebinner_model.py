#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

CHANNELS = 128
ROWS = 4
RAYS = 128
BEATS_PER_VIEW = 64
KNOTS = 33
WORD_MASK = (1 << 64) - 1

REGISTER_ADDRESSES = {
    "fan_views": 0x00,
    "parallel_views": 0x01,
    "start": 0x02,
    "step": 0x03,
    "ratio": 0x04,
    "centre": 0x05,
}
REGISTER_WIDTHS = {
    "fan_views": 12,
    "parallel_views": 12,
    "start": 25,
    "step": 16,
    "ratio": 16,
    "centre": 19,
}
KNOT_ADDRESS = 0x20
LAST_KNOT_ADDRESS = 0x40


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


def empty_registers():
    registers = {name: 0 for name in REGISTER_ADDRESSES}
    registers["value"] = [0] * KNOTS
    registers["slope"] = [0] * (KNOTS - 1)
    return registers


def copy_registers(registers):
    copy = dict(registers)
    copy["value"] = list(registers["value"])
    copy["slope"] = list(registers["slope"])
    return copy


def write_register(registers, address, field):
    if address == LAST_KNOT_ADDRESS:
        registers["value"][KNOTS - 1] = signed(field, 20)
    elif KNOT_ADDRESS <= address < KNOT_ADDRESS + KNOTS - 1:
        knot = address - KNOT_ADDRESS
        registers["value"][knot] = signed(field, 20)
        registers["slope"][knot] = signed(field >> 20, 16)
    else:
        for name, register_address in REGISTER_ADDRESSES.items():
            if register_address == address:
                width = REGISTER_WIDTHS[name]
                if name == "start":
                    registers[name] = signed(field, width)
                else:
                    registers[name] = field & ((1 << width) - 1)


# beats

def config_beat(address, field):
    return (1, 0, (address << 48) | (field & ((1 << 48) - 1)))


def config_beats(registers):
    beats = []
    for name, address in REGISTER_ADDRESSES.items():
        width = REGISTER_WIDTHS[name]
        beats.append(config_beat(address, registers[name] & ((1 << width) - 1)))
    for knot in range(KNOTS - 1):
        field = (registers["value"][knot] & 0xFFFFF) | ((registers["slope"][knot] & 0xFFFF) << 20)
        beats.append(config_beat(KNOT_ADDRESS + knot, field))
    beats.append(config_beat(LAST_KNOT_ADDRESS, registers["value"][KNOTS - 1] & 0xFFFFF))
    return beats


def pack_word(rows):
    word = 0
    for row, sample in enumerate(rows):
        word |= (sample & 0xFFFF) << (16 * row)
    return word


def unpack_word(word):
    return [(word >> (16 * row)) & 0xFFFF for row in range(ROWS)]


def data_beats(samples):
    """samples[channel][row] for the 128 channels of one fan view"""
    beats = []
    for pair in range(BEATS_PER_VIEW):
        even = pack_word(samples[2 * pair])
        odd = pack_word(samples[2 * pair + 1])
        beats.append((0, int(pair == BEATS_PER_VIEW - 1), even | (odd << 64)))
    return beats


# geometry

def reference_geometry(lanes=3):
    if lanes not in (2, 3):
        raise ValueError("LANES must be 2 or 3")

    # rays sit at t(r) = (r - 63.5) / 64 x sin(12 deg) of the source radius, so the
    # fan edges fall half a ray outside rays 0 and 127 and knot 32 is t(128)
    channel_angle = math.radians(24.0) / CHANNELS
    edge = math.sin(math.radians(12.0))
    values = []
    for knot in range(KNOTS):
        distance = (4 * knot - 63.5) / 64 * edge
        values.append(round_half_up(4096 * math.asin(distance) / channel_angle))

    # ties occur in the slopes and are rounded up
    slopes = [round_half_up((values[knot + 1] - values[knot]) / 4) for knot in range(KNOTS - 1)]

    return {
        "fan_views": 360,
        "parallel_views": 360,
        "start": 0,
        "step": 4096,
        "ratio": 12288,
        "centre": round_half_up(63.5 * 4096),
        "value": values,
        "slope": slopes,
    }


def offsets(registers):
    result = []
    for ray in range(RAYS):
        knot, index = divmod(ray, 4)
        result.append(signed(registers["value"][knot] + index * registers["slope"][knot], 20))
    return result


def view_shift(offset, ratio):
    return (offset * ratio + (1 << 15)) >> 16


def window_shifts(registers):
    first = view_shift(registers["value"][0], registers["ratio"])
    last = view_shift(registers["value"][KNOTS - 1], registers["ratio"])
    return min(first, last), max(first, last)


def base(registers, view):
    return signed(registers["start"] + view * registers["step"], 25)


def window(view_base, shift_min, shift_max, fan_views):
    low = max(0, (view_base - shift_max) >> 12)
    high = min(fan_views - 1, ((view_base - shift_min) >> 12) + 1)
    return low, high


def ray_position(view_base, offset, ratio, centre):
    position = signed(view_base - view_shift(offset, ratio), 25)
    channel = centre + offset
    return position >> 12, position & 4095, channel >> 12, channel & 4095


def linear_step(first, second, weight):
    return min(max(first + ((weight * (second - first) + 2048) >> 12), 0), 65535)


def interpolate(words, channel_weight, view_weight):
    near_low, near_high, far_low, far_high = (unpack_word(word) for word in words)
    rows = []
    for row in range(ROWS):
        near = linear_step(near_low[row], near_high[row], channel_weight)
        far = linear_step(far_low[row], far_high[row], channel_weight)
        rows.append(linear_step(near, far, view_weight))
    return pack_word(rows)


def passes(parallel_views, lanes):
    """views of each pass, one entry per lane (None when the lane has no view)"""
    result = []
    block = 0
    while 2 * lanes * block < parallel_views:
        for parity in range(2):
            views = []
            for lane in range(lanes):
                view = 2 * lanes * block + 2 * lane + parity
                views.append(view if view < parallel_views else None)
            if any(view is not None for view in views):
                result.append(views)
        block += 1
    return result


def ring_views_needed(registers, lanes):
    first, last = (view_shift(registers["value"][knot], registers["ratio"]) for knot in (0, KNOTS - 1))
    widest = -(-abs(first - last) // 4096) + 2
    spread = -(-(2 * (lanes - 1) * registers["step"]) // 4096)
    return widest + spread


def ring_fits(registers, lanes):
    return ring_views_needed(registers, lanes) <= 16 * lanes


# block

class Band:
    def __init__(self, registers):
        self.registers = registers
        self.views = []
        if registers["fan_views"] == 0:
            raise ValueError("data beat with fan_views = 0")

    def complete(self):
        return len(self.views) == self.registers["fan_views"]

    def outputs(self, lanes, partial):
        registers = self.registers
        fan_views = registers["fan_views"]
        shift_min, shift_max = window_shifts(registers)
        ray_offsets = offsets(registers)
        results = [[] for _ in range(lanes)]

        for views in passes(registers["parallel_views"], lanes):
            blocked = False
            for view in views:
                if view is None:
                    continue
                low, high = window(base(registers, view), shift_min, shift_max, fan_views)
                if low <= high and high >= len(self.views):
                    blocked = True
            if blocked:
                if not partial:
                    raise ValueError(f"band ends after {len(self.views)} of {fan_views} fan views")
                return results, False

            for lane, view in enumerate(views):
                if view is not None:
                    results[lane].extend(self.view_beats(view, ray_offsets, shift_min, shift_max))
        return results, True

    def view_beats(self, view, ray_offsets, shift_min, shift_max):
        registers = self.registers
        view_base = base(registers, view)
        low, high = window(view_base, shift_min, shift_max, registers["fan_views"])
        beats = []
        for ray, offset in enumerate(ray_offsets):
            index, view_weight, channel, channel_weight = ray_position(
                view_base, offset, registers["ratio"], registers["centre"])
            words = [self.word(index + a, channel + c, low, high) for a in (0, 1) for c in (0, 1)]
            user = ((view & 0xFFF) << 7) | ray
            beats.append((int(ray == RAYS - 1), user, interpolate(words, channel_weight, view_weight)))
        return beats

    def word(self, band_view, channel, low, high):
        if band_view < low or band_view > high or channel < 0 or channel >= CHANNELS:
            return 0
        word = self.views[band_view][channel]
        if word is None:
            raise ValueError(f"band view {band_view} channel {channel} was never written")
        return word


def run(beats, lanes, partial=False):
    """lane outputs [(tlast, tuser, tdata), ...] for input beats [(tuser, tlast, tdata), ...]"""
    if lanes not in (2, 3):
        raise ValueError("LANES must be 2 or 3")
    ring = [[None] * CHANNELS for _ in range(16 * lanes)]
    shadow = empty_registers()
    bands = []
    global_view = 0
    pair = 0

    for user, last, data in beats:
        if user:
            write_register(shadow, (data >> 48) & 0xFF, data & ((1 << 48) - 1))
            continue

        if not bands or bands[-1].complete():
            bands.append(Band(copy_registers(shadow)))

        # the slot runs on modulo the ring, not from the 12-bit view count, which 48 does not divide
        slot = global_view % len(ring)
        ring[slot][2 * pair] = data & WORD_MASK
        ring[slot][2 * pair + 1] = (data >> 64) & WORD_MASK

        # a view without TLAST after 64 beats wraps onto channels 0 and 1
        pair = (pair + 1) % BEATS_PER_VIEW

        if last:
            bands[-1].views.append(tuple(ring[slot]))
            global_view += 1
            pair = 0

    results = [[] for _ in range(lanes)]
    for band in bands:
        band_results, finished = band.outputs(lanes, partial)
        for lane in range(lanes):
            results[lane].extend(band_results[lane])
        if not finished:
            break
    return results


# files

def read_input(path):
    beats = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        beats.append(((value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1)))
    return beats


def write_case(directory, beats, results):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "input.hex", "w") as file:
        for user, last, data in beats:
            file.write(f"{(user << 129) | (last << 128) | data:033x}\n")
    write_results(directory, len(beats), results)


def write_results(directory, input_count, results):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for lane, beats in enumerate(results):
        with open(directory / f"lane{lane}.hex", "w") as file:
            for last, user, data in beats:
                file.write(f"{(last << 83) | (user << 64) | data:021x}\n")
    with open(directory / "counts.hex", "w") as file:
        file.write(f"{input_count:08x}\n")
        for beats in results:
            file.write(f"{len(beats):08x}\n")


def reference_input(lanes, bands, seed):
    generator = random.Random(seed)
    registers = reference_geometry(lanes)
    beats = []
    for _ in range(bands):
        beats.extend(config_beats(registers))
        for _ in range(registers["fan_views"]):
            samples = [[generator.randrange(65536) for _ in range(ROWS)] for _ in range(CHANNELS)]
            beats.extend(data_beats(samples))
    return beats


def main():
    parser = argparse.ArgumentParser(description="rebinner reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("run", help="expected outputs for an input.hex")
    command.add_argument("input")
    command.add_argument("--lanes", type=int, default=3)
    command.add_argument("--output", required=True)
    command.add_argument("--partial", action="store_true",
                         help="allow a last band that ends early")

    command = commands.add_parser("reference", help="write a case at the reference geometry")
    command.add_argument("--lanes", type=int, default=3)
    command.add_argument("--bands", type=int, default=1)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--output", required=True)

    command = commands.add_parser("geometry", help="print the reference registers and ring check")
    command.add_argument("--lanes", type=int, default=3)

    arguments = parser.parse_args()

    if arguments.command == "run":
        beats = read_input(arguments.input)
        results = run(beats, arguments.lanes, arguments.partial)
        write_results(arguments.output, len(beats), results)
        print(" ".join(f"lane{lane} {len(beats)}" for lane, beats in enumerate(results)))
    elif arguments.command == "reference":
        beats = reference_input(arguments.lanes, arguments.bands, arguments.seed)
        results = run(beats, arguments.lanes)
        write_case(arguments.output, beats, results)
        print(f"input {len(beats)} " + " ".join(f"lane{lane} {len(beats)}" for lane, beats in enumerate(results)))
    else:
        registers = reference_geometry(arguments.lanes)
        for name in REGISTER_ADDRESSES:
            print(f"{name} {registers[name]}")
        for knot in range(KNOTS):
            slope = registers["slope"][knot] if knot < KNOTS - 1 else ""
            print(f"knot {knot} {registers['value'][knot]} {slope}")
        shift_min, shift_max = window_shifts(registers)
        needed = ring_views_needed(registers, arguments.lanes)
        print(f"dmin {shift_min} dmax {shift_max}")
        print(f"ring views needed {needed} of {16 * arguments.lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
