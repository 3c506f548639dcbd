#!/usr/bin/env python3
"""Writes the netlists, parasitics and DEF files of the bad case for the own checks."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP = "DFFHQNx1_ASAP7_75t_SL"
BUFFER = "BUFx2_ASAP7_75t_SL"
INVERTER = "INVx1_ASAP7_75t_SL"
TOP_BUFFER = "BUFx2_ASAP7_75t_R"
CHAIN = 10
CHANNELS = 4


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.cells = []
        self.count = 0

    def port(self, direction, name, width=None):
        self.ports.append((direction, name, width))

    def cell(self, master, pins, name=None):
        if name is None:
            self.count += 1
            name = f"cell{self.count}"
        self.cells.append((master, name, pins))
        return name

    def chain(self, master, source, sink, label):
        """CHAIN cells of one master from net source to net sink."""
        net = source
        for index in range(CHAIN):
            following = sink if index == CHAIN - 1 else f"{label}_{index}"
            self.cell(master, {"A": net, "Y": following})
            net = following

    def verilog(self):
        lines = [f"// bad case of the own checks, written by make_case.py",
                 f"module {self.name} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
        wires = sorted({net for _, _, pins in self.cells for net in pins.values()
                        if net.split("[")[0] not in {name for _, name, _ in self.ports}})
        for wire in wires:
            lines.append(f"  wire {wire};")
        for master, name, pins in self.cells:
            instance = f"\\{name} " if "." in name else name
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {instance}({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def nets(self):
        """{net: [(instance, pin, direction)]}, ports as instance None."""
        found = {}
        for direction, name, width in self.ports:
            for bit in range(width) if width else [None]:
                net = name if bit is None else f"{name}[{bit}]"
                found.setdefault(net, []).append((None, net, "I" if direction == "input" else "O"))
        for master, name, pins in self.cells:
            for pin, net in pins.items():
                if master == "ftl_channel":
                    direction, width = channel_port(pin)
                    for bit in range(width) if width else [None]:
                        suffix = "" if bit is None else f"[{bit}]"
                        found.setdefault(net + suffix, []).append((name, pin + suffix, direction))
                else:
                    found.setdefault(net, []).append((name, pin, "O" if pin in ("Y", "QN") else "I"))
        return found

    def spef(self):
        """Lumped parasitics: 1 fF and 20 ohm to each load of a net."""
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""',
                 '*PROGRAM "make_case.py"', '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        for direction, name, width in self.ports:
            for bit in range(width) if width else [None]:
                lines.append(f"{name if bit is None else f'{name}[{bit}]'} {'I' if direction == 'input' else 'O'}")
        for net, ends in self.nets().items():
            nodes = [(escape(net) if instance is None else f"{escape(instance)}:{pin}", instance, direction)
                     for instance, pin, direction in ends]
            # a port input or a cell output drives the net
            drivers = [node for node in nodes if (node[1] is None) == (node[2] == "I")]
            if len(drivers) != 1:
                raise ValueError(f"{self.name}: net {net} has {len(drivers)} drivers")
            lines += ["", f"*D_NET {escape(net)} {0.001 * len(nodes):.6f}", "*CONN"]
            for node, instance, direction in nodes:
                lines.append(f"*P {node} {direction}" if instance is None else f"*I {node} {direction}")
            lines.append("*CAP")
            for index, (node, _, _) in enumerate(nodes, 1):
                lines.append(f"{index} {node} 0.001")
            lines.append("*RES")
            index = 0
            for node, _, _ in nodes:
                if node != drivers[0][0]:
                    index += 1
                    lines.append(f"{index} {drivers[0][0]} {node} 20")
            lines.append("*END")
        return "\n".join(lines) + "\n"


CHANNEL_PORTS = [("input", "core_clk", None), ("input", "core_in", None), ("output", "core_out", None),
                 ("input", "rclk", None), ("input", "txclk", None), ("input", "rx_dq", 16), ("input", "rx_dv", None),
                 ("output", "tx_dq", 16), ("output", "tx_ctrl", 4), ("output", "txclk_fwd", None)]


def channel_port(name):
    for direction, port, width in CHANNEL_PORTS:
        if port == name:
            return ("I" if direction == "input" else "O"), width
    raise KeyError(name)


def escape(name):
    return name.replace(".", "\\.")


def channel():
    """One channel: rx_dq[0] and tx_dq[0] behind buffer chains, a core flop behind
    a clock chain and a path of inverters, and every cell SLVT."""
    netlist = Netlist("ftl_channel")
    for direction, name, width in CHANNEL_PORTS:
        netlist.port(direction, name, width)
    netlist.chain(BUFFER, "rx_dq[0]", "rx_late", "rx_chain")
    for bit in range(16):
        netlist.cell(FLOP, {"D": "rx_late" if bit == 0 else f"rx_dq[{bit}]", "CLK": "rclk", "QN": f"rx_q{bit}"},
                     f"u_flash_if.u_rx_capture.capture_dq_{bit}")
    netlist.cell(FLOP, {"D": "rx_dv", "CLK": "rclk", "QN": "rx_qv"}, "u_flash_if.u_rx_capture.capture_valid")
    for kind, width in (("dq", 16), ("ctrl", 4)):
        for bit in range(width):
            output = "tx_early" if (kind, bit) == ("dq", 0) else f"tx_{kind}[{bit}]"
            netlist.cell(FLOP, {"D": f"tx_{kind}_d{bit}", "CLK": "txclk", "QN": output},
                         f"u_flash_if.u_tx_launch.tx_{kind}_{bit}")
            netlist.cell(INVERTER, {"A": output, "Y": f"tx_{kind}_d{bit}"})
    netlist.chain(BUFFER, "tx_early", "tx_dq[0]", "tx_chain")
    netlist.cell(BUFFER, {"A": "txclk", "Y": "txclk_fwd"})
    netlist.cell(FLOP, {"D": "core_in", "CLK": "core_clk", "QN": "core_a"}, "core_first")
    netlist.chain(INVERTER, "core_a", "core_b", "core_path")
    netlist.chain(BUFFER, "core_clk", "core_late_clk", "core_clock_chain")
    netlist.cell(FLOP, {"D": "core_b", "CLK": "core_late_clk", "QN": "core_out"}, "core_second")
    return netlist


def quad():
    netlist = Netlist("ftl_quad")
    netlist.port("input", "core_clk")
    netlist.port("input", "core_in")
    netlist.port("output", "core_out", CHANNELS)
    for n in range(CHANNELS):
        for direction, name, width in CHANNEL_PORTS:
            if not name.startswith("core"):
                netlist.port(direction, f"fl{n}_{name}", width)
    # Each rx_dv passes a port buffer at the top, as in the layout, so that
    # the receive walk must cross it to find all 17 capture flops.
    for n in range(CHANNELS):
        pins = {"core_clk": "core_clk", "core_in": "core_in", "core_out": f"core_out[{n}]"}
        for direction, name, width in CHANNEL_PORTS:
            if not name.startswith("core"):
                pins[name] = f"fl{n}_{name}"
        netlist.cell(TOP_BUFFER, {"A": f"fl{n}_rx_dv", "Y": f"fl{n}_rx_dv_buffered"}, f"top_buffer{n}")
        pins["rx_dv"] = f"fl{n}_rx_dv_buffered"
        netlist.cell("ftl_channel", pins, f"u_chan{n}")
    return netlist


def def_file(name, die, components):
    lines = ["# bad case of the own checks, written by make_case.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {int(die[0] * 1000)} {int(die[1] * 1000)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for instance, master, x, y in components:
        lines.append(f"    - {instance} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    part = channel()
    top = quad()
    write(os.path.join(HERE, "ftl_channel", "final", "ftl_channel.v"), part.verilog())
    write(os.path.join(HERE, "ftl_channel", "final", "ftl_channel.spef"), part.spef())
    write(os.path.join(HERE, "ftl_quad", "final", "ftl_quad.v"), top.verilog())
    write(os.path.join(HERE, "ftl_quad", "final", "ftl_quad.spef"), top.spef())

    # The partition's cells stand in one row; the top's four copies leave
    # 14 um channels between them, with a few RVT cells above.
    cells = [(name, master, 2.16 + 0.5 * index, 2.16) for index, (master, name, _) in enumerate(part.cells)]
    write(os.path.join(HERE, "ftl_channel", "final", "ftl_channel.def"), def_file("ftl_channel", (40.0, 20.0), cells))
    blocks = [(f"u_chan{n}", "ftl_channel", 2.16 + n * (40.0 + 14.0), 2.16) for n in range(CHANNELS)]
    logic = [(f"top_buffer{index}", TOP_BUFFER, 10.0 + index, 30.0) for index in range(4)]
    write(os.path.join(HERE, "ftl_quad", "final", "ftl_quad.def"), def_file("ftl_quad", (220.0, 40.0), blocks + logic))


if __name__ == "__main__":
    main()
