# ============================================================================
# check_tmr.py
# Copies, reset nets and spacing of the triplicated state
# ============================================================================

# Run as: openroad -python -exit scripts/check_tmr.py --db DATABASE ...

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

from openroad import Design, Tech

SPACING_UM = 10.0
FREQUENCY_BITS = 32
LOOP_WIDTHS = range(20, 29)

COPY = re.compile(r"^(?P<unit>\S*u_(?P<kind>integrator|frequency)_tmr)\.copy(?P<copy>[012])\[(?P<bit>\d+)\]$")
SYNCHRONIZER = re.compile(r"^u_reset_(?P<name>\w+)\.stage(?P<stage>[12])_n$")
RESET_COPY = re.compile(r"^copy(?P<copy>[012])$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")

failures = []
lines = []


def check(condition, message):
    lines.append(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def register_name(inst):
    """The RTL register bit that synthesis named the flop after."""
    return inst.getName().split("$")[0].replace("\\", "")


def loop_width(rtl):
    text = Path(rtl).read_text()
    match = re.search(r"parameter\s+int\s+LOOP_WIDTH\s*=\s*(\d+)", text)
    if not match:
        sys.exit(f"check_tmr: no LOOP_WIDTH in {rtl}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Fan-in
# ----------------------------------------------------------------------------

class FanIn:
    """Reset synchronizer flops and ports that reach a net through logic only."""

    def __init__(self):
        self.memo = {}

    def of_pin(self, iterm):
        net = iterm.getNet()
        return self.of_net(net) if net is not None else frozenset()

    def of_net(self, net):
        key = net.getId()
        if key in self.memo:
            return self.memo[key] or frozenset()
        self.memo[key] = None
        found = set(f"port:{term.getName()}" for term in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if SEQUENTIAL.match(master.getName()):
                if SYNCHRONIZER.match(register_name(inst)):
                    found.add(register_name(inst))
                continue
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    found |= self.of_pin(pin)
        self.memo[key] = frozenset(found)
        return self.memo[key]


def reset_inputs(inst):
    """Every input of a flop but its clock and scan pins."""
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SCD", "SCE")]


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def gap_um(first, second, dbu):
    """Distance between two cell outlines, and between their centers."""
    a = first.getBBox()
    b = second.getBBox()
    dx = max(0, b.xMin() - a.xMax(), a.xMin() - b.xMax())
    dy = max(0, b.yMin() - a.yMax(), a.yMin() - b.yMax())
    cx = (a.xMin() + a.xMax() - b.xMin() - b.xMax()) / 2
    cy = (a.yMin() + a.yMax() - b.yMin() - b.yMax()) / 2
    return math.hypot(dx, dy) / dbu, math.hypot(cx, cy) / dbu


def spacing(copies, dbu):
    """Closest outline gap and center distance among the copies of one bit."""
    closest = (math.inf, math.inf, None)
    for first, second in itertools.combinations(copies, 2):
        gap, center = gap_um(first, second, dbu)
        if gap < closest[0]:
            closest = (gap, center, (first.getName(), second.getName()))
    return closest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--rtl", default="rtl/partition/client_partition.sv", help="the file that sets LOOP_WIDTH")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not Path(args.db).is_file():
        print(f"FAIL  missing database {args.db}")
        print("TMR FAIL")
        sys.exit(1)
    width = loop_width(args.rtl)
    check(width in LOOP_WIDTHS, f"LOOP_WIDTH {width} is within 20 to 28")

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    copies = {}
    synchronizers = {}
    for inst in block.getInsts():
        if not SEQUENTIAL.match(inst.getMaster().getName()):
            continue
        name = register_name(inst)
        match = COPY.match(name)
        if match:
            key = (match.group("kind"), int(match.group("bit")))
            copies.setdefault(key, {}).setdefault(int(match.group("copy")), []).append(inst)
        match = SYNCHRONIZER.match(name)
        if match:
            synchronizers.setdefault(match.group("name"), {})[int(match.group("stage"))] = inst

    # Copies
    expected = {"integrator": width, "frequency": FREQUENCY_BITS}
    for kind, bits in expected.items():
        found = sorted(bit for found_kind, bit in copies if found_kind == kind)
        complete = [bit for bit in found if sorted(copies[(kind, bit)]) == [0, 1, 2]
                    and all(len(flops) == 1 for flops in copies[(kind, bit)].values())]
        check(found == list(range(bits)), f"{kind} has bits 0 to {bits - 1} ({len(found)} found)")
        check(len(complete) == len(found) and found,
              f"every {kind} bit has exactly three copies ({len(found) - len(complete)} do not)")

    # Reset synchronizers
    owners = {}
    for name, stages in sorted(synchronizers.items()):
        match = RESET_COPY.match(name)
        if match:
            owners[int(match.group("copy"))] = f"u_reset_{name}.stage2_n"
    check(sorted(owners) == [0, 1, 2], f"u_reset_copy0 to u_reset_copy2 exist ({', '.join(sorted(synchronizers))} found)")
    fan_in = FanIn()
    for copy in sorted(owners):
        stages = synchronizers[f"copy{copy}"]
        check(sorted(stages) == [1, 2], f"u_reset_copy{copy} has two stages")
        if sorted(stages) != [1, 2]:
            continue
        second = set().union(*(fan_in.of_pin(pin) for pin in reset_inputs(stages[2])))
        first = set().union(*(fan_in.of_pin(pin) for pin in reset_inputs(stages[1])))
        check(f"u_reset_copy{copy}.stage1_n" in second, f"u_reset_copy{copy} stage 2 takes stage 1")
        check("port:rst_core_n" in first, f"u_reset_copy{copy} stage 1 takes rst_core_n")

    # Each copy's flops reach their own synchronizer's stage 2 and no other
    # copy's. Voting reads every copy, but only through the copies' flops.
    wrong = []
    for (kind, bit), by_copy in sorted(copies.items()):
        for copy, flops in by_copy.items():
            for inst in flops:
                reached = set().union(*(fan_in.of_pin(pin) for pin in reset_inputs(inst)))
                copy_resets = {name for name in reached if name in owners.values()}
                if copy_resets != {owners.get(copy)}:
                    wrong.append(f"{inst.getName()}: {', '.join(sorted(copy_resets)) or 'no copy reset'}")
    check(not wrong, f"every copy's flops are reset by their own synchronizer only ({len(wrong)} are not)")
    lines.extend(f"      {entry}" for entry in wrong[:10])

    # Spacing
    rows = []
    groups = [(f"{kind}[{bit}]", [flops[0] for flops in by_copy.values()]) for (kind, bit), by_copy in sorted(copies.items())]
    for stage in (1, 2):
        group = [synchronizers[f"copy{copy}"][stage] for copy in range(3)
                 if f"copy{copy}" in synchronizers and stage in synchronizers[f"copy{copy}"]]
        groups.append((f"u_reset_copy#.stage{stage}_n", group))
    unplaced = [inst.getName() for _, group in groups for inst in group if not inst.isPlaced()]
    check(not unplaced, f"every copy is placed ({len(unplaced)} are not)")
    closest_gap = math.inf
    closest_center = math.inf
    near = []
    for label, group in groups:
        if len(group) < 2:
            continue
        gap, center, pair = spacing(group, dbu)
        closest_gap = min(closest_gap, gap)
        closest_center = min(closest_center, center)
        rows.append((label, gap, center))
        if gap < SPACING_UM:
            near.append(f"{label}: {gap:.2f} um between {pair[0]} and {pair[1]}")
    check(rows and not near,
          f"the copies of every bit and synchronizer are at least {SPACING_UM:.0f} um apart, outline to outline "
          f"(closest {closest_gap:.2f} um, {len(near)} closer)")
    lines.extend(f"      {entry}" for entry in near[:10])

    verdict = f"TMR {'PASS' if not failures else 'FAIL'} ({len(failures)} failed, {args.db})"
    table = ["", f"{'group':<28} {'gap um':>8} {'center um':>10}"]
    table += [f"{label:<28} {gap:>8.2f} {center:>10.2f}" for label, gap, center in rows]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines + table + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    sys.exit(1 if failures else 0)


sys.setrecursionlimit(100000)
main()
