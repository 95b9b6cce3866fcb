import re

# pins that carry no data of the unit: clocks, scan, asynchronous reset and the SRAMs' test port
QUIET_PINS = re.compile(r"CLK|SCD|SCE|RESET_B|A_CLK|A_BIST_\w+(\[\d+\])?")
UNIT_NAME = re.compile(r"(?:u_core\.)?(?:lane_\d+\.)?(u_[a-z]+(?:_\d+)?)\.")
HELD_NAME = re.compile(r"(?:u_core\.)?(?:lane_\d+\.)?u_lane_\d+\.u_held\.")
SRAM_CELL = re.compile(r"RM_IHPSG13_\w+")
BUFFER_NAME = re.compile(r"(?:u_core\.)?u_writer\.write_buffer\[(\d+)\]\.")
QUEUE_NAME = re.compile(r"(?:u_core\.)?(?:lane_\d+\.)?u_lane_\d+\.u_output\.")
LANE_NAME = re.compile(r"(?:u_core\.)?(?:lane_\d+\.)?(u_lane_\d+)\.(.*)")
LANE_STAGES = [
    (re.compile(r"u_output\."), "output"),
    (re.compile(r"u_queue\.|issue_|u_front_gate\."), "issue"),
    (re.compile(r"u_view\.|stage1_"), "stage1"),
    (re.compile(r"u_address\.|stage2_"), "stage2"),
    (re.compile(r"u_held\."), "stage5"),
    (re.compile(r"stage([3-6])_"), None),
]


def lane_stage(name):
    lane, rest = LANE_NAME.match(name).groups()
    for pattern, stage in LANE_STAGES:
        match = pattern.match(rest)
        if match:
            return f"{lane}.{stage or 'stage' + match.group(1)}"
    return f"{lane}.other"


def assign(netlist, split=False, stages=False):
    """unit of every cell of a flat netlist, None where it is shared"""

    def registered(cell):
        directions = netlist.directions[cell]
        return directions.get("CLK") == "INPUT" or directions.get("A_CLK") == "INPUT"

    def owner(name):
        match = UNIT_NAME.match(name)
        if not match:
            return None
        if split and (buffer := BUFFER_NAME.match(name)):
            return "u_writer_even" if int(buffer.group(1)) % 2 == 0 else "u_writer_odd"
        if stages and LANE_NAME.match(name):
            return lane_stage(name)
        if split and QUEUE_NAME.match(name):
            return "u_output"
        return match.group(1)

    # Registers, clock gates, SRAMs and some gates carry their unit in their names. Every other gate is
    # given the units of the registers behind it (sources) and of the data pins ahead of it (sinks).
    unit_of = {}
    gates = []
    for name, (cell, pins) in netlist.instances.items():
        if registered(cell):
            unit_of[name] = owner(name)
        else:
            gates.append(name)
    ends = set(unit_of)

    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in netlist.outputs(name):
            drivers[net] = name

    sources = {}
    sinks = {}

    def gate_inputs(name):
        cell, pins = netlist.instances[name]
        directions = netlist.directions[cell]
        return [net for pin, net in pins.items() if directions.get(pin) == "INPUT"]

    def sources_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in sources:
                stack.pop()
                continue
            waiting = [drivers[net] for net in gate_inputs(name)
                       if net in drivers and drivers[net] not in ends and drivers[net] not in sources]
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            for net in gate_inputs(name):
                driver = drivers.get(net)
                if driver is None:
                    continue
                if driver in ends:
                    if unit_of[driver]:
                        found.add(unit_of[driver])
                else:
                    found |= sources[driver]
            sources[name] = frozenset(found)
            stack.pop()

    def loads_of(name):
        return [load for _, net in netlist.outputs(name) for load in netlist.loads.get(net, [])]

    def sinks_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in sinks:
                stack.pop()
                continue
            waiting = [load for load, _ in loads_of(name) if load not in ends and load not in sinks]
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            for load, pin in loads_of(name):
                cell = netlist.instances[load][0]
                if load not in ends:
                    found |= sinks[load]
                elif QUIET_PINS.fullmatch(pin):
                    continue
                elif SRAM_CELL.fullmatch(cell):
                    found.add("sram")
                elif unit_of[load]:
                    found.add(unit_of[load])
                    if HELD_NAME.match(load):
                        found.add("held")
            sinks[name] = frozenset(found)
            stack.pop()

    def banks(units):
        return {unit for unit in units if unit.startswith("u_bank_")}

    def units_only(names):
        return {name for name in names if name.startswith("u_")}

    # Writer data goes to the SRAMs unchanged, so a gate ahead of an SRAM pin is the writer's when nothing
    # else feeds it and the arbiter's otherwise. Gates from the capture registers to the lanes' held words
    # are the crossbar. The lanes' arithmetic also takes the crossbar's words without a register between.
    for name in gates:
        sources_of(name)
        sinks_of(name)
        behind, ahead = sources[name], sinks[name]
        if owner(name):
            unit = owner(name)
        elif not behind or not ahead:
            unit = None
        elif "sram" in ahead:
            unit = "u_writer" if behind <= {"u_writer", "u_writer_even", "u_writer_odd"} else "u_arbiter"
        elif banks(behind) and "held" in ahead:
            unit = "u_crossbar"
            if split and len({int(bank.split("_")[-1]) % 2 for bank in banks(behind)}) == 1:
                unit = "u_crossbar_west" if int(min(banks(behind)).split("_")[-1]) % 2 == 0 else "u_crossbar_east"
        elif len(units_only(ahead)) == 1:
            unit = next(iter(units_only(ahead)))
        elif len(behind) == 1:
            unit = next(iter(behind))
        else:
            unit = None
        unit_of[name] = unit
    return unit_of
