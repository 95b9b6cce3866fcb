#!/usr/bin/env python3
import argparse
import shlex
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rebinner_model as model

RAY_QUEUE = 16
OUTPUT_QUEUE = 6
CAPTURE_TO_QUEUE = 4
SWITCH_CYCLES = 4
HANG_CYCLES = 5000
VIEW_COUNT = 4096
STEADY_MARGIN = 48

WRITE_DEPTH = 46
WRITE_HIGH = 44
WRITE_LOW = 34


class Band:
    def __init__(self, index, registers, first_view, lanes, clamp_need=True):
        self.index = index
        self.clamp_need = clamp_need
        self.registers = registers
        self.first_view = first_view
        self.fan_views = registers["fan_views"]
        self.passes = model.passes(registers["parallel_views"], lanes)
        offsets = model.offsets(registers)
        self.shifts = [model.view_shift(offset, registers["ratio"]) for offset in offsets]
        self.channels = [(registers["centre"] + offset) >> 12 for offset in offsets]
        self.shift_min, self.shift_max = model.window_shifts(registers)
        self.windows = {}

    def window(self, view):
        if view not in self.windows:
            view_base = model.base(self.registers, view)
            self.windows[view] = model.window(view_base, self.shift_min, self.shift_max, self.fan_views)
        return self.windows[view]

    def need(self, view):
        # views past the band's end must not release the next band's slots
        low = self.window(view)[0]
        return self.first_view + (min(low, self.fan_views) if self.clamp_need else low)

    def words(self, view, ray):
        low, high = self.window(view)
        index = model.signed(model.base(self.registers, view) - self.shifts[ray], 25) >> 12
        channel = self.channels[ray]
        result = []
        for band_view in (index, index + 1):
            for word_channel in (channel, channel + 1):
                zero = (band_view < low or band_view > high
                        or word_channel < 0 or word_channel >= model.CHANNELS)
                result.append((band_view, word_channel, zero))
        return result


class Ray:
    __slots__ = ("band", "view", "ray", "low", "high", "requests", "issued")

    def __init__(self, band, view, ray):
        self.band = band
        self.view = view
        self.ray = ray
        low, high = band.window(view)
        self.low = band.need(view)
        self.high = band.first_view + high if low <= high else None
        self.requests = None
        self.issued = None


class Word:
    __slots__ = ("view", "bank", "address")

    def __init__(self, view, bank, address):
        self.view = view
        self.bank = bank
        self.address = address


class Lane:
    def __init__(self, index):
        self.index = index
        self.queue = deque()
        self.stages = [None, None, None]
        self.held = frozenset()
        self.held_view = None
        self.pushes_left = 0
        self.current_low = None
        self.flight = deque()
        self.stall = 0
        self.longest_stall = 0
        self.longest_stall_cycle = 0
        self.stall_causes = {"lane": 0, "writer": 0, "credit": 0}
        self.transfers = []
        self.latencies = {}

    def finished(self):
        return self.pushes_left == 0 and not self.queue and not any(self.stages)


class Simulation:
    def __init__(self, lanes, bands, depth, high, low, held_words=True, first_view=0,
                 literal_wrap=False, config_every_band=True, stops=(), split=True, common_priority=True,
                 clamp_need=True):
        self.lane_count = lanes
        self.ring = 16 * lanes
        self.groups = 2 * lanes
        self.banks = 4 * lanes
        self.depth = depth
        self.high = high
        self.low = low
        self.held_words = held_words
        self.literal_wrap = literal_wrap
        self.stops = stops
        self.split = split
        self.common_priority = common_priority
        self.clamp_need = clamp_need
        self.band_registers = bands

        self.lanes = [Lane(index) for index in range(lanes)]
        self.fifos = {(parity, view_parity): deque()
                      for parity in (0, 1) for view_parity in ((0, 1) if split else (0,))}
        self.priority = {key: False for key in self.fifos}
        self.waiting = [0] * self.banks
        self.memory = [dict() for _ in range(self.banks)]

        # source
        self.source = deque()
        for index, registers in enumerate(bands):
            if config_every_band or index == 0:
                for _ in model.config_beats(registers):
                    self.source.append(("config", index, 0, False))
            for _ in range(registers["fan_views"]):
                for pair in range(model.BEATS_PER_VIEW):
                    self.source.append(("data", index, pair, pair == model.BEATS_PER_VIEW - 1))
        self.input_register = None
        self.input_view = first_view
        self.stream_band = None
        self.stream_views = 0
        self.pending = None
        self.switch_timer = None

        # writer
        self.written = {}
        self.view_beats = {}
        self.committed = first_view

        # generator
        self.band = None
        self.pass_index = 0
        self.ray = 0
        self.generating = False

        # figures
        self.cycle = 0
        self.last_activity = 0
        self.hang = None
        self.peaks = {key: 0 for key in self.fifos}
        self.occupancy = []
        self.priority_rises = []
        self.input_stalls = {"high mark": 0, "full": 0, "slot": 0, "band hold": 0, "config hold": 0}
        self.input_stall_cycles = []
        self.input_stall_bands = []
        self.refusals = []
        self.switch_ready = []
        self.accepted = 0
        self.read_errors = []
        self.last_beats = {}
        self.band_starts = []

    # ring mapping

    def slot(self, view):
        if self.literal_wrap:
            return (view % VIEW_COUNT) % self.ring
        return view % self.ring

    def location(self, view, channel):
        slot = self.slot(view)
        bank = 2 * (slot % self.groups) + channel % 2
        return bank, (slot // self.groups) * 64 + channel // 2

    def fifo_key(self, bank):
        return bank % 2, (bank // 2) % 2 if self.split else 0

    def before(self, first, second):
        if self.literal_wrap:
            return 1 <= (second - first) % VIEW_COUNT <= VIEW_COUNT // 2 - 1
        return first < second

    # lanes

    def need(self, lane):
        if lane.finished():
            return self.pending[1] if self.pending else None
        for ray in (lane.stages[2], lane.stages[1], lane.stages[0]):
            if ray is not None:
                return ray.low
        if lane.queue:
            return lane.queue[0].low
        return lane.current_low

    def prepare(self, lane, ray):
        words = ray.band.words(ray.view, ray.ray)
        if lane.held_view != (ray.band.index, ray.view):
            lane.held = frozenset()
        requests = {}
        for band_view, channel, zero in words:
            if zero or (self.held_words and (band_view, channel) in lane.held):
                continue
            view = ray.band.first_view + band_view
            bank, address = self.location(view, channel)
            if bank in requests:
                raise RuntimeError("two words of one ray in one bank")
            requests[bank] = (address, view)
        lane.held = frozenset((band_view, channel) for band_view, channel, _ in words)
        lane.held_view = (ray.band.index, ray.view)
        ray.requests = requests
        return ray

    def tready(self, lane, cycle):
        for stopped, start, length in self.stops:
            if stopped == lane and start <= cycle < start + length:
                return False
        return True

    # input

    def input_ready(self, beat, needs):
        kind, band_index, pair, _ = beat
        if any(self.priority.values()):
            return "high mark"
        if kind == "config":
            return "config hold" if self.pending else None

        view_parity = self.input_view % 2 if self.split else 0
        if any(len(self.fifos[(parity, view_parity)]) + 2 > self.depth for parity in (0, 1)):
            return "full"
        if pair == 0:
            if self.stream_band is None or self.stream_views == self.stream_band["fan_views"]:
                if self.pending:
                    return "band hold"
            occupant = self.input_view - self.ring
            for need in needs:
                if need is not None and not self.before(occupant, need):
                    return "slot"
        return None

    def accept(self, beat):
        kind, band_index, pair, last = beat
        if kind == "config":
            return ("config",)
        if pair == 0 and (self.stream_band is None or self.stream_views == self.stream_band["fan_views"]):
            self.stream_band = self.band_registers[band_index]
            self.stream_views = 0
            self.pending = (band_index, self.input_view)
        view = self.input_view
        words = [Word(view, *self.location(view, 2 * pair + parity)) for parity in (0, 1)]
        if last:
            self.view_beats[view] = pair + 1
            self.stream_views += 1
            self.input_view += 1
        return ("data", words)

    def write(self, word):
        self.memory[word.bank][word.address] = word.view
        self.written[word.view] = self.written.get(word.view, 0) + 1

    # cycle

    def step(self):
        cycle = self.cycle
        lanes = self.lanes
        activity = False

        committed = self.committed
        queue_lengths = [len(lane.queue) for lane in lanes]
        needs = [self.need(lane) for lane in lanes]

        if self.common_priority:
            counts = [len(fifo) for fifo in self.fifos.values()]
            active = any(self.priority.values())
            if max(counts) >= self.high:
                if not active:
                    self.priority_rises.append((cycle, None))
                active = True
            elif max(counts) <= self.low:
                active = False
            for key in self.priority:
                self.priority[key] = active
        else:
            for key, fifo in self.fifos.items():
                if len(fifo) >= self.high:
                    if not self.priority[key]:
                        self.priority_rises.append((cycle, key))
                    self.priority[key] = True
                elif len(fifo) <= self.low:
                    self.priority[key] = False

        # bank requests and writer
        requests = [lane.stages[2].requests if lane.stages[2] else None for lane in lanes]
        requested = set()
        for request in requests:
            if request:
                requested.update(request)

        ready = {}
        for key, fifo in self.fifos.items():
            if fifo:
                ready[fifo[0].bank] = fifo[0]
        if self.input_register and self.input_register[0] == "data":
            for word in self.input_register[1]:
                if self.waiting[word.bank] == 0:
                    ready[word.bank] = word
        taken = {bank for bank in ready
                 if bank not in requested or self.priority[self.fifo_key(bank)]}
        forced = taken & requested
        masked = set(forced)

        # whole-lane grants
        grants = [False] * self.lane_count
        causes = [None] * self.lane_count
        for offset in range(self.lane_count):
            index = (cycle + offset) % self.lane_count
            request = requests[index]
            if request is None:
                continue
            if len(lanes[index].flight) >= OUTPUT_QUEUE:
                causes[index] = "credit"
            elif masked.intersection(request):
                causes[index] = "writer" if forced.intersection(request) else "lane"
            else:
                grants[index] = True
                masked.update(request)

        # output transfers
        for lane in lanes:
            if lane.flight and lane.flight[0][0] <= cycle and self.tready(lane.index, cycle):
                _, ray = lane.flight.popleft()
                lane.transfers.append((ray.band.index, ray.view, ray.ray))
                latency = cycle + 1 - ray.issued
                lane.latencies[latency] = lane.latencies.get(latency, 0) + 1
                if ray.ray == model.RAYS - 1:
                    self.last_beats[(ray.band.index, ray.view)] = cycle + 1
                activity = True

        # input port
        accepted = None
        if self.source:
            cause = self.input_ready(self.source[0], needs)
            if cause is None:
                accepted = self.accept(self.source.popleft())
                self.accepted += 1
                activity = True
            else:
                self.input_stalls[cause] += 1
                self.input_stall_cycles.append(cycle)
                self.input_stall_bands.append(self.source[0][1])

        # writes
        for bank in taken:
            word = ready[bank]
            key = self.fifo_key(bank)
            if self.fifos[key] and self.fifos[key][0] is word:
                self.fifos[key].popleft()
                self.waiting[bank] -= 1
            self.write(word)
            activity = True
        if self.input_register and self.input_register[0] == "data":
            for word in self.input_register[1]:
                if not (word.bank in taken and ready[word.bank] is word):
                    self.fifos[self.fifo_key(word.bank)].append(word)
                    self.waiting[word.bank] += 1
        self.input_register = accepted
        occupancy = tuple(len(self.fifos[key]) for key in sorted(self.fifos))
        self.occupancy.append(occupancy)
        for key, count in zip(sorted(self.fifos), occupancy):
            self.peaks[key] = max(self.peaks[key], count)
        while self.committed in self.view_beats and \
                self.written.get(self.committed, 0) == 2 * self.view_beats[self.committed]:
            self.committed += 1

        # lane pipelines
        for lane, granted, cause in zip(lanes, grants, causes):
            head = lane.stages[2]
            if head is not None and not granted:
                lane.stall += 1
                lane.stall_causes[cause] += 1
                self.refusals.append((cycle, lane.index, cause))
                if lane.stall > lane.longest_stall:
                    lane.longest_stall = lane.stall
                    lane.longest_stall_cycle = cycle
                continue
            lane.stall = 0
            if head is not None:
                for bank, (address, view) in head.requests.items():
                    if self.memory[bank].get(address) != view or committed <= view:
                        self.read_errors.append(
                            (cycle, lane.index, view, bank, address, self.memory[bank].get(address)))
                lane.current_low = head.low
                lane.flight.append((cycle + 1 + CAPTURE_TO_QUEUE, head))
                activity = True
            lane.stages[2] = self.prepare(lane, lane.stages[1]) if lane.stages[1] else None
            lane.stages[1] = lane.stages[0]
            lane.stages[0] = None
            if lane.queue:
                ray = lane.queue[0]
                if ray.ray != 0 or ray.high is None or committed > ray.high:
                    lane.stages[0] = lane.queue.popleft()
                    lane.stages[0].issued = cycle + 1
                    activity = True

        # offset generator
        if self.generating:
            views = self.band.passes[self.pass_index]
            active = [index for index, view in enumerate(views) if view is not None]
            if all(queue_lengths[index] < RAY_QUEUE for index in active):
                for index in active:
                    lanes[index].queue.append(Ray(self.band, views[index], self.ray))
                    lanes[index].pushes_left -= 1
                activity = True
                self.ray += 1
                if self.ray == model.RAYS:
                    self.ray = 0
                    self.pass_index += 1
                    self.generating = self.pass_index < len(self.band.passes)

        # band switch
        if self.switch_timer is not None:
            self.switch_timer -= 1
            if self.switch_timer == 0:
                self.switch_timer = None
                self.start_band()
                activity = True
        elif self.pending and not self.generating and all(lane.finished() for lane in lanes):
            self.switch_timer = SWITCH_CYCLES
            self.switch_ready.append(cycle)

        if activity:
            self.last_activity = cycle
        self.cycle += 1

    def start_band(self):
        index, first_view = self.pending
        self.pending = None
        band = Band(index, self.band_registers[index], first_view, self.lane_count, self.clamp_need)
        self.band = band
        self.band_starts.append(self.cycle + 1)
        self.pass_index = 0
        self.ray = 0
        self.generating = bool(band.passes)
        for lane in self.lanes:
            views = [views[lane.index] for views in band.passes if views[lane.index] is not None]
            lane.pushes_left = model.RAYS * len(views)
            lane.held = frozenset()
            lane.held_view = None
            lane.current_low = band.need(views[0]) if views else None

    def done(self):
        return (not self.source and self.input_register is None and self.pending is None
                and self.switch_timer is None and not self.generating
                and not any(self.fifos.values())
                and all(lane.finished() and not lane.flight for lane in self.lanes))

    def run(self, limit=2_000_000):
        while not self.done():
            self.step()
            if self.cycle - self.last_activity > HANG_CYCLES:
                self.hang = self.describe_hang()
                break
            if self.cycle >= limit:
                self.hang = "cycle limit reached"
                break
        return self

    def describe_hang(self):
        lines = [f"no progress since cycle {self.last_activity}, "
                 f"input at global view {self.input_view}, committed up to {self.committed - 1}"]
        for lane in self.lanes:
            head = lane.queue[0] if lane.queue else None
            waiting = f"view {head.view} ray {head.ray} waits for view {head.high}" if head else "queue empty"
            lines.append(f"lane {lane.index}: need {self.need(lane)}, queue {len(lane.queue)}, {waiting}")
        return "\n".join(lines)

    # figures

    def cycles_per_view(self, band, first, last):
        start = self.last_beats.get((band, first))
        end = self.last_beats.get((band, last))
        if start is None or end is None:
            return None
        return (end - start) / (last - first)

    def check_order(self):
        for lane in self.lanes:
            expected = []
            for index, registers in enumerate(self.band_registers):
                for views in model.passes(registers["parallel_views"], self.lane_count):
                    if views[lane.index] is not None:
                        expected.extend((index, views[lane.index], ray) for ray in range(model.RAYS))
            if lane.transfers != expected[:len(lane.transfers)]:
                return False
            if not self.hang and len(lane.transfers) != len(expected):
                return False
        return True


def geometry(arguments):
    registers = model.reference_geometry(arguments.lanes)
    registers["fan_views"] = arguments.views
    registers["parallel_views"] = arguments.parallel or arguments.views
    if arguments.ratio is not None:
        registers["ratio"] = arguments.ratio
    if arguments.step is not None:
        registers["step"] = arguments.step
    return registers


def simulate(arguments):
    registers = geometry(arguments)
    stops = []
    for stop in arguments.stop:
        lane, start, length = (int(field) for field in stop.split(":"))
        stops.append((lane, start, length))
    simulation = Simulation(
        arguments.lanes, [registers] * arguments.bands, arguments.depth, arguments.high, arguments.low,
        held_words=not arguments.four_reads, first_view=arguments.first_view,
        literal_wrap=arguments.literal_wrap, config_every_band=not arguments.single_config,
        stops=stops, split=arguments.buffer == "split", common_priority=arguments.priority == "common",
        clamp_need=not arguments.unclamped_need)
    return registers, simulation.run()


def report(arguments, argv):
    registers, simulation = simulate(arguments)
    parallel_views = registers["parallel_views"]
    lanes = arguments.lanes
    print("command: python3 model/cycle_model.py " + " ".join(shlex.quote(word) for word in argv))
    print(f"lanes {lanes}, ring views needed {model.ring_views_needed(registers, lanes)} of {16 * lanes}, "
          f"write buffer depth {arguments.depth} high {arguments.high} low {arguments.low}, "
          f"{'two FIFOs' if arguments.buffer == 'split' else 'one FIFO'} per parity, "
          f"{'four reads per ray' if arguments.four_reads else 'held words'}")

    if simulation.hang:
        print(f"HANG at cycle {simulation.cycle}")
        print(simulation.hang)
    latencies = {}
    for lane in simulation.lanes:
        for latency, count in lane.latencies.items():
            latencies[latency] = latencies.get(latency, 0) + count
    if latencies:
        shortest = min(latencies)
        print(f"issue to transfer: shortest {shortest} cycles ({latencies[shortest]} rays), "
              f"longest {max(latencies)}")
    print(f"cycles {simulation.cycle}, input beats accepted {simulation.accepted}, "
          f"read errors {len(simulation.read_errors)}, output order {'ok' if simulation.check_order() else 'WRONG'}")
    if simulation.read_errors:
        cycle, lane, view, bank, address, held = simulation.read_errors[0]
        print(f"first read error: cycle {cycle} lane {lane} reads view {view} (slot of {view % VIEW_COUNT}) "
              f"from bank {bank} address {address}, which holds view {held} (slot of {held % VIEW_COUNT})")

    first = STEADY_MARGIN
    last = parallel_views - STEADY_MARGIN
    steady = simulation.cycles_per_view(0, first, last)
    if steady is not None:
        print(f"sustained cycles per parallel view (band 0, views {first} to {last}): "
              f"{steady:.2f}, rounded {round(steady)}")
    start = simulation.last_beats.get((0, first))
    end = simulation.last_beats.get((0, last))

    window = simulation.occupancy[start:end] if start is not None and end is not None else []
    for position, key in enumerate(sorted(simulation.fifos)):
        steady_peak = max((occupancy[position] for occupancy in window), default=0)
        print(f"write buffer parity {key[0]} view parity {key[1]}: peak {simulation.peaks[key]}, "
              f"in steady state {steady_peak}")
    if simulation.split:
        for parity in (0, 1):
            total = max((occupancy[2 * parity] + occupancy[2 * parity + 1]
                         for occupancy in simulation.occupancy), default=0)
            print(f"write buffers of parity {parity} together: peak {total}")
    rises = simulation.priority_rises
    steady_rises = [rise for rise in rises if start is not None and end is not None and start <= rise[0] <= end]
    print(f"high mark reached {len(rises)} times, {len(steady_rises)} in steady state"
          + (f", first at cycle {rises[0][0]}" if rises else ""))

    for lane in simulation.lanes:
        causes = ", ".join(f"{name} {count}" for name, count in lane.stall_causes.items())
        print(f"lane {lane.index}: longest stall {lane.longest_stall} cycles at cycle {lane.longest_stall_cycle}, "
              f"stall cycles by cause: {causes}")
    stalls = ", ".join(f"{name} {count}" for name, count in simulation.input_stalls.items() if count)
    print(f"input stall cycles: {stalls or 'none'}")

    if arguments.bands > 1:
        middle = parallel_views // 2
        for band in range(arguments.bands - 1):
            before = simulation.last_beats.get((band, middle))
            after = simulation.last_beats.get((band + 1, middle))
            if before is None or after is None:
                continue
            stalled = sum(1 for cycle in simulation.input_stall_cycles if before <= cycle < after)
            print(f"band {band} to {band + 1}: {(after - before) / parallel_views:.2f} cycles per view "
                  f"from view {middle} to view {middle}, input stall cycles {stalled}, "
                  f"next band started at cycle {simulation.band_starts[band + 1]}")
        before = simulation.last_beats.get((0, middle))
        after = simulation.last_beats.get((arguments.bands - 1, middle))
        if before is not None and after is not None:
            print(f"all bands: {(after - before) / (parallel_views * (arguments.bands - 1)):.2f} cycles per view")
    if arguments.per_band:
        report_bands(simulation)
    return 1 if simulation.hang or simulation.read_errors else 0


def report_bands(simulation):
    # bands as the testbench's probes count them: from one band start to the next, the cycles
    # before the first start in band 0, and input stalls by the band of the beat held
    starts = simulation.band_starts
    bands = len(starts)

    def band_of(cycle):
        index = sum(1 for start in starts if start <= cycle) - 1
        return max(index, 0)

    buffers = [(buffer % 2, buffer // 2) for buffer in range(4)]
    peaks = [[0] * 4 for _ in range(bands)]
    for cycle, occupancy in enumerate(simulation.occupancy):
        fill = dict(zip(sorted(simulation.fifos), occupancy))
        band = band_of(cycle)
        for buffer, key in enumerate(buffers):
            peaks[band][buffer] = max(peaks[band][buffer], fill.get(key, 0))
    rises = [0] * bands
    for cycle, _ in simulation.priority_rises:
        rises[band_of(cycle)] += 1
    held = [0] * len(simulation.band_registers)
    for band in simulation.input_stall_bands:
        held[band] += 1
    refusals = [[0] * simulation.lane_count for _ in range(bands)]
    causes = [{"lane": 0, "writer": 0, "credit": 0} for _ in range(bands)]
    for cycle, lane, cause in simulation.refusals:
        refusals[band_of(cycle)][lane] += 1
        causes[band_of(cycle)][cause] += 1

    for band in range(bands):
        parallel_views = simulation.band_registers[band]["parallel_views"]
        first = STEADY_MARGIN
        last = first + simulation.groups * ((parallel_views - first - 24) // simulation.groups)
        steady = simulation.cycles_per_view(band, first, last)
        print(f"band {band} from cycle {starts[band]}: views {first} to {last} at "
              f"{'-' if steady is None else f'{steady:.2f}'} cycles per view")
        print(f"band {band}: write buffer peaks {' '.join(str(peak) for peak in peaks[band])}, "
              f"high mark reached {rises[band]} times, {held[band]} input cycles held")
        print(f"band {band}: {sum(refusals[band])} grant refusals "
              f"(lanes {', '.join(str(count) for count in refusals[band])}), "
              f"by cause: {', '.join(f'{name} {count}' for name, count in causes[band].items())}")
        if band + 1 < bands:
            ready = simulation.switch_ready[band + 1]
            print(f"band {band} to {band + 1}: lanes finished in cycle {ready}, band start in cycle "
                  f"{starts[band + 1]}, {starts[band + 1] - ready} cycles")


def main():
    parser = argparse.ArgumentParser(description="rebinner cycle model of arbitration and writing")
    parser.add_argument("--lanes", type=int, default=3, choices=(2, 3))
    parser.add_argument("--bands", type=int, default=1)
    parser.add_argument("--views", type=int, default=360, help="fan views in a band")
    parser.add_argument("--parallel", type=int, default=0, help="parallel views in a band (default: fan views)")
    parser.add_argument("--ratio", type=int, help="ratio register (default 12288)")
    parser.add_argument("--step", type=int, help="step register (default 4096)")
    parser.add_argument("--depth", type=int, default=WRITE_DEPTH)
    parser.add_argument("--high", type=int, default=WRITE_HIGH)
    parser.add_argument("--low", type=int, default=WRITE_LOW)
    parser.add_argument("--four-reads", action="store_true", help="request all four words of every ray")
    parser.add_argument("--priority", choices=("common", "per-fifo"), default="common",
                        help="one priority state for all write FIFOs, or one for each")
    parser.add_argument("--buffer", choices=("split", "single"), default="split",
                        help="two FIFOs per parity split by view parity, or one FIFO per parity")
    parser.add_argument("--first-view", type=int, default=0, help="global view number of the first fan view")
    parser.add_argument("--literal-wrap", action="store_true",
                        help="ring slot from the 12-bit global view number")
    parser.add_argument("--unclamped-need", action="store_true",
                        help="a lane needs views from lo(p) even past the band's end")
    parser.add_argument("--single-config", action="store_true",
                        help="send the configuration packet before the first band only")
    parser.add_argument("--stop", action="append", default=[], metavar="LANE:CYCLE:CYCLES",
                        help="hold a lane's TREADY low")
    parser.add_argument("--per-band", action="store_true",
                        help="buffer peaks, grant refusals and held input cycles of each band")
    arguments = parser.parse_args()
    return report(arguments, sys.argv[1:])


if __name__ == "__main__":
    sys.exit(main())
