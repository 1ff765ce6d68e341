# ============================================================================
# trunk_report.py
# Layer, width and length of every clock trunk segment
# ============================================================================

# Run as: openroad -python -exit scripts/trunk_report.py --db DATABASE ...

import argparse
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|lgcp|slgcp|mux2)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
DECODER = odb.dbWireDecoder


def fail(message):
    print(f"FAIL  {message}")
    print("TRUNK FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_network(block, ports):
    """Trunk and leaf nets of the trees under the clock ports."""
    trunk = []
    leaves = []
    seen = set()
    queue = []
    for name in ports:
        term = block.findBTerm(name)
        if term is None or term.getNet() is None:
            fail(f"no clock port {name}")
        queue.append(term.getNet())
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        feeds_tree = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                # A hardened partition's clock pin continues its trunk.
                feeds_tree = feeds_tree or not master.getName().startswith("RM_IHPSG13")
                continue
            if SEQUENTIAL.match(master.getName()) or not TREE_CELL.match(master.getName()):
                continue
            # The tree builder's dummy loads drive no net and are no branch.
            following = output_net(inst)
            if following is not None and any(pin.isInputSignal() for pin in following.getITerms()) \
                    or following is not None and following.getBTerms():
                feeds_tree = True
                queue.append(following)
        (trunk if feeds_tree else leaves).append(net)
    return trunk, leaves


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def segments(net, dbu):
    """(layer, width, length, start, end) of every wire segment, and the patch count."""
    wire = net.getWire()
    if wire is None:
        return None, 0
    found = []
    patches = 0
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    rule = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            rule = None
            point = None
        elif opcode == DECODER.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            values = decoder.getPoint() if opcode == DECODER.POINT else decoder.getPoint_ext()
            here = (values[0], values[1])
            if point is not None and here != point:
                width = layer.getWidth()
                if rule is not None and rule.getLayerRule(layer) is not None:
                    width = rule.getLayerRule(layer).getWidth()
                length = abs(here[0] - point[0]) + abs(here[1] - point[1])
                found.append((layer.getName(), width / dbu, length / dbu, point, here))
            point = here
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if opcode == DECODER.VIA else decoder.getTechVia()
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
        elif opcode == DECODER.RECT:
            patches += 1
    return found, patches


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports of the level, as 'clk_core clk_axi'")
    parser.add_argument("--grade", default="build/grade/grade.json")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.db, args.grade):
        if not Path(path).is_file():
            fail(f"missing {path}")
    with open(args.grade) as file:
        rules = {layer: rule["width"] for layer, rule in json.load(file)["trunk"].items()}

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    trunk, leaves = clock_network(block, args.clocks.split())
    rows = []
    failures = 0
    unrouted = []
    patches = 0
    totals = {}
    for net in sorted(trunk, key=lambda net: net.getName()):
        found, patched = segments(net, dbu)
        if found is None:
            unrouted.append(net.getName())
            continue
        patches += patched
        for layer, width, length, start, end in found:
            rule = rules.get(layer)
            good = rule is not None and width >= rule - 1e-6
            failures += not good
            count, total, narrowest = totals.get(layer, (0, 0.0, width))
            totals[layer] = (count + 1, total + length, min(narrowest, width))
            reason = "" if good else (" below Metal4 or above TopMetal1" if rule is None else f" under {rule:.2f} um")
            rows.append(f"{net.getName():<40} {layer:<10} {width:>7.2f} {length:>9.2f}  "
                        f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f}) to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f})  "
                        f"{'pass' if good else 'FAIL' + reason}")

    lines = [f"Clock trunk of {block.getName()} in {args.db}, clocks {args.clocks}",
             f"{len(trunk)} trunk nets and {len(leaves)} leaf nets, {len(rows)} trunk segments, "
             f"{patches} patches and every via left out", ""]
    lines.append(f"{'layer':<10} {'segments':>9} {'length um':>10} {'narrowest um':>13} {'rule um':>8}")
    for layer, (count, total, narrowest) in sorted(totals.items()):
        rule = f"{rules[layer]:.2f}" if layer in rules else "none"
        lines.append(f"{layer:<10} {count:>9} {total:>10.1f} {narrowest:>13.2f} {rule:>8}")
    lines += ["", f"{'net':<40} {'layer':<10} {'width':>7} {'length':>9}  span  result"]
    lines += rows
    for name in unrouted:
        lines.append(f"{name:<40} not routed  FAIL")
    good = trunk and rows and failures == 0 and not unrouted
    lines.append(f"TRUNK {'PASS' if good else 'FAIL'} ({failures} segments break the rule, {len(unrouted)} nets not routed)")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print("\n".join(lines[:4 + len(totals) + 1]))
    print(lines[-1])
    sys.exit(0 if good else 1)


main()
