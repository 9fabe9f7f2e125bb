#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$")


class Def:
    def __init__(self, path):
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.components = self.section("COMPONENTS")
        self.nets_start, self.nets_end = self.section("NETS")
        self.nets = {}
        self.order = []
        statement = []
        for index in range(self.nets_start + 1, self.nets_end):
            statement.append(self.lines[index])
            if self.lines[index].rstrip().endswith(";"):
                text = " ".join(line.strip() for line in statement)
                statement = []
                head, _, tail = text.rstrip(" ;").partition(" + ")
                tail = "+ " + tail if tail else ""
                name = head.split()[1]
                connections = CONNECTION.findall(head)
                self.nets[name] = {"connections": connections, "tail": tail, "text": text}
                self.order.append(name)
        self.changed = set()
        self.blockages = []
        self.places = {}
        for index in range(self.components[0] + 1, self.components[1]):
            match = PLACEMENT.match(self.lines[index])
            if match:
                self.places[match.group(2)] = index

    def section(self, keyword):
        start = next(i for i, line in enumerate(self.lines) if re.match(rf"^{keyword} \d+ ;", line))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith(f"END {keyword}"))
        return start, end

    def net_of(self, inst, pin):
        for name in self.order:
            if (inst, pin) in self.nets[name]["connections"]:
                return name
        raise KeyError(f"{inst} {pin} on no net")

    def disconnect(self, inst, pin):
        name = self.net_of(inst, pin)
        self.nets[name]["connections"].remove((inst, pin))
        self.changed.add(name)

    def connect(self, inst, pin, name):
        if name not in self.nets:
            self.nets[name] = {"connections": [], "tail": "+ USE SIGNAL", "text": ""}
            self.order.append(name)
        self.nets[name]["connections"].append((inst, pin))
        self.changed.add(name)

    def loads(self, name):
        return len(self.nets[name]["connections"]) - 1

    def place(self, inst):
        match = PLACEMENT.match(self.lines[self.places[inst]])
        return match.group(3), int(match.group(4)), int(match.group(5))

    def move(self, inst, dx, dy, flip):
        index = self.places[inst]
        match = PLACEMENT.match(self.lines[index])
        orient = match.group(7)
        if flip:
            orient = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[orient]
        self.lines[index] = (match.group(1) + f"{int(match.group(4)) + dx} {int(match.group(5)) + dy}"
                             + match.group(6) + orient + match.group(8))

    def remove(self, insts):
        for inst in insts:
            self.lines[self.places.pop(inst)] = None
        for name in self.order:
            connections = self.nets[name]["connections"]
            kept = [connection for connection in connections if connection[0] not in insts]
            if len(kept) != len(connections):
                self.nets[name]["connections"] = kept
                self.changed.add(name)

    def write(self, path):
        nets = []
        for name in self.order:
            net = self.nets[name]
            if name in self.changed:
                pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["connections"])
                nets.append(f"    - {name} {pins} {net['tail']} ;")
            else:
                nets.append("    " + net["text"])
        head = self.lines[:self.nets_start]
        count = sum(1 for line in head[self.components[0] + 1:self.components[1]]
                    if line is not None and line.lstrip().startswith("- "))
        head[self.components[0]] = f"COMPONENTS {count} ;"
        if self.blockages:
            start = next((i for i, line in enumerate(head) if line and re.match(r"^BLOCKAGES \d+ ;", line)), None)
            if start is None:
                start = next(i for i, line in enumerate(head) if line and line.startswith("SPECIALNETS"))
                head[start:start] = ["BLOCKAGES 0 ;", "END BLOCKAGES"]
            count = int(head[start].split()[1]) + len(self.blockages)
            head[start:start + 1] = [f"BLOCKAGES {count} ;"] + self.blockages
        lines = (head + [f"NETS {len(nets)} ;"] + nets + self.lines[self.nets_end:])
        with open(path, "w") as file:
            file.write("\n".join(line for line in lines if line is not None))


def islands(design):
    found = {}
    for inst in design.places:
        match = re.match(r"^(spare_c\d+_r\d+)_(.+)$", inst)
        if match:
            found.setdefault(match.group(1), []).append(inst)
    return found


def tie_nets(design, island):
    return sorted(name for name in design.order
                  if re.fullmatch(rf"{island}_tie_\d+_net", name))


# mutations, each with the start of the FAIL line it must bring
def gate_input(design, island):
    design.disconnect(f"{island}_nand2", "A")
    return "spare gate inputs tied"


def gate_output(design, island):
    for name in design.order:
        if not name.startswith("_"):
            continue
        for inst, pin in design.nets[name]["connections"]:
            if inst.startswith("_") and pin in ("A", "B") and design.loads(name) >= 2:
                design.disconnect(inst, pin)
                design.connect(f"{island}_nand2", "Y", f"{island}_case_load")
                design.connect(inst, pin, f"{island}_case_load")
                return "spare gate outputs open"
    raise RuntimeError("no logic load to take")


def tie_fanout(design, island):
    first, second = tie_nets(design, island)[:2]
    while design.loads(first) < 9:
        inst, pin = next(connection for connection in reversed(design.nets[second]["connections"])
                         if connection[1] != "L_LO")
        design.disconnect(inst, pin)
        design.connect(inst, pin, first)
    return "tie nets within"


def missing_cell(design, island):
    design.remove({f"{island}_xor2"})
    return "spare islands of"


def flop_clock(design, island):
    design.disconnect(f"{island}_dff_0", "CLK")
    return "spare flops on clock"


def flop_chain(design, island):
    flop = f"{island}_dff_0"
    before = design.net_of(flop, "SCD")
    after = design.net_of(flop, "Q")
    for inst, pin in list(design.nets[after]["connections"]):
        if (inst, pin) != (flop, "Q"):
            design.disconnect(inst, pin)
            design.connect(inst, pin, before)
    design.disconnect(flop, "SCD")
    tie = min(tie_nets(design, island), key=design.loads)
    design.connect(flop, "SCD", tie)
    return "spare flops in a scan chain"


def no_spares(design, island):
    design.remove({inst for cells in islands(design).values() for inst in cells})
    return "spare islands:"


# the island nearest below an SRAM, moved up until its top row touches the SRAM
def sram_halo(design, island):
    rows = sorted({int(line.split()[4]) for line in design.lines if line and line.startswith("ROW ")})
    height = min(b - a for a, b in zip(rows, rows[1:]) if b > a)
    srams = [(inst,) + design.place(inst)[1:] for inst in design.places
             if design.place(inst)[0].startswith("RM_IHPSG13")]
    best = None
    for name, cells in islands(design).items():
        left = min(design.place(inst)[1] for inst in cells)
        top = max(design.place(inst)[2] for inst in cells) + height
        for sram, x, y in srams:
            if x <= left <= x + 200000 and top <= y and (best is None or y - top < best[0]):
                best = (y - top, name, cells)
    if best is None:
        raise RuntimeError("no island below an SRAM")
    gap, name, cells = best
    for inst in cells:
        design.move(inst, 0, gap, (gap // height) % 2 == 1)
    return "spare cells clear of macro halos"


# a hard placement blockage 300 um around an island, so that its tile has no free place
def blocked_tile(design, island):
    cells = islands(design)[island]
    xs = [design.place(inst)[1] for inst in cells]
    ys = [design.place(inst)[2] for inst in cells]
    design.blockages.append(f"    - PLACEMENT RECT ( {min(xs) - 300000} {min(ys) - 300000} ) "
                            f"( {max(xs) + 300000} {max(ys) + 300000} ) ;")
    return "spare islands:"


CASES = {
    "a_gate_input": gate_input,
    "b_gate_output": gate_output,
    "c_tie_fanout": tie_fanout,
    "d_missing_cell": missing_cell,
    "e_flop_clock": flop_clock,
    "f_flop_chain": flop_chain,
    "g_sram_halo": sram_halo,
    "h_no_spares": no_spares,
    "i_blocked_tile": blocked_tile,
}


def check(arguments, level, path, report):
    environment = dict(os.environ, LEVEL=level, CHECK_DEF=path, CHECK_REPORT=report)
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    try:
        with open(report[:-4] + ".log", "w") as log:
            status = subprocess.run(shlex.split(arguments.openroad) + [arguments.script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    lines = []
    if os.path.exists(report):
        with open(report) as file:
            lines = [line.rstrip("\n") for line in file if line.startswith("FAIL")]
    return status, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("good")
    parser.add_argument("out")
    parser.add_argument("--openroad", default="openroad -exit -no_splash")
    parser.add_argument("--script", default="scripts/check_floorplan.tcl")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = 0

    status, lines, seconds = check(arguments, arguments.level, arguments.good,
                                   os.path.join(arguments.out, "good.rpt"))
    ok = status == 0 and not lines
    print(f"{arguments.level} good: {'passes' if ok else 'does not pass'} ({seconds:.0f} s)")
    for line in lines:
        print(f"  {line}")
    failures += not ok

    good = Def(arguments.good)
    island = sorted(islands(good))[0]
    for case, mutate in CASES.items():
        if case == "g_sram_halo" and arguments.level != "chip":
            continue
        design = Def(arguments.good)
        expected = mutate(design, island)
        path = os.path.join(arguments.out, case + ".def")
        design.write(path)
        status, lines, seconds = check(arguments, arguments.level, path, os.path.join(arguments.out, case + ".rpt"))
        caught = [line for line in lines if line.startswith("FAIL " + expected)]
        ok = status not in (0, None) and caught
        print(f"{arguments.level} {case}: {'fails as expected' if ok else 'NOT CAUGHT'} ({seconds:.0f} s)")
        for line in caught or lines:
            print(f"  {line}")
        if ok:
            os.remove(path)
        failures += not ok

    print(f"{arguments.level}: {'passed' if failures == 0 else f'{failures} cases wrong'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
