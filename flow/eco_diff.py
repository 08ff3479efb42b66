import argparse
import hashlib
import json
import random
import re
import sys
import threading

import odb

# Finds what the resynthesised netlist changes against the release netlist, and
# writes the edits that bring the routed database to it as an odb Tcl script.
#
# Registers, latches, clock gates, memories and pads are anchors, matched by
# name. Every other cell is known by the function of its inputs down to the
# anchors and ports, so that renumbered gates of a resynthesised module still
# match. An anchor pin whose input function changed gets the new cone, built
# from the new netlist where the routed database has no equal gate.

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
POWER_PINS = {"VDD", "VSS", "VDDARRAY", "iovdd", "iovss", "vdd", "vss"}


def plain(name):
    return name.replace("\\", "")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def is_anchor(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return True
    return master.getName().startswith(("sg13g2_IOPad", "sg13g2_slgcp"))


def signal_iterms(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in POWER_PINS:
            continue
        yield iterm


class Netlist:
    """One synthesised netlist with a function signature for every net."""

    def __init__(self, block):
        self.block = block
        self.insts = {plain(inst.getName()): inst for inst in block.getInsts()}
        self.memo = {}
        self.values = {}
        self.ids = {}
        self.anchors = {}
        for name, inst in sorted(self.insts.items()):
            if is_anchor(inst):
                key = self.anchor_id(inst)
                if key in self.anchors:
                    sys.exit(f"eco_diff: {name} and {plain(self.anchors[key].getName())} have one identity")
                self.anchors[key] = inst

    def anchor_id(self, inst):
        # Synthesis numbers the clock gates that it adds, and a changed module
        # renumbers them, so such a gate is known by the registers it clocks.
        name = plain(inst.getName())
        if name in self.ids:
            return self.ids[name]
        if not (inst.getMaster().getName().startswith("sg13g2_slgcp") and re.search(r"\._\d+_$", name)):
            self.ids[name] = name
            return name
        sinks = []
        output = inst.findITerm("GCLK")
        if output is not None and output.getNet() is not None:
            sinks = sorted(plain(iterm.getInst().getName()) for iterm in output.getNet().getITerms()
                           if not iterm.isOutputSignal())
        if not sinks:
            sys.exit(f"eco_diff: clock gate {name} clocks nothing")
        key = "gate:" + hashlib.sha1("|".join(sinks).encode()).hexdigest()[:16]
        self.ids[name] = key
        return key

    def value(self, net, functions, leaves):
        if net is None:
            return 0
        key = net.getName()
        if key in self.values:
            return self.values[key]
        driver = self.driver(net)
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            result = leaves("port:" + ports[0]) if ports else 0
        else:
            inst = driver.getInst()
            pin = driver.getMTerm().getName()
            if is_anchor(inst):
                result = leaves("anchor:" + self.anchor_id(inst) + "/" + pin)
            else:
                function = functions.get((inst.getMaster().getName(), pin))
                if function is None:
                    sys.exit(f"eco_diff: no Liberty function for {inst.getMaster().getName()}/{pin}")
                inputs = {}
                for iterm in signal_iterms(inst):
                    if not iterm.isOutputSignal():
                        inputs[iterm.getMTerm().getName()] = self.value(iterm.getNet(), functions, leaves)
                result = eval(function, {}, inputs) & ALL
        self.values[key] = result
        return result

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def signature(self, net):
        if net is None:
            return "open"
        key = net.getName()
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = "loop:" + key
        driver = self.driver(net)
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            text = "port:" + ports[0] if ports else "undriven"
        else:
            inst = driver.getInst()
            pin = driver.getMTerm().getName()
            if is_anchor(inst):
                text = "anchor:" + self.anchor_id(inst) + "/" + pin
            else:
                inputs = sorted(
                    (iterm.getMTerm().getName(), self.signature(iterm.getNet()))
                    for iterm in signal_iterms(inst)
                    if not iterm.isOutputSignal()
                )
                body = inst.getMaster().getName() + "|" + "|".join(f"{p}={s}" for p, s in inputs) + "|" + pin
                text = "cell:" + hashlib.sha1(body.encode()).hexdigest()
        self.memo[key] = text
        return text


# RANDOM SIMULATION
# Synthesis of an unchanged module can still come out different in structure,
# because the netlist it passes to ABC is ordered by generated names. A pin
# whose cone differs in structure counts as changed only if its function
# differs on random inputs, some biased towards 0 or 1 so that wide
# conditions are met too. Sign-off's equivalence check proves the result.
WIDTH = 4096
ALL = (1 << WIDTH) - 1


def read_functions(liberty):
    functions = {}
    cell = pin = None
    with open(liberty) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell is not None and pin is not None:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def leaf_value(key):
    # Four equal slices: two unbiased, one mostly 0 and one mostly 1.
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    rng = random.Random(seed)
    width = WIDTH // 4
    draws = [rng.getrandbits(width) for _ in range(8)]
    slices = [draws[0], draws[1], draws[2] & draws[3] & draws[4], draws[5] | draws[6] | draws[7]]
    return sum(bits << (index * width) for index, bits in enumerate(slices))


def gate_sinks(netlist, key):
    output = netlist.anchors[key].findITerm("GCLK")
    return {plain(iterm.getInst().getName()) for iterm in output.getNet().getITerms() if not iterm.isOutputSignal()}


def pair_gates(base, eco):
    # A register that joins or leaves a group changes the group's gate only in
    # its sinks: the gate that shares most of its registers is the same gate.
    base_only = sorted(key for key in base.anchors if key.startswith("gate:") and key not in eco.anchors)
    eco_only = sorted(key for key in eco.anchors if key.startswith("gate:") and key not in base.anchors)
    for key in eco_only:
        sinks = gate_sinks(eco, key)
        best = None
        best_common = 0
        for other in base_only:
            common = len(sinks & gate_sinks(base, other))
            if common > best_common:
                best, best_common = other, common
        if best is None or 2 * best_common <= min(len(sinks), len(gate_sinks(base, best))):
            continue
        inst = eco.anchors.pop(key)
        eco.anchors[best] = inst
        eco.ids[plain(inst.getName())] = best
        base_only.remove(best)
    eco.memo.clear()


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise ValueError(f"name not quotable in braces: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    leaf_cache = {}

    def leaves(key):
        if key not in leaf_cache:
            leaf_cache[key] = leaf_value(key)
        return leaf_cache[key]

    _, base_block = load(args.base_synth)
    _, eco_block = load(args.eco_synth)
    routed_db, routed_block = load(args.routed)
    base = Netlist(base_block)
    eco = Netlist(eco_block)
    pair_gates(base, eco)
    routed_insts = {plain(inst.getName()): inst for inst in routed_block.getInsts()}

    # GATES OF THE RELEASE NETLIST BY FUNCTION
    base_cells = {}
    for name, inst in base.insts.items():
        if is_anchor(inst):
            continue
        for iterm in signal_iterms(inst):
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                base_cells.setdefault(base.signature(iterm.getNet()), (name, iterm.getMTerm().getName()))

    # ANCHORS
    # Keys are anchor identities. The routed database has the release
    # netlist's names, and a new anchor keeps the ECO netlist's name unless the
    # database already uses it.
    eco_anchors = set(eco.anchors)
    base_anchors = set(base.anchors)
    new_anchors = sorted(eco_anchors - base_anchors)
    removed_anchors = sorted(base_anchors - eco_anchors)

    def routed_anchor(key):
        name = plain(base.anchors[key].getName())
        if name not in routed_insts:
            sys.exit(f"eco_diff: {name} of the release netlist is not in the routed database")
        return routed_insts[name]

    new_names = {}
    for key in new_anchors:
        raw = eco.anchors[key].getName()
        new_names[key] = ("eco_" + raw) if plain(raw) in routed_insts else raw

    changed = []
    restructured = []
    for name in sorted(eco_anchors):
        inst = eco.anchors[name]
        base_inst = base.anchors.get(name)
        for iterm in signal_iterms(inst):
            if iterm.isOutputSignal():
                continue
            pin = iterm.getMTerm().getName()
            new_sig = eco.signature(iterm.getNet())
            if base_inst is not None:
                base_iterm = base_inst.findITerm(pin)
                if base_iterm is not None and base.signature(base_iterm.getNet()) == new_sig:
                    continue
                if base_iterm is not None and pin != "CLK" and \
                        eco.value(iterm.getNet(), functions, leaves) == base.value(base_iterm.getNet(), functions, leaves):
                    restructured.append(f"{name}/{pin}")
                    continue
            changed.append((name, pin, iterm.getNet()))

    # NET MAPPING
    lines = ["# Generated by flow/eco_diff.py from the release and ECO netlists.", "set block [ord::get_db_block]",
             "set db [ord::get_db]", "set ::eco_new_insts {}", "set ::eco_old_nets {}", "set ::eco_removed {}",
             "set ::eco_clock_pins {}", "set ::eco_new_flops {}"]
    mapped = {}
    new_cells = []
    new_nets = 0

    def routed_pin_net(inst_name, pin):
        inst = routed_insts.get(inst_name)
        if inst is None:
            return None
        iterm = inst.findITerm(pin)
        if iterm is None:
            return None
        return iterm.getNet()

    def create_net(eco_net):
        nonlocal new_nets
        new_nets += 1
        variable = f"n{new_nets}"
        lines.append(f"set {variable} [odb::dbNet_create $block {tcl_word('eco_' + eco_net.getName())}]")
        return "$" + variable

    def map_net(eco_net):
        if eco_net is None:
            return None
        key = eco_net.getName()
        if key in mapped:
            return mapped[key]
        driver = eco.driver(eco_net)
        if driver is None:
            ports = list(eco_net.getBTerms())
            if not ports:
                mapped[key] = None
                return None
            bterm = routed_block.findBTerm(ports[0].getName())
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"eco_diff: port {ports[0].getName()} has no net in the routed database")
            result = f"[$block findNet {tcl_word(bterm.getNet().getName())}]"
            mapped[key] = result
            return result
        inst = driver.getInst()
        name = plain(inst.getName())
        pin = driver.getMTerm().getName()
        if is_anchor(inst):
            anchor = eco.anchor_id(inst)
            if anchor in base_anchors:
                routed = routed_anchor(anchor)
                net = routed_pin_net(plain(routed.getName()), pin)
                if net is not None:
                    result = f"[$block findNet {tcl_word(net.getName())}]"
                else:
                    result = create_net(eco_net)
                    lines.append(f"[[$block findInst {tcl_word(routed.getName())}] findITerm {pin}] connect {result}")
                mapped[key] = result
                return result
            result = create_net(eco_net)
            mapped[key] = result
            return result
        match = base_cells.get(eco.signature(eco_net))
        if match is not None:
            net = routed_pin_net(*match)
            if net is not None:
                result = f"[$block findNet {tcl_word(net.getName())}]"
                mapped[key] = result
                return result
        result = create_net(eco_net)
        mapped[key] = result
        build_cell(inst, driver, result)
        return result

    def build_cell(inst, output, output_net):
        variable = f"c{len(new_cells)}"
        new_cells.append((plain(inst.getName()), inst.getMaster().getName()))
        lines.append(
            f"set {variable} [odb::dbInst_create $block [$db findMaster {inst.getMaster().getName()}] "
            f"{tcl_word('eco_' + inst.getName())}]"
        )
        lines.append(f"lappend ::eco_new_insts ${variable}")
        lines.append(f"[${variable} findITerm {output.getMTerm().getName()}] connect {output_net}")
        for iterm in signal_iterms(inst):
            if iterm is output or iterm.getMTerm().getName() == output.getMTerm().getName():
                continue
            if iterm.isOutputSignal():
                other = map_net_output(iterm)
                if other is not None:
                    lines.append(f"[${variable} findITerm {iterm.getMTerm().getName()}] connect {other}")
                continue
            net = map_net(iterm.getNet())
            if net is not None:
                lines.append(f"[${variable} findITerm {iterm.getMTerm().getName()}] connect {net}")

    def map_net_output(iterm):
        # A second output of a new cell (a full adder's carry) gets its net
        # only if something reads it.
        net = iterm.getNet()
        if net is None or len([t for t in net.getITerms() if not t.isOutputSignal()]) == 0:
            return None
        key = net.getName()
        if key not in mapped:
            mapped[key] = create_net(net)
        return mapped[key]

    # CLOCK SIBLINGS
    # A new flop takes its clock from the leaf net of a release register that
    # the ECO netlist clocks from the same source.
    siblings = {}
    for name in sorted(base_anchors & eco_anchors):
        inst = eco.anchors[name]
        clock = inst.findITerm("CLK")
        if clock is None or not inst.getMaster().isSequential():
            continue
        routed = routed_anchor(name)
        if routed.findITerm("CLK") is None or routed.findITerm("CLK").getNet() is None:
            continue
        siblings.setdefault(eco.signature(clock.getNet()), []).append(routed.getName())
    used_keys = set()

    # NEW ANCHORS
    # New flip-flops get the scan twin of their cell. Their clock, scan data
    # and scan enable are joined by the apply step.
    new_flops = []
    unscanned = []
    for name in new_anchors:
        inst = eco.anchors[name]
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad") or inst.getMaster().isBlock():
            sys.exit(f"eco_diff: the ECO adds {name} ({master}), which only a respin can add")
        clock = inst.findITerm("CLK")
        scanned = master in SCAN_TWINS and clock is not None and eco.signature(clock.getNet()) in siblings
        if master in SCAN_TWINS and not scanned:
            unscanned.append(name)
        if scanned:
            master = SCAN_TWINS[master]
        lines.append(f"set a [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(new_names[name])}]")
        lines.append("lappend ::eco_new_insts $a")
        for iterm in signal_iterms(inst):
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                key = iterm.getNet().getName()
                if key not in mapped:
                    mapped[key] = create_net(iterm.getNet())
                lines.append(f"[$a findITerm {iterm.getMTerm().getName()}] connect {mapped[key]}")
        if scanned:
            new_flops.append(name)
            lines.append("lappend ::eco_new_flops $a")

    # ENDPOINTS
    rewired = []
    for name, pin, eco_net in changed:
        if name in new_names:
            inst_ref = f"[$block findInst {tcl_word(new_names[name])}]"
        else:
            inst_ref = f"[$block findInst {tcl_word(routed_anchor(name).getName())}]"
        # A register that keeps its place but changes clock source is treated
        # like a new one, since the source's net in the routed database is the
        # root of its tree.
        if pin == "CLK" and eco_net is not None:
            clock_key = eco.signature(eco_net)
            others = [n for n in siblings.get(clock_key, []) if name in new_anchors or n != routed_anchor(name).getName()]
            if others:
                used_keys.add(clock_key)
                lines.append(f"lappend ::eco_clock_pins [list {inst_ref} {pin} {tcl_word(clock_key)}]")
                rewired.append((name, pin, "clock of " + plain(siblings[clock_key][0])))
                continue
        net = map_net(eco_net)
        lines.append(f"set term [{inst_ref} findITerm {pin}]")
        lines.append("if { [$term getNet] ne \"NULL\" } { lappend ::eco_old_nets [$term getNet]; $term disconnect }")
        if net is not None:
            lines.append(f"$term connect {net}")
        rewired.append((name, pin, plain(eco_net.getName()) if eco_net is not None else "open"))

    # REMOVED ANCHORS
    for name in removed_anchors:
        lines.append(f"lappend ::eco_removed [$block findInst {tcl_word(routed_anchor(name).getName())}]")

    lines.append("set ::eco_clock_siblings [dict create]")
    for key in sorted(used_keys):
        lines.append(f"dict set ::eco_clock_siblings {tcl_word(key)} [list " +
                     " ".join(tcl_word(n) for n in siblings[key]) + "]")

    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    summary = {
        "changed_pins": [f"{n}/{p}" for n, p, _ in rewired],
        "restructured_pins": restructured,
        "new_anchors": new_anchors,
        "removed_anchors": removed_anchors,
        "new_cells": len(new_cells),
        "new_cell_masters": sorted({m for _, m in new_cells}),
        "new_nets": new_nets,
        "new_scan_flops": new_flops,
        "new_flops_out_of_chains": unscanned,
    }
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco_diff: {len(restructured)} anchor pins restructured by synthesis with the same function, "
          f"{len(rewired)} rewired, {len(new_anchors)} anchors added, "
          f"{len(removed_anchors)} removed, {len(new_cells)} gates and {new_nets} nets added")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
