import argparse
import netlist as nl

parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write a flush bench for it")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chains", required=True, help="chain lengths, written as TSV")
parser.add_argument("--bench", required=True)
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--period", type=float, default=40.0)
args = parser.parse_args()

netlist = nl.read(args.netlist, args.lef)
outputs = {bit for bit in nl.port_bits(netlist, "output") if bit.startswith("scan_out[")}
count = len([bit for bit in nl.port_bits(netlist, "input") if bit.startswith("scan_in[")])
if not count:
    nl.fail("the netlist has no scan_in port")


# next scan data pin or output port behind a net, through buffers and inverters
def scan_loads(net, inverted):
    found = [("port", net, inverted)] if net in outputs else []
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.instances[name][0]
        if pin == "SCD":
            found.append(("flop", name, inverted))
        elif nl.BUFFERS.match(cell) or nl.INVERTERS.match(cell):
            for _, output in netlist.outputs(name):
                found += scan_loads(output, inverted ^ bool(nl.INVERTERS.match(cell)))
    return found


chains = []
on_chain = set()
for chain in range(count):
    net, inverted, length = f"scan_in[{chain}]", False, 0
    while True:
        found = scan_loads(net, inverted)
        if len(found) != 1:
            nl.fail(f"chain {chain}: {len(found)} scan loads after {length} flops")
        kind, target, inverted = found[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                nl.fail(f"chain {chain} ends at {target}")
            break
        if target in on_chain:
            nl.fail(f"chain {chain} meets {target} twice")
        on_chain.add(target)
        length += 1
        pins = netlist.instances[target][1]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net, inverted = pins["Q_N"], not inverted
        else:
            nl.fail(f"{target} has no output on a net")
    chains.append((length, inverted))

flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in netlist.directions[cell]]
if len(on_chain) != len(flops) or not all(length for length, _ in chains):
    nl.fail(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops on no chain, or an empty chain")

with open(args.chains, "w") as stream:
    stream.write("chain\tlength\tinverted\n")
    for chain, (length, inverted) in enumerate(chains):
        stream.write(f"{chain}\t{length}\t{int(inverted)}\n")
print(f"{count} chains, {len(on_chain)} flops, longest {max(length for length, _ in chains)}")

# bench: scan_en held high, one pseudo-random stream a chain, every bit compared after exactly the chain's length
cycles = max(length for length, _ in chains) + args.margin
declarations, connections = [], []
for name, (kind, high, low) in netlist.ports.items():
    width = "" if high is None else f"[{high}:{low}] "
    declarations.append(f"    {'reg' if kind == 'input' else 'wire'} {width}{name};")
    connections.append(f".{name}({name})")
settings = [f"        length[{chain}] = {length};\n        inverted[{chain}] = {int(inverted)};"
            for chain, (length, inverted) in enumerate(chains)]
inputs = [name for name, (kind, _, _) in netlist.ports.items() if kind == "input" and name not in ("clk", "scan_en", "rst_n")]

with open(args.bench, "w") as stream:
    stream.write(f"""`timescale 1ns/1ps
module scan_flush_tb;
{chr(10).join(declarations)}

    {netlist.top} dut ({", ".join(connections)});

    localparam CHAINS = {count};
    localparam CYCLES = {cycles};
    integer length [0:CHAINS-1];
    reg inverted [0:CHAINS-1];
    reg [CYCLES-1:0] sent [0:CHAINS-1];
    reg [31:0] state [0:CHAINS-1];
    integer cycle, chain, errors, checked;

    always #{args.period / 2} clk = ~clk;

    initial begin
{chr(10).join(settings)}
        clk = 0;
        rst_n = 1;
        scan_en = 1;
{chr(10).join(f"        {name} = 0;" for name in inputs)}
        errors = 0;
        checked = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));

        // the scan output is read before the next bit goes in, half a cycle ahead of the shift edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        errors = errors + 1;
                        if (errors <= 20)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     sent[chain][cycle - length[chain]] ^ inverted[chain]);
                    end
                end
                state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        if (errors || !checked)
            $fatal(1, "FLUSH FAIL %0d of %0d bits wrong", errors, checked);
        $display("FLUSH PASS %0d bits through %0d chains", checked, CHAINS);
        $finish;
    end
endmodule
""")
