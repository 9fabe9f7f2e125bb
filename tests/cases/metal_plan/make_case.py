#!/usr/bin/env python3
import os
import sys

# an island's cells, their offsets from its first flip-flop in um, and the spare inputs of each tie
ISLAND = [("dff_0", "sg13g2_sdfrbpq_1", 0.0, 0.0), ("dff_1", "sg13g2_sdfrbpq_1", 16.8, 0.0),
          ("mux2", "sg13g2_mux2_1", 0.0, 3.78), ("nand2", "sg13g2_nand2_1", 4.8, 3.78),
          ("nor2", "sg13g2_nor2_1", 6.72, 3.78), ("xor2", "sg13g2_xor2_1", 8.64, 3.78),
          ("a21oi", "sg13g2_a21oi_1", 12.48, 3.78), ("inv_0", "sg13g2_inv_1", 14.88, 3.78),
          ("inv_1", "sg13g2_inv_1", 16.32, 3.78), ("buf_4", "sg13g2_buf_4", 17.76, 3.78),
          ("tie_0", "sg13g2_tielo", 21.6, 3.78), ("tie_1", "sg13g2_tielo", 23.52, 3.78),
          ("tie_2", "sg13g2_tielo", 25.44, 3.78)]
TIES = {"tie_0": ["dff_0 D", "dff_1 D", "mux2 A0", "mux2 A1", "mux2 S", "nand2 A"],
        "tie_1": ["nand2 B", "nor2 A", "nor2 B", "xor2 A", "xor2 B", "a21oi A1"],
        "tie_2": ["a21oi A2", "a21oi B1", "inv_0 A", "inv_1 A", "buf_4 A"]}
ISLANDS = {"spare_c0_r0": (300, 200), "spare_c0_r1": (300, 400), "spare_c0_r2": (300, 600),
           "spare_c1_r0": (700, 200), "spare_c1_r1": (700, 400), "spare_c1_r2": (700, 600)}
PORTS = ["clk", "rst_n", "dp_rst_n", "status_events", "threshold"]
REGISTERS = "u_core.u_registers."
NOTCH = "u_core.u_notch."

# the plan that the good case must give
EXPECTED = r"""instance,function,pin,net
spare_c0_r1_dff_1,THRESHOLD_HIT register,D,metal_hit_next
spare_c0_r1_dff_1,THRESHOLD_HIT register,RESET_B,rst_b
spare_c0_r1_dff_0,IRQ_ENABLE[7] register,D,metal_enable_next
spare_c0_r1_dff_0,IRQ_ENABLE[7] register,RESET_B,rst_b
spare_c0_r1_buf_4,THRESHOLD_HIT repeater,A,spare_c0_r1_dff_1_scan
spare_c0_r1_buf_4,THRESHOLD_HIT repeater,X,metal_hit_copy
spare_c0_r1_xor2,IRQ_ENABLE[7] repeater,A,spare_c0_r1_dff_0_scan
spare_c0_r1_xor2,IRQ_ENABLE[7] repeater,X,metal_enable_copy
spare_c0_r1_mux2,IRQ_ENABLE[7] load,S,enable_write
spare_c0_r1_mux2,IRQ_ENABLE[7] load,A0,spare_c0_r1_dff_0_scan
spare_c0_r1_mux2,IRQ_ENABLE[7] load,A1,u_core.u_registers.command_data\[7\]
spare_c0_r1_mux2,IRQ_ENABLE[7] load,X,metal_enable_next
spare_c0_r1_nand2,STATUS[7] clear,A,status_write_copy
spare_c0_r1_nand2,STATUS[7] clear,B,u_core.u_registers.command_data\[7\]
spare_c0_r1_nand2,STATUS[7] clear,Y,metal_clear_n
spare_c0_r0_nand2,read decode of 0x02 and 0x03,A,decode_upper
spare_c0_r0_nand2,read decode of 0x02 and 0x03,B,address_1_copy
spare_c0_r0_nand2,read decode of 0x02 and 0x03,Y,metal_read_decode_n
spare_c0_r1_nor2,read select,A,metal_read_decode_n
spare_c0_r1_nor2,read select,B,chip_read_n
spare_c0_r1_nor2,read select,Y,metal_read_select
spare_c0_r2_mux2,read bit,S,address_0_n
spare_c0_r2_mux2,read bit,A0,metal_enable_copy
spare_c0_r2_mux2,read bit,A1,metal_hit_copy
spare_c0_r2_mux2,read bit,X,metal_read_bit
spare_c0_r1_a21oi,read data bit 7,A1,metal_read_select
spare_c0_r1_a21oi,read data bit 7,A2,metal_read_bit
spare_c0_r1_a21oi,read data bit 7,B1,read_data_7_next
spare_c0_r1_a21oi,read data bit 7,Y,metal_read_data_n
spare_c0_r1_inv_0,read data bit 7,A,metal_read_data_n
spare_c0_r1_inv_0,read data bit 7,Y,metal_read_data
u_core.u_registers.read_data\[7\]$_DFFE_PN0P_,read data register,D,metal_read_data
spare_c0_r0_a21oi,interrupt,A1,metal_hit_copy
spare_c0_r0_a21oi,interrupt,A2,spare_c0_r1_dff_0_scan
spare_c0_r0_a21oi,interrupt,B1,irq_next
spare_c0_r0_a21oi,interrupt,Y,metal_irq_n
spare_c0_r0_inv_0,interrupt,A,metal_irq_n
spare_c0_r0_inv_0,interrupt,Y,metal_irq_next
u_core.u_registers.irq$_DFF_PN0_,interrupt register,D,metal_irq_next
spare_c1_r2_buf_4,bin_done repeater,A,u_core.u_notch.bin_done
spare_c1_r2_buf_4,bin_done repeater,X,metal_bin_done
spare_c1_r1_nand2,event,A,metal_bin_done
spare_c1_r1_nand2,event,B,u_core.u_notch.exceeded
spare_c1_r1_nand2,event,Y,metal_event_n
spare_c1_r1_inv_0,event,A,metal_event_n
spare_c1_r1_inv_0,event,Y,metal_event_local
spare_c1_r1_buf_4,event repeater,A,metal_event_local
spare_c1_r1_buf_4,event repeater,X,metal_event
spare_c0_r2_a21oi,STATUS[7] next state,A1,metal_hit_copy
spare_c0_r2_a21oi,STATUS[7] next state,A2,metal_clear_n
spare_c0_r2_a21oi,STATUS[7] next state,B1,metal_event
spare_c0_r2_a21oi,STATUS[7] next state,Y,metal_hit_next_n
spare_c0_r2_inv_0,STATUS[7] next state,A,metal_hit_next_n
spare_c0_r2_inv_0,STATUS[7] next state,Y,metal_hit_next
compare_gate,threshold compare,Y,metal_threshold_compare
spare_c1_r0_buf_4,threshold compare repeater,A,metal_threshold_compare
spare_c1_r0_buf_4,threshold compare repeater,X,compare
"""


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Case:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.routes = {}

    def cell(self, name, master, x, y, **pins):
        self.components[name] = [master, x, y]
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))

    def register(self, name, suffix, x, y, **pins):
        self.cell(escaped(name) + suffix, "sg13g2_sdfrbpq_1", x, y, CLK="clk", Q=escaped(name), **pins)
        return escaped(name)

    def move(self, instance, pin, net):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        if net:
            self.nets.setdefault(net, []).append((instance, pin))

    def write(self, path):
        with open(path, "w") as out:
            out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN plan_case ;\n"
                      "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000000 800000 ) ;\n")
            out.write(f"COMPONENTS {len(self.components)} ;\n")
            for name, (master, x, y) in self.components.items():
                out.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
            out.write(f"END COMPONENTS\nPINS {len(PORTS)} ;\n")
            for index, port in enumerate(PORTS):
                out.write(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                          f"        + LAYER Metal2 ( -100 -300 ) ( 100 300 )\n"
                          f"        + PLACED ( {(index + 1) * 100000} 0 ) N ;\n")
            out.write(f"END PINS\nNETS {len(self.nets)} ;\n")
            for net, pins in self.nets.items():
                ports = [("PIN", net)] if net in PORTS else []
                route = f"\n      + ROUTED {self.routes[net]}" if net in self.routes else ""
                out.write(f"    - {net} " + " ".join(f"( {name} {pin} )" for name, pin in ports + pins) +
                          f" + USE SIGNAL{route} ;\n")
            out.write("END NETS\nEND DESIGN\n")


# The register file and the notch as far as the plan reads them, and six spare islands. Most functions
# that the plan looks for also have a copy that it must not take.
def good():
    case = Case()
    valid = case.register(REGISTERS + "command_valid", "$_DFF_PN0_", 200, 420)
    read = case.register(REGISTERS + "command_read", "$_DFFE_PN0P_", 200, 440)
    address = [case.register(REGISTERS + f"command_address[{bit}]", "$_DFFE_PN0P_", 180, 300 + 20 * bit)
               for bit in range(6)]
    data = [case.register(REGISTERS + f"command_data[{bit}]", "$_DFFE_PN0P_", 220, 300 + 20 * bit)
            for bit in range(7)]
    case.register(REGISTERS + "command_data[7]", "$_DFFE_PN0P_", 250, 420, RESET_B="rst_b")

    # decodes of 0x02 and 0x03
    case.cell("upper_gate", "sg13g2_nor4_1", 250, 330, A=address[2], B=address[3], C=address[4], D=address[5],
              Y="decode_upper_source")
    case.cell("upper_repeater", "sg13g2_buf_1", 250, 330, A="decode_upper_source", X="decode_upper")
    case.cell("address_1_inverter", "sg13g2_inv_1", 240, 330, A=address[1], Y="address_1_n")
    case.cell("address_1_repeater", "sg13g2_inv_1", 250, 330, A="address_1_n", Y="address_1_copy")
    case.cell("address_1_far_repeater", "sg13g2_buf_1", 150, 330, A=address[1], X="address_1_far")
    case.cell("far_gate", "sg13g2_nand2_1", 140, 330, A="address_1_far", B=address[0], Y="far_decode")
    case.cell("write_gate", "sg13g2_nand2b_1", 240, 380, A_N=read, B=valid, Y="write_n")
    case.cell("decode_2_gate", "sg13g2_nand3b_1", 240, 370, A_N=address[0], B="decode_upper", C="address_1_copy",
              Y="decode_2_n")
    case.cell("status_write_gate", "sg13g2_nor2_1", 245, 375, A="decode_2_n", B="write_n", Y="status_write")
    case.cell("status_write_repeater", "sg13g2_buf_1", 250, 380, A="status_write", X="status_write_copy")
    case.cell("write_inverter", "sg13g2_inv_1", 245, 385, A="write_n", Y="write")
    case.cell("decode_3_gate", "sg13g2_and3_1", 240, 390, A="decode_upper", B="address_1_copy", C=address[0],
              X="decode_3")
    case.cell("enable_write_gate", "sg13g2_nand2_1", 245, 390, A="decode_3", B="write", Y="enable_write_n")
    case.cell("enable_write_inverter", "sg13g2_inv_1", 250, 390, A="enable_write_n", Y="enable_write")

    # STATUS and IRQ_ENABLE, the strobe of STATUS split over a buffer
    for bit in range(7):
        status = escaped(REGISTERS + f"status[{bit}]")
        enable = escaped(REGISTERS + f"irq_enable[{bit}]")
        strobe = "status_write" if bit < 2 else "status_write_copy"
        case.cell(f"clear_{bit}_gate", "sg13g2_nand2_1", 230, 340 + 5 * bit, A=data[bit], B=strobe, Y=f"clear_{bit}_n")
        case.cell(f"status_{bit}_gate", "sg13g2_a21o_1", 235, 340 + 5 * bit, A1=status, A2=f"clear_{bit}_n",
                  B1="status_events", X=f"status_{bit}_next")
        case.register(REGISTERS + f"status[{bit}]", "$_DFF_PN0_", 210, 340 + 5 * bit, RESET_B="rst_a",
                      D=f"status_{bit}_next")
        case.cell(f"enable_{bit}_gate", "sg13g2_a22oi_1", 230, 360 + 5 * bit, A1="enable_write_n", A2=enable,
                  B1=data[bit], B2="enable_write", Y=f"enable_{bit}_n")
        case.cell(f"enable_{bit}_inverter", "sg13g2_inv_1", 235, 360 + 5 * bit, A=f"enable_{bit}_n",
                  Y=f"enable_{bit}_next")
        case.register(REGISTERS + f"irq_enable[{bit}]", "$_DFFE_PN0P_", 210, 360 + 5 * bit, D=f"enable_{bit}_next")

    # chip read select with its copy, read data bit 7 and the interrupt
    case.cell("chip_read_gate", "sg13g2_nand2_1", 250, 410, A=valid, B=read, Y="chip_read_n")
    case.cell("chip_read_repeater", "sg13g2_buf_1", 240, 410, A="chip_read_n", X="chip_read_n_copy")
    case.cell("address_0_inverter", "sg13g2_inv_1", 250, 470, A=address[0], Y="address_0_n")
    read_data = escaped(REGISTERS + "read_data[7]")
    case.cell("read_data_gate", "sg13g2_o21ai_1", 250, 420, A1="chip_read_n_copy", A2="address_0_n", B1=read_data,
              Y="read_data_7_next")
    case.register(REGISTERS + "read_data[7]", "$_DFFE_PN0P_", 240, 430, RESET_B="rst_b", D="read_data_7_next")
    case.cell("irq_gate", "sg13g2_nand2_1", 250, 300, A=escaped(REGISTERS + "status[0]"),
              B=escaped(REGISTERS + "irq_enable[0]"), Y="irq_next")
    case.register(REGISTERS + "irq", "$_DFF_PN0_", 240, 300, RESET_B="rst_a", D="irq_next")
    case.cell("reset_a_repeater", "sg13g2_buf_2", 200, 280, A="rst_n", X="rst_a")
    case.cell("reset_b_repeater", "sg13g2_buf_2", 200, 460, A="rst_n", X="rst_b")

    # the notch's bin_done and exceeded, and the compare into exceeded
    bin_done = case.register(NOTCH + "bin_done", "$_DFF_PN0_", 760, 640, RESET_B="dp_rst_n")
    exceeded = case.register(NOTCH + "exceeded", "$_DFFE_PN0P_", 760, 430, RESET_B="dp_rst_n", D="compare")
    case.cell("compare_gate", "sg13g2_o21ai_1", 760, 230, A1="threshold", A2=exceeded, B1=bin_done, Y="compare")
    case.routes["compare"] = "Metal2 ( 760000 230000 ) ( * 430000 )"

    for island, (x0, y0) in ISLANDS.items():
        for role, master, dx, dy in ISLAND:
            name = f"{island}_{role}"
            pins = {"CLK": "clk", "RESET_B": "dp_rst_n", "Q": f"{name}_scan"} if role.startswith("dff") else {}
            pins.update({"L_LO": f"{name}_net"} if role.startswith("tie") else {})
            case.cell(name, master, x0 + dx, y0 + dy, **pins)
        for tie, inputs in TIES.items():
            for item in inputs:
                spare, pin = item.split()
                case.nets[f"{island}_{tie}_net"].append((f"{island}_{spare}", pin))
    return case


# each bad case breaks one thing that the plan needs
def bad(change):
    case = good()
    if change == "renamed":
        old, new = REGISTERS + "command_read$_DFFE_PN0P_", REGISTERS + "command_rd$_DFFE_PN0P_"
        case.components[new] = case.components.pop(old)
        for pins in case.nets.values():
            pins[:] = [(new if name == old else name, pin) for name, pin in pins]
    elif change == "open":
        case.move(NOTCH + "bin_done$_DFF_PN0_", "Q", None)
    elif change == "split":
        case.move("decode_3_gate", "B", "address_1_far")
    elif change == "upper":
        case.move("decode_2_gate", "B", "decode_upper_source")
    elif change == "early":
        # bit 1 meets bits 5 to 2 a gate before the decode's last gate, as synthesis may build it
        for gate in ("decode_2_gate", "decode_3_gate"):
            del case.components[gate]
            for pins in case.nets.values():
                pins[:] = [(name, pin) for name, pin in pins if name != gate]
        address_0 = escaped(REGISTERS + "command_address[0]")
        case.cell("decode_2_join", "sg13g2_and2_1", 235, 370, A="address_1_copy", B="address_0_n", X="decode_2_low")
        case.cell("decode_2_gate", "sg13g2_nand2_1", 240, 370, A="decode_upper", B="decode_2_low", Y="decode_2_n")
        case.cell("decode_3_join", "sg13g2_and2_1", 235, 390, A="address_1_copy", B=address_0, X="decode_3_low")
        case.cell("decode_3_gate", "sg13g2_and2_1", 240, 390, A="decode_upper", B="decode_3_low", X="decode_3")
    elif change == "spread":
        # a second copy of bit 1 reaches one decode gate, the first copy both
        address_0 = escaped(REGISTERS + "command_address[0]")
        case.cell("decode_3_join", "sg13g2_and2_1", 235, 390, A=address_0, B="address_1_far", X="decode_3_low")
        case.move("decode_3_gate", "C", "decode_3_low")
    elif change == "crowded":
        # the IRQ_ENABLE strobe is full, and its complement has room once two gates take it from a copy
        case.cell("enable_write_tap", "sg13g2_inv_1", 250, 395, A="enable_write", Y="enable_write_tap_n")
        case.cell("enable_write_n_repeater", "sg13g2_buf_1", 245, 395, A="enable_write_n", X="enable_write_n_copy")
        for bit in (5, 6):
            case.move(f"enable_{bit}_gate", "A1", "enable_write_n_copy")
    elif change == "near":
        del case.routes["compare"]
    elif change == "far":
        case.components[escaped(NOTCH + "bin_done") + "$_DFF_PN0_"][1:3] = [3000.0, 3000.0]
    elif change == "full":
        for name in (escaped(REGISTERS + "command_data[7]") + "$_DFFE_PN0P_",
                     escaped(REGISTERS + "read_data[7]") + "$_DFFE_PN0P_"):
            case.move(name, "RESET_B", "rst_a")
    elif change == "equal":
        case.components["compare_gate"][1] = 517.76
    else:
        sys.exit(f"unknown case {change}")
    return case


if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    good().write(os.path.join(folder, "good.def"))
    with open(os.path.join(folder, "expected.csv"), "w") as out:
        out.write(EXPECTED)
    # with the strobe full, the enable load takes its complement and swaps its data inputs
    with open(os.path.join(folder, "expected_crowded.csv"), "w") as out:
        out.write(EXPECTED.replace("load,S,enable_write\n", "load,S,enable_write_n\n")
                  .replace("load,A0,spare_c0_r1_dff_0_scan", "load,A0,u_core.u_registers.command_data\\[7\\]")
                  .replace("load,A1,u_core.u_registers.command_data\\[7\\]", "load,A1,spare_c0_r1_dff_0_scan", 1))
    for change in sys.argv[2:]:
        bad(change).write(os.path.join(folder, f"{change}.def"))
