#!/usr/bin/env python3
"""Writes the hand-off read-back cases in handoff/: a timing model of a small
block and one without its output pin, the parasitics of a two-cell netlist
and a copy cut after its second net, and GDS files of the block with and
without seal ring and fill. Run with a Python that has the klayout module."""
import os

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff")

SPEF_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "handoff_small"
*DATE "0"
*VENDOR "case"
*PROGRAM "case"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O
"""
NETS = [("clk", "*P clk I", "*I u_flop:CLK I", 0.004), ("d", "*P d I", "*I u_flop:D I", 0.003),
        ("n1", "*I u_flop:Q O", "*I u_buffer:A I", 0.002), ("q", "*I u_buffer:X O", "*P q O", 0.005)]
DIE = (0, 0, 100, 80)
SEAL = [((39, 0), 2), ((39, 4), 0)]
FILL_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
METAL_LAYERS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]


def check(kind, value):
    return f"""      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        rise_constraint(scalar) {{ values("{value}"); }}
        fall_constraint(scalar) {{ values("{value}"); }}
      }}
"""


def liberty(with_output):
    text = """library (handoff_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("handoff_block") {
    area : 8000;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("d") {
      direction : input;
      capacitance : 0.005;
""" + check("setup_rising", "0.3") + check("hold_rising", "0.1") + "    }\n"
    if with_output:
        text += """    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("1.2"); }
        cell_fall(scalar) { values("1.1"); }
        rise_transition(scalar) { values("0.2"); }
        fall_transition(scalar) { values("0.2"); }
      }
    }
"""
    return text + "  }\n}\n"


def spef():
    text = SPEF_HEAD
    for name, driver, load, cap in NETS:
        text += f"""
*D_NET {name} {cap}
*CONN
{driver}
{load}
*CAP
1 {name}:1 {cap}
*RES
1 {driver.split()[1]} {name}:1 5.0
2 {name}:1 {load.split()[1]} 5.0
*END
"""
    return text


def gds(path, finished):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("handoff_block")

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    for layer in METAL_LAYERS:
        top.shapes(layout.layer(*layer)).insert(box(20, 20, 30, 30))
    if finished:
        for layer, inset in SEAL:
            outer = db.DBox(*DIE).enlarged(-inset, -inset)
            ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(outer.enlarged(-2, -2).to_itype(layout.dbu))
            top.shapes(layout.layer(*layer)).insert(ring)
        for layer in FILL_LAYERS:
            top.shapes(layout.layer(*layer)).insert(box(40, 40, 42, 42))
    else:
        top.shapes(layout.layer(189, 0)).insert(box(0, 0, 90, 80))
    layout.write(path)


def main():
    os.makedirs(HERE, exist_ok=True)
    open(os.path.join(HERE, "block.lib"), "w").write(liberty(True))
    open(os.path.join(HERE, "block_no_q.lib"), "w").write(liberty(False))
    text = spef()
    open(os.path.join(HERE, "small.spef"), "w").write(text)
    open(os.path.join(HERE, "small_truncated.spef"), "w").write(text[:text.index("*D_NET n1")])
    gds(os.path.join(HERE, "block.gds"), True)
    gds(os.path.join(HERE, "block_unfinished.gds"), False)


if __name__ == "__main__":
    main()
