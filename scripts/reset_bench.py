import argparse
import netlist as nl

parser = argparse.ArgumentParser(description="write a bench that resets a netlist from X and watches its control outputs")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--reset-cycles", type=int, default=2)
parser.add_argument("--idle-cycles", type=int, default=200)
parser.add_argument("--period", type=float, default=8.0)
parser.add_argument("--watch", nargs="+", default=["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out"])
parser.add_argument("--high", nargs="*", default=["m_axis_tready"], help="inputs held high while idle")
args = parser.parse_args()

netlist = nl.read(args.netlist, args.lef)
missing = [name for name in args.watch + args.high + ["clk", "rst_n", "scan_en"] if name not in netlist.ports]
if missing:
    nl.fail(f"the netlist has no port {' '.join(missing)}")

declarations, connections, idle = [], [], []
for name, (kind, high, low) in netlist.ports.items():
    width = "" if high is None else f"[{high}:{low}] "
    declarations.append(f"    {'reg' if kind == 'input' else 'wire'} {width}{name};")
    connections.append(f".{name}({name})")
    if kind == "input" and name not in ("clk", "rst_n"):
        idle.append(f"        {name} = {'~0' if name in args.high else '0'};")
checks = [f"""            if ($isunknown({name})) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("cycle %0d after reset: {name} = %b", cycle, {name});
            end""" for name in args.watch]

with open(args.bench, "w") as stream:
    stream.write(f"""`timescale 1ns/1ps
module reset_check_tb;
{chr(10).join(declarations)}

    {netlist.top} dut ({", ".join(connections)});

    integer cycle, errors;

    always #{args.period / 2} clk = ~clk;

    initial begin
        clk = 0;
        rst_n = 0;
{chr(10).join(idle)}
        errors = 0;
        repeat ({args.reset_cycles}) @(posedge clk);
        @(negedge clk);
        rst_n = 1;

        for (cycle = 0; cycle < {args.idle_cycles}; cycle = cycle + 1) begin
            @(negedge clk);
{chr(10).join(checks)}
        end

        if (errors)
            $fatal(1, "RESET FAIL %0d unknown values after a reset of {args.reset_cycles} cycles", errors);
        $display("RESET PASS {' '.join(args.watch)} known for {args.idle_cycles} cycles after a reset of {args.reset_cycles} cycles");
        $finish;
    end
endmodule
""")
