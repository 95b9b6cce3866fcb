import argparse
import os
import re
import klayout.db as db

parser = argparse.ArgumentParser(description="write good and deliberately bad inputs for the project's checks")
parser.add_argument("--netlist", required=True, help="a netlist of the block, stitched for scan")
parser.add_argument("--output", required=True)
args = parser.parse_args()
os.makedirs(args.output, exist_ok=True)


def write(name, text):
    with open(os.path.join(args.output, name), "w") as stream:
        stream.write(text)


# block netlist with the scan enable of one flop in the middle tied off, and one with the reset input left unknown
text = open(args.netlist).read()
enables = [match.start(1) for match in re.finditer(r"sg13g2_sdf\w*\s[^;]*?(\.SCE\()", text)]
if len(enables) < 2:
    raise SystemExit(f"{args.netlist} has no scan flops")
middle = enables[len(enables) // 2]
end = text.index(")", middle)
write("scan_enable_off.v", text[:middle] + ".SCE(1'b0" + text[end:])
write("reset_unknown.v", re.sub(r"\(\s*rst_n\s*\)", "(1'bx)", text))

# one flop driving 24 or 25 gates through a buffer and an inverter
for name, count in (("loads_good.v", 24), ("loads_bad.v", 25)):
    gates = "\n".join(f" sg13g2_nand2_1 load_{index} (.A({'inverted' if index % 2 else 'buffered'}), .B(d), .Y(out[{index}]));"
                      for index in range(count))
    write(name, f"""module loads (clk, d, out);
 input clk;
 input d;
 output [{count - 1}:0] out;
 wire q;
 wire buffered;
 wire inverted;
 sg13g2_dfrbpq_1 flop (.Q(q), .CLK(clk), .D(d), .RESET_B(1'b1));
 sg13g2_buf_2 buffer (.A(q), .X(buffered));
 sg13g2_inv_1 inverter (.A(buffered), .Y(inverted));
{gates}
endmodule
""")

# copy reports in the form that placement writes, against the small netlist
def report(name, loads, copy, closing="1 registers over 24 loads, 1 copies"):
    write(name, f"""pass   from   slack    loads  register, then its copies with their loads
1      -      -0.120       49  flop
       keep                 24    flop
       copy             {loads:8d}    {copy}
{closing}
""")


report("copies_good.rpt", 24, "buffer")
report("copies_over.rpt", 25, "buffer")
report("copies_missing.rpt", 12, "flop_copy_1_1")
report("copies_closing.rpt", 24, "buffer", closing="")

# one Metal5 strap of 1.2 um, 2 mA/um allowed, with 2.0 mA and with 3.0 mA
write("strap.def", """VERSION 5.8 ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      + USE POWER ;
END SPECIALNETS
END DESIGN
""")
columns = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
for name, amperes in (("ir_good", "2.000e-03"), ("ir_over", "3.000e-03")):
    os.makedirs(os.path.join(args.output, name), exist_ok=True)
    write(f"{name}/VDD.current.csv", columns + f"Metal5,10.0000,50.0000,Metal5,20.0000,50.0000,{amperes}\n")
os.makedirs(os.path.join(args.output, "ir_header"), exist_ok=True)
write("ir_header/VDD.current.csv", columns.replace("Current", "Current (A)") + "Metal5,10.0000,50.0000,Metal5,20.0000,50.0000,1.0e-03\n")

# a strap on TopMetal1, and one more on TopMetal2 in a placed cell
for name, layers in (("metal_good.gds", [126]), ("metal_bad.gds", [126, 134])):
    layout = db.Layout()
    top = layout.create_cell("rebinner")
    strap = layout.create_cell("strap")
    for layer in layers:
        strap.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 4000, 100000))
    top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Vector(20000, 0))))
    layout.write(os.path.join(args.output, name))
print(f"inputs written to {args.output}")
