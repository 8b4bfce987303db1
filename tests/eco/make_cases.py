#!/usr/bin/env python3
"""Small good and bad inputs for the ECO checks' self-test"""
import sys
from pathlib import Path

CELL = "sky130_fd_sc_hd__"
out = Path(sys.argv[1])


def write_def(path, components, nets=None, ports=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN morlaix ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orientation in components:
        lines.append(f"    - {name} {CELL}{master} + PLACED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port in ports:
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE CLOCK ;")
    lines.append("END PINS")
    nets = nets or {}
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {pins} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def row_place(index):
    return 2300 + 460 * 4 * (index % 100), 2720 * (1 + index // 100)


# Cell count: 300 gates, 40 fillers and 10 taps. The fillers are always renamed, and never count.
gates = [(f"g{index}", "nand2_1", *row_place(index), "N") for index in range(300)]
fillers = [(f"FILLER_{index}", "fill_1", *row_place(300 + index), "N") for index in range(40)]
taps = [(f"TAP_{index}", "tapvpwrvgnd_1", *row_place(340 + index), "N") for index in range(10)]
new_fillers = [(f"FILLER_ECO_{index}", "decap_4", *row_place(300 + index), "N") for index in range(40)]


def moved(cells, count):
    return [(name, master, x + 460, y, orientation) if index < count else (name, master, x, y, orientation)
            for index, (name, master, x, y, orientation) in enumerate(cells)]


write_def(out / "count/base.def", gates + fillers + taps)
write_def(out / "count/moved_250.def", moved(gates, 250) + new_fillers + taps)
write_def(out / "count/moved_251.def", moved(gates, 251) + new_fillers + taps)
added = [(f"eco_g{index}", "nor2_1", *row_place(400 + index), "N") for index in range(126)]
write_def(out / "count/added_moved_251.def", moved(gates, 125) + added + fillers + taps)
write_def(out / "count/removed_300.def", fillers + taps)
resized = [(name, "nand2_2" if index < 251 else master, x, y, orientation)
           for index, (name, master, x, y, orientation) in enumerate(gates)]
write_def(out / "count/resized_251.def", resized + fillers + taps)

# metal only, every cell kept in place
write_def(out / "count/unchanged.def", gates + fillers + taps)
write_def(out / "count/moved_1.def", moved(gates, 1) + fillers + taps)
write_def(out / "count/removed_1.def", gates[1:] + fillers + taps)
write_def(out / "count/removed_filler.def", gates + fillers[1:] + taps)

# Clock leaves: a tap inverter drives two leaf inverters, and the second of them a clock gate as
# well as registers.
tree = [("clock_tap_1", "clkinv_16", 50000, 100000, "N"), ("leaf_a", "clkinv_4", 20000, 50000, "N"),
        ("leaf_b", "clkinv_4", 80000, 50000, "N"), ("gate_0", "sdlclkp_4", 90000, 30000, "N")]
registers = [(f"r{index}", "sdfxtp_1", 10000 * (index + 1), 10000, "N") for index in range(5)]
base_nets = {
    "pix_clk": [("PIN", "pix_clk"), ("clock_tap_1", "A")],
    "tap_net": [("clock_tap_1", "Y"), ("leaf_a", "A"), ("leaf_b", "A")],
    "leaf_a_net": [("leaf_a", "Y"), ("r0", "CLK"), ("r1", "CLK")],
    "leaf_b_net": [("leaf_b", "Y"), ("r2", "CLK"), ("r3", "CLK"), ("gate_0", "CLK")],
    "gated_net": [("gate_0", "GCLK"), ("r4", "CLK")],
    "enable": [("r0", "Q"), ("gate_0", "GATE")],
}


def clock_case(name, extra_cells, changes, cells=None):
    nets = {net: list(connections) for net, connections in base_nets.items()}
    for net, connections in changes.items():
        nets.setdefault(net, []).extend(connections)
    write_def(out / f"clock/{name}.def", (cells or tree) + registers + extra_cells, nets, ["pix_clk"])


clock_case("base", [], {})
new_flops = [("n0", "sdfxtp_1", 60000, 10000, "N"), ("n1", "sdfrtp_1", 70000, 10000, "N")]
clock_case("good", new_flops, {"leaf_a_net": [("n0", "CLK")], "gated_net": [("n1", "CLK")]})
clock_case("new_buffer", new_flops + [("eco_clkbuf", "clkbuf_1", 30000, 40000, "N")],
           {"leaf_a_net": [("eco_clkbuf", "A")], "eco_clock": [("eco_clkbuf", "X"), ("n0", "CLK")],
            "gated_net": [("n1", "CLK")]})
clock_case("tap_driven", new_flops, {"tap_net": [("n0", "CLK")], "gated_net": [("n1", "CLK")]})
clock_case("logic_driven", new_flops + [("eco_and", "and2_1", 30000, 40000, "N")],
           {"leaf_a_net": [("eco_and", "A")], "enable": [("eco_and", "B")],
            "eco_clock": [("eco_and", "X"), ("n0", "CLK")], "gated_net": [("n1", "CLK")]})
moved_tree = [(name, master, x + 460 if name == "leaf_b" else x, y, orientation)
              for name, master, x, y, orientation in tree]
clock_case("moved_tree", new_flops, {"leaf_a_net": [("n0", "CLK")], "gated_net": [("n1", "CLK")]}, moved_tree)

# Mapped registers: the base has spare cells with every input on a tie cell, and the ECO joins one
# or two of them to the tree by metal alone. Every case but map_absent has a map of its own.
spares = [("spare_tie", "conb_1", 30000, 80000, "N"), ("spare_flop", "sdfxtp_1", 40000, 80000, "N"),
          ("spare_flop_b", "sdfxtp_1", 50000, 80000, "N"), ("spare_and", "and2_1", 60000, 80000, "N")]
spare_pins = [("spare_flop", "CLK"), ("spare_flop", "D"), ("spare_flop", "SCD"), ("spare_flop", "SCE"),
              ("spare_flop_b", "CLK"), ("spare_flop_b", "D"), ("spare_flop_b", "SCD"), ("spare_flop_b", "SCE"),
              ("spare_and", "A"), ("spare_and", "B")]


def mapped_clock_case(name, joined, entries=(("u_core.flag", "spare_flop"),), renamed=None):
    nets = {net: list(connections) for net, connections in base_nets.items()}
    nets["spare_lo"] = [("spare_tie", "LO")] + [pin for pin in spare_pins if pin not in joined.values()]
    for net, pin in joined.items():
        for connections in nets.values():
            if pin in connections:
                connections.remove(pin)
        nets[net].append(pin)
    if renamed:
        nets[renamed] = nets.pop("leaf_a_net")
    write_def(out / f"clock/{name}.def", tree + registers + spares, nets, ["pix_clk"])
    if entries is not None:
        lines = [f"{register}\t{instance}\n" for register, instance in entries]
        (out / f"clock/{name}.tsv").write_text("".join(["# RTL register and layout instance\n"] + lines))


mapped_clock_case("spare_base", {}, None)
mapped_clock_case("map_good", {"leaf_a_net": ("spare_flop", "CLK")})
mapped_clock_case("map_off_leaf", {})
mapped_clock_case("map_new_net", {"leaf_a_net": ("spare_flop", "CLK")}, renamed="leaf_a_eco")
mapped_clock_case("map_live", {"leaf_a_net": ("spare_flop", "CLK")}, [("u_core.flag", "r0")])
mapped_clock_case("map_not_register", {"leaf_a_net": ("spare_flop", "CLK")},
                  [("u_core.flag", "spare_flop"), ("u_core.mode", "spare_and")])
mapped_clock_case("map_unlisted", {"leaf_a_net": ("spare_flop", "CLK"), "leaf_b_net": ("spare_flop_b", "CLK")})
mapped_clock_case("map_moved_register", {"leaf_a_net": ("spare_flop", "CLK"), "gated_net": ("r3", "CLK")})
mapped_clock_case("map_other_pin", {"leaf_a_net": ("spare_flop", "CLK"), "leaf_b_net": ("spare_and", "A")})
mapped_clock_case("map_missing_instance", {"leaf_a_net": ("spare_flop", "CLK")},
                  [("u_core.flag", "spare_flop"), ("u_core.mode", "spare_gone")])
mapped_clock_case("map_absent", {"leaf_a_net": ("spare_flop", "CLK")}, None)
mapped_clock_case("map_unparsable", {"leaf_a_net": ("spare_flop", "CLK")}, None)
(out / "clock/map_unparsable.tsv").write_text("u_core.flag spare_flop\n")
mapped_clock_case("map_empty", {"leaf_a_net": ("spare_flop", "CLK")}, [])
mapped_clock_case("map_twice", {"leaf_a_net": ("spare_flop", "CLK")},
                  [("u_core.flag", "spare_flop"), ("u_core.mode", "spare_flop")])

# Scan chains: 16 chains of three registers, chains 14 and 15 on ring_clk, with buffers and an
# inverter pair on the way. Chain 7 has a fourth register that the base lacks.
PORTS = """module morlaix (pix_clk, pix_rst_n, ring_clk, ring_rst_n, vin_de, vin_hs, vin_vs, vin_data,
    vout_de, vout_hs, vout_vs, vout_data, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
    test_mode, scan_en, scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input ring_clk;
 input ring_rst_n;
 input vin_de;
 input vin_hs;
 input vin_vs;
 input [79:0] vin_data;
 output vout_de;
 output vout_hs;
 output vout_vs;
 output [79:0] vout_data;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
"""


def cell(master, name, **pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    return f" {CELL}{master} {name} ({connections});"


def scan_netlist(broken=False, off_chain=False, inserted=None, spares=()):
    inserted = inserted or {7: "\\u_guard/margin[0] "}
    lines = [PORTS, cell("conb_1", "tie", HI="one", LO="zero")]
    for name in spares:
        lines.append(cell("sdfxtp_1", name, CLK="zero", D="zero", SCD="zero", SCE="zero", Q=f"{name}_q"))
    for chain in range(16):
        clock = "ring_clk" if chain >= 14 else "pix_clk"
        lines.append(cell("buf_2", f"in_buffer_{chain}", A=f"scan_in[{chain}]", X=f"scan_{chain}_0"))
        names = [f"\\c{chain}.r[{index}] " for index in range(3)]
        if chain in inserted:
            names.insert(2, inserted[chain])
        link = f"scan_{chain}_0"
        for index, name in enumerate(names):
            scan_input = link
            if broken and chain == 5 and index == 1:
                scan_input = "zero"
            if off_chain and name.startswith("\\u_guard"):
                lines.append(cell("sdfxtp_1", name, CLK=clock, D="zero", SCD="zero", SCE="scan_en",
                                  Q="unused_margin"))
                continue
            lines.append(cell("sdfxtp_1", name, CLK=clock, D="zero", SCD=scan_input, SCE="scan_en",
                              Q=f"q_{chain}_{index}"))
            link = f"q_{chain}_{index}"
            if index == 1:
                lines.append(cell("inv_2", f"inverter_{chain}_a", A=link, Y=f"{link}_n"))
                lines.append(cell("inv_2", f"inverter_{chain}_b", A=f"{link}_n", Y=f"{link}_p"))
                link = f"{link}_p"
        lines.append(cell("buf_2", f"out_buffer_{chain}", A=link, X=f"scan_out[{chain}]"))
    lines.append("endmodule\n")
    return "\n".join(lines)


(out / "scan").mkdir(parents=True, exist_ok=True)
(out / "scan/good.v").write_text(scan_netlist())
(out / "scan/broken.v").write_text(scan_netlist(broken=True))
(out / "scan/off_chain.v").write_text(scan_netlist(off_chain=True))
lengths = [4 if chain == 7 else 3 for chain in range(16)]
(out / "scan/good.log").write_text("".join(f"scan: chain {chain}, {length} flops\n"
                                           for chain, length in enumerate(lengths)))
(out / "scan/good.f").write_text("".join(f"+length{chain}={length}\n"
                                         for chain, length in enumerate(lengths)))
(out / "scan/wrong_length.f").write_text("".join(f"+length{chain}={length + (chain == 3)}\n"
                                                 for chain, length in enumerate(lengths)))
scan_base = [(f"c{chain}.r\\[{index}\\]", "sdfxtp_1", *row_place(chain * 3 + index), "N")
             for chain in range(16) for index in range(3)]
write_def(out / "scan/base.def", scan_base)

# Mapped flops. The base's layout has three spares, and the good ECO joins two of them to chains 7
# and 14, against the base's log of three registers a chain.
spare_flops = ["spare_g1_flop", "spare_g2_flop", "spare_g3_flop"]
write_def(out / "scan/spare_base.def", scan_base + [(name, "sdfxtp_1", *row_place(60 + index), "N")
                                                     for index, name in enumerate(spare_flops)])
joined = {7: "spare_g1_flop", 14: "spare_g2_flop"}
map_entries = "# RTL register and layout instance\nu_core.flag\tspare_g1_flop\nu_core.mode\tspare_g2_flop\n"
base_log = "".join(f"scan: chain {chain}, 3 flops\n" for chain in range(16))
scan_map_cases = {
    "map_good": (scan_netlist(inserted=joined, spares=spare_flops[2:]), map_entries, base_log),
    "map_off_chain": (scan_netlist(inserted={14: "spare_g2_flop"}, spares=["spare_g1_flop", "spare_g3_flop"]),
                      map_entries, base_log),
    "map_logged_twice": (scan_netlist(inserted=joined, spares=spare_flops[2:]), map_entries,
                         "".join(f"scan: chain {chain}, {3 + (chain in joined)} flops\n" for chain in range(16))),
    "map_not_scan": (scan_netlist(inserted=joined, spares=spare_flops[2:]),
                     map_entries + "u_core.ready\tin_buffer_3\n", base_log),
    "map_missing_instance": (scan_netlist(inserted=joined, spares=spare_flops[2:]),
                             map_entries + "u_core.ready\tspare_g9_flop\n", base_log),
    "map_absent": (scan_netlist(inserted=joined, spares=spare_flops[2:]), None, base_log),
    "map_unparsable": (scan_netlist(inserted=joined, spares=spare_flops[2:]),
                       map_entries + "u_core.ready spare_g3_flop\n", base_log),
    "map_empty": (scan_netlist(inserted=joined, spares=spare_flops[2:]), "# no register\n", base_log),
    "map_twice": (scan_netlist(inserted=joined, spares=spare_flops[2:]),
                  map_entries + "u_core.flag\tspare_g3_flop\n", base_log),
}
for name, (netlist, entries, log) in scan_map_cases.items():
    (out / f"scan/{name}.v").write_text(netlist)
    (out / f"scan/{name}.log").write_text(log)
    if entries is not None:
        (out / f"scan/{name}.tsv").write_text(entries)


# Four-state reset: each control output from a register on its input. In the bad netlist vout_de
# comes from a register without reset that holds its own unknown.
def xcheck_netlist(unreset=False):
    lines = [PORTS]
    for output, data, clock, reset in (("vout_de", "vin_de", "pix_clk", "pix_rst_n"),
                                       ("vout_hs", "vin_hs", "pix_clk", "pix_rst_n"),
                                       ("vout_vs", "vin_vs", "pix_clk", "pix_rst_n"),
                                       ("ring_out_valid", "ring_in_valid", "ring_clk", "ring_rst_n")):
        if unreset and output == "vout_de":
            lines.append(cell("xor2_1", "hold_xor", A="vout_de", B="vin_de", X="held"))
            lines.append(cell("dfxtp_1", "\\vout_de_reg ", CLK=clock, D="held", Q=output))
        else:
            lines.append(cell("dfrtp_1", f"\\{output}_reg ", CLK=clock, D=data, RESET_B=reset, Q=output))
    lines.append("endmodule\n")
    return "\n".join(lines)


(out / "xcheck").mkdir(parents=True, exist_ok=True)
(out / "xcheck/good.v").write_text(xcheck_netlist())
(out / "xcheck/unreset.v").write_text(xcheck_netlist(unreset=True))
