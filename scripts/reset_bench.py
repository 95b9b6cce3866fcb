import argparse
import netlist as nl

parser = argparse.ArgumentParser(description="write a bench that resets a netlist from X and watches its control outputs")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--reset-cycles", type=int, required=True, help="rising edges of clk that sample rst_n low")
parser.add_argument("--idle-cycles", type=int, default=200)
parser.add_argument("--period", type=float, default=8.0)
parser.add_argument("--watch", nargs="+", default=["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out"])
parser.add_argument("--high", nargs="*", default=["m_axis_tready"], help="inputs held high while idle")
parser.add_argument("--qualified", nargs="*", default=[], metavar="OUTPUT=VALID",
                    help="a watched output that is valid only with the bit of VALID at its index, and may be unknown "
                         "where that bit is 0 until the edge given by --settle-edges")
parser.add_argument("--settle-edges", type=int, default=0,
                    help="rising edges, counted from the first that samples rst_n low, after which every qualified "
                         "output must be known whatever its valid")
args = parser.parse_args()
qualified = dict(item.split("=", 1) for item in args.qualified)

netlist = nl.read(args.netlist, args.lef)
missing = [name for name in args.watch + args.high + list(qualified.values()) + ["clk", "rst_n", "scan_en"]
           if name not in netlist.ports]
if missing:
    nl.fail(f"the netlist has no port {' '.join(missing)}")
for name, valid in qualified.items():
    if name not in args.watch:
        nl.fail(f"{name} is qualified but not watched")
    if netlist.ports[name][1:] != netlist.ports[valid][1:]:
        nl.fail(f"{name} and its valid {valid} differ in width")

declarations, connections, idle = [], [], []
for name, (kind, high, low) in netlist.ports.items():
    width = "" if high is None else f"[{high}:{low}] "
    declarations.append(f"    {'reg' if kind == 'input' else 'wire'} {width}{name};")
    connections.append(f".{name}({name})")
    if kind == "input" and name not in ("clk", "rst_n"):
        idle.append(f"        {name} = {'~0' if name in args.high else '0'};")
# Sample c after the release follows rising edge reset_cycles + c, counted from the first that samples
# rst_n low (edge 0). A qualified bit that is unknown while its valid is 0 before the settle edge is
# counted apart, as the interface allows it; any other unknown bit is an error.
checks = []
for name in args.watch:
    if name in qualified:
        high, low = netlist.ports[name][1:]
        for index in ([None] if high is None else range(low, high + 1)):
            bit = name if index is None else f"{name}[{index}]"
            valid = qualified[name] if index is None else f"{qualified[name]}[{index}]"
            checks.append(f"""            if ($isunknown({bit})) begin
                if ({args.reset_cycles} + cycle < {args.settle_edges} && {valid} === 1'b0) begin
                    allowed = allowed + 1;
                    $display("cycle %0d after reset: {bit} = %b while {valid} = 0 (allowed)", cycle, {bit});
                end else begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("cycle %0d after reset: {bit} = %b, {valid} = %b", cycle, {bit}, {valid});
                end
            end""")
    else:
        checks.append(f"""            if ($isunknown({name})) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("cycle %0d after reset: {name} = %b", cycle, {name});
            end""")

with open(args.bench, "w") as stream:
    stream.write(f"""`timescale 1ns/1ps
module reset_check_tb;
{chr(10).join(declarations)}

    {netlist.top} dut ({", ".join(connections)});

    integer cycle, errors, allowed;

    always #{args.period / 2} clk = ~clk;

    initial begin
        clk = 0;
        rst_n = 0;
{chr(10).join(idle)}
        errors = 0;
        allowed = 0;
        repeat ({args.reset_cycles}) @(posedge clk);
        @(negedge clk);
        rst_n = 1;

        for (cycle = 0; cycle < {args.idle_cycles}; cycle = cycle + 1) begin
            @(negedge clk);
{chr(10).join(checks)}
        end

        if (errors)
            $fatal(1, "RESET FAIL %0d unknown values after a reset of {args.reset_cycles} cycles", errors);
        $display("RESET PASS {' '.join(args.watch)} known for {args.idle_cycles} cycles after a reset of {args.reset_cycles} cycles; %0d qualified bit-cycles unknown while their valid was 0 before edge {args.settle_edges}", allowed);
        $finish;
    end
endmodule
""")
