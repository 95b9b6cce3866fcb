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


# Small two-lane netlists for the reset check's qualified m_axis_tlast. A port register closes at the first
# edge that samples rst_n low and a local reset follows it an edge later; lane 0's TLAST is cleared by the
# local reset (lingers), or never (stays), and its TVALID is the port register (valid) or 0.
def reset_tlast(name, last, valid):
    hold = {"lingers": "sg13g2_and2_1 clear (.A(local_n), .B(m_axis_tlast[0]), .X(last_d));",
            "stays": "sg13g2_buf_1 clear (.A(m_axis_tlast[0]), .X(last_d));"}[last]
    write(name, f"""module tiny (clk, rst_n, scan_en, s_axis_tready, m_axis_tready, m_axis_tvalid, m_axis_tlast);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] m_axis_tready;
 output s_axis_tready;
 output [1:0] m_axis_tvalid;
 output [1:0] m_axis_tlast;
 wire one;
 wire zero;
 wire port;
 wire local_n;
 wire last_d;
 sg13g2_tiehi tie_one (.L_HI(one));
 sg13g2_tielo tie_zero (.L_LO(zero));
 sg13g2_dfrbpq_1 port_register (.Q(port), .CLK(clk), .D(rst_n), .RESET_B(one));
 sg13g2_dfrbpq_1 local_reset (.Q(local_n), .CLK(clk), .D(port), .RESET_B(one));
 sg13g2_buf_1 ready (.A(port), .X(s_axis_tready));
 sg13g2_{"buf_1 valid_0 (.A(port)" if valid else "buf_1 valid_0 (.A(zero)"}, .X(m_axis_tvalid[0]));
 sg13g2_buf_1 valid_1 (.A(zero), .X(m_axis_tvalid[1]));
 {hold}
 sg13g2_dfrbpq_1 last_0 (.Q(m_axis_tlast[0]), .CLK(clk), .D(last_d), .RESET_B(one));
 sg13g2_buf_1 last_1 (.A(zero), .X(m_axis_tlast[1]));
endmodule
""")


reset_tlast("reset_tlast_lingers.v", "lingers", False)
reset_tlast("reset_tlast_valid.v", "lingers", True)
reset_tlast("reset_tlast_stays.v", "stays", False)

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
# hand-off views of a block of three ports: a clean set, and sets with one fault each
write("views.v", """module rebinner (clk, s_axis_tdata, m_axis_tdata);
 input clk;
 input [1:0] s_axis_tdata;
 output [1:0] m_axis_tdata;
endmodule
""")


def pin(name, direction, x, antenna=True):
    area = "ANTENNAGATEAREA 0.2 ;" if direction == "INPUT" else "ANTENNADIFFAREA 0.7 ;"
    return f"""  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    {area if antenna else ""}
    PORT
      LAYER Metal3 ;
        RECT  {x} 20 {x + 0.72} 20.2 ;
    END
  END {name}
"""


def abstract(name, pins, obstructions=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")):
    blocked = "".join(f"    LAYER {layer} ;\n     RECT  0 0 100 50 ;\n" for layer in obstructions)
    supplies = "".join(f"""  PIN {supply}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER TopMetal1 ;
        RECT  {x} 2 {x + 4} 48 ;
    END
  END {supply}
""" for supply, use, x in (("VDD", "POWER", 10), ("VSS", "GROUND", 30)))
    write(name, f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO rebinner
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
{"".join(pins)}{supplies}  OBS
{blocked}  END
END rebinner
END LIBRARY
""")


west = [pin("clk", "INPUT", 0), pin("s_axis_tdata[0]", "INPUT", 0), pin("s_axis_tdata[1]", "INPUT", 0)]
east = [pin("m_axis_tdata[0]", "OUTPUT", 99.28), pin("m_axis_tdata[1]", "OUTPUT", 99.28)]
abstract("views_good.lef", west + east)
abstract("views_top_metal2.lef", west + east, ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"))
abstract("views_lef_port.lef", west + east[:1])
abstract("views_antenna.lef", west[:2] + [pin("s_axis_tdata[1]", "INPUT", 0, antenna=False)] + east)


# insertion 2.0 to 2.2 ns; an input of setup 1.0 ns leaves 4.56 - 3.2 = 1.36 ns, one of 2.5 ns misses by 0.14
def model(name, setup, outputs=2):
    inputs = "".join(f"""      pin("s_axis_tdata[{bit}]") {{
        direction : input;
        capacitance : 0.005;
        timing() {{
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {{ values("{setup}"); }}
          fall_constraint(scalar) {{ values("{setup - 0.1:.2f}"); }}
        }}
      }}
""" for bit in range(2))
    driven = "".join(f"""      pin("m_axis_tdata[{bit}]") {{
        direction : output;
        capacitance : 0.004;
        timing() {{
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(load) {{
            index_1("0.004,0.1");
            values("3.0,3.4");
          }}
          cell_fall(load) {{
            index_1("0.004,0.1");
            values("2.9,3.3");
          }}
        }}
      }}
""" for bit in range(outputs))
    write(name, f"""library (rebinner_slow) {{
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(load) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.004,0.1");
  }}
  cell ("rebinner") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{ values("2.0"); }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{ values("2.2"); }}
      }}
    }}
    bus("s_axis_tdata") {{
{inputs}    }}
    bus("m_axis_tdata") {{
{driven}    }}
  }}
}}
""")


model("views_good.lib", 1.0)
model("views_budget.lib", 2.5)
model("views_lib_port.lib", 1.0, outputs=1)

print(f"inputs written to {args.output}")
